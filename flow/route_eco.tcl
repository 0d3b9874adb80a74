source flow/stage.tcl
source flow/route_markers.tcl
# The repairs before routing work on estimated wires. This stage extracts the routed
# layout and mends what the real wires broke (transition on long SRAM data nets, hold ends
# under the margin) with new and resized cells alone, then routes only the nets that they
# touch.
set margin 5
read_db $build/5_route.odb
set ::clock_tree_built 1
read_constraints
stage_settings

set block [ord::get_db_block]
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [$inst getMaster]
}

# Rounds of extraction and repair. A repair buffer's own nets are only estimated until the
# next round extracts them, so the repair aims 20% under the transition limit.
file copy -force $reports/5_route_markers.txt $reports/5_2_eco_markers.txt
for {set round 1} {$round <= 3} {incr round} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/5_2_eco.spef
    read_spef -corner slow $build/5_2_eco.spef
    read_spef -corner fast $build/5_2_eco.spef

    report_check_types -max_slew -max_capacitance -violators > $reports/5_2_eco_round$round.txt
    set hold_misses [llength [sta::find_timing_paths -path_delay min -slack_max $margin \
        -group_path_count 100000 -endpoint_path_count 1]]
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts "eco round $round: $hold_misses hold endpoints under ${margin} ps, $electrical electrical misses"
    if {!$hold_misses && !$electrical} {
        break
    }

    set round_cells [dict create]
    foreach inst [$block getInsts] {
        dict set round_cells [$inst getName] [$inst getMaster]
    }

    # routed cells stay where they are
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }

    global_route -start_incremental
    repair_design -slew_margin 20
    repair_timing -hold -hold_margin $margin -hold_missed_only -setup_margin 0 -skip_cell_moves -skip_placing_again
    detailed_placement
    check_placement

    # the wires of every net that reaches a new or resized cell
    set changed_nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $round_cells $name] && [dict get $round_cells $name] eq [$inst getMaster]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set changed_nets [$net getName] $net
            }
        }
    }
    dict for {name net} $changed_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco round $round: [dict size $changed_nets] nets to route again"
    global_route -end_incremental

    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    detailed_route -output_drc $reports/5_2_eco_drc.rpt -verbose 1
    filler_placement {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLER_ASAP7_75t_R
                      FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R}
    global_connect
    check_placement
    count_route_markers $reports/5_2_eco_drc.rpt $reports/5_2_eco_markers.txt
    check_antennas -report_file $reports/5_2_eco_antennas.rpt
}

set added 0
set resized 0
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        incr added
    } elseif {[dict get $start_cells $name] ne [$inst getMaster]} {
        incr resized
    }
}
puts "eco: $added cells added, $resized resized"

write_db $build/5_2_eco.odb
write_def $build/5_2_eco.def
