source flow/libraries.tcl
set build $::env(BUILD_DIR)
set reports $build/reports

# The functional constraints hold scan_en at 0. The flow frees it, so that the chains get
# hold repair.
proc read_constraints {} {
    read_sdc constraints/vrp_func.sdc
    read_sdc constraints/vrp_update.sdc
    unset_case_analysis [get_ports scan_en]
}

# settings that the database does not keep
proc stage_settings {} {
    source $::platform/setRC.tcl

    # Clock wires run on M5 and above, whose 19 ohm/um is far below the platform's
    # estimate of 51.
    set_wire_rc -clock -layer M5

    # The hold buffers (HB*xp67) are freed from the platform's ban on weak cells.
    set_dont_use {*DFFHQx4* *DFFLQx4* *DFFASRHQN* *DHLx* *DLLx* *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R}
    unset_dont_use {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_SL}

    set_routing_layers -signal M2-M7 -clock M4-M7
}
