set build $::env(BUILD_DIR)
set stage $::env(NETLIST_STAGE)
read_db $build/$stage.odb
set block [ord::get_db_block]

# cells without signal pins (taps, fill, decaps) carry no logic
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name in $physical} {
        continue
    }
    set signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set signal 1
            break
        }
    }
    if {!$signal} {
        lappend physical $name
    }
}

write_verilog -remove_cells $physical $build/$stage.v

# A copy without some output ports, for a comparison with an RTL that ties them off. Each
# port's net stays as an inner wire, with its driver.
if {[info exists ::env(NETLIST_COPY)]} {
    foreach bterm [$block getBTerms] {
        foreach pattern $::env(NETLIST_COPY_WITHOUT) {
            if {[string match $pattern [$bterm getName]]} {
                odb::dbBTerm_destroy $bterm
                break
            }
        }
    }
    write_verilog -remove_cells $physical $::env(NETLIST_COPY)
}
