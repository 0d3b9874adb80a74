source flow/stage.tcl
source flow/clock_measure.tcl
read_db $build/3_place.odb
read_constraints
stage_settings

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# a buffer at every port, so that no port meets logic directly
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
detailed_placement

# SRAM clock gates off the clock while the trees are built
# Each SRAM clock pin is driven by a clock gate of its own. The tree builder would put the
# gates on a tree of their own, far ahead of the registers that feed the SRAMs, so their
# clock pins are hung on the register tree afterwards.
set memory_clocks {}
set memory_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
            continue
        }
        set gate [[[$iterm getNet] getFirstOutput] getInst]
        if {![regexp {^ICG} [[$gate getMaster] getName]]} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
        }
        lappend memory_clocks $iterm
        lappend memory_gates $gate
        [$gate findITerm CLK] disconnect
    }
}
puts "cts: [llength $memory_gates] SRAM clock gates taken off the clock"

# trees
# LVT buffers, like the registers, so that the tree and the data paths move together
# between corners. The slew aim at the slow corner keeps register clock pins under the
# 60 ps that sign-off allows at the typical corner.
set tree_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx24_ASAP7_75t_L -max_slew 75 -max_skew 30
estimate_parasitics -placement

# SRAM clocks about 50 ps ahead of their registers
# Each SRAM clock gate is placed beside its SRAM's clock pin, and fed by a small buffer
# that taps the ungated clk tree at the input of one of the tree's buffers. The tap is
# chosen for its arrival, which should put the SRAM pin, after the gate, 50 ps ahead of
# the mean of the registers that feed it, and for its nearness. The small buffer keeps the
# wire to the gate off the tree, so the tap adds only its input to the tree. That lead
# covers the SRAMs' 50 ps hold time with few hold buffers. The top two levels of the tree
# are never tapped, since their loads set every register's arrival. The delay of buffer
# and gate together is measured on the first gate hung, and the rest start from it.
set memory_lead 50.0
set tap_buffer BUFx4f_ASAP7_75t_L
set pair_delay 80.0

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# {net arrival x y} at the input of each buffer of the ungated tree, below its top levels
proc tree_taps {net level} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
            continue
        }
        if {$level >= 2} {
            set arrival [pin_arrival [get_pins [$inst getName]/A] slow clk]
            lappend found [list $net $arrival {*}[centre [$inst getBBox]]]
        }
        lappend found {*}[tree_taps [[$inst findITerm Y] getNet] [expr {$level + 1}]]
    }
    return $found
}

# The tap that best meets an arrival among those within 40 um of a place (the nearest
# five where fewer lie that close), so that the wire between the two buffers stays short;
# within 80 or 120 um where none of those comes within 10 ps.
proc tap_at {taps arrival x y} {
    set near {}
    foreach tap $taps {
        lassign $tap net at tap_x tap_y
        lappend near [list [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($::dbu)}] $tap]
    }
    set near [lsort -real -index 0 $near]
    foreach reach [list [expr {max(40.0, [lindex $near 4 0])}] 80.0 120.0] {
        set best ""
        set best_cost 1e12
        foreach entry $near {
            lassign $entry distance tap
            if {$distance > $reach} {
                break
            }
            set cost [expr {abs([lindex $tap 1] - $arrival)}]
            if {$cost < $best_cost} {
                set best $tap
                set best_cost $cost
            }
        }
        if {$best_cost <= 10.0} {
            break
        }
    }
    return $best
}

set taps [tree_taps [$block findNet clk] 0]
puts "cts: [llength $taps] taps on the clk tree for the SRAM clocks"
set tap_master [[ord::get_db] findMaster $tap_buffer]
set register_pins [register_clock_pins clk]
set arrivals {}
foreach pin $register_pins {
    dict set arrivals [get_full_name $pin] [pin_arrival $pin slow clk]
}
set hung {}
set index 0
foreach iterm $memory_clocks gate $memory_gates {
    set inst [$iterm getInst]
    set pin_name [[$iterm getMTerm] getName]
    set related {}
    foreach input [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        set name [get_property $input lib_pin_name]
        if {$name ni {clk rclk wclk} && ($pin_name eq "clk" || [string index $name 0] eq [string index $pin_name 0])} {
            lappend related $input
        }
    }
    set feeding [lmap pin [feeding_clock_pins $related] { get_full_name $pin }]
    set feeding_mean [mean [lmap pin $feeding { dict get $arrivals $pin }]]
    lassign [centre [$iterm getBBox]] x y
    set tap [tap_at $taps [expr {$feeding_mean - $memory_lead - $pair_delay}] $x $y]

    # beside the pin, on the macro's pin edge
    set macro_box [$inst getBBox]
    set side [expr {abs($x - [$macro_box xMin]) < abs($x - [$macro_box xMax]) ? -1 : 1}]

    set buffer [odb::dbInst_create $block $tap_master "sram_clock_tap_$index"]
    set tap_net [odb::dbNet_create $block "sram_clock_feed_$index"]
    $tap_net setSigType CLOCK
    [$iterm getNet] setSigType CLOCK
    [$buffer findITerm A] connect [lindex $tap 0]
    [$buffer findITerm Y] connect $tap_net
    [$gate findITerm CLK] connect $tap_net
    $buffer setLocation [lindex $tap 2] [lindex $tap 3]
    $buffer setPlacementStatus PLACED
    $gate setLocation [expr {$x + $side * round(2.0 * $dbu)}] $y
    $gate setPlacementStatus PLACED
    lappend hung [list $iterm $buffer $feeding $tap $gate]
    incr index

    # the first gate's measured delay, with its buffer, sets the aim of the others
    if {$index == 1} {
        estimate_parasitics -placement
        set tap_arrival [pin_arrival [get_pins [$buffer getName]/A] slow clk]
        set memory_arrival [pin_arrival [get_pins [$inst getName]/$pin_name] slow clk]
        set pair_delay [expr {$memory_arrival - $tap_arrival}]
        puts [format "cts: tap buffer and gate %.1f ps" $pair_delay]
    }
}
detailed_placement

# The gate's delay, its wires and the load it adds to the tree differ from SRAM to SRAM,
# so each pin is measured against its registers and its buffer moved to an earlier or
# later tap by what it missed. The taps come in steps of a tree level, so every pin then
# goes back to the best tap it met. One that is still too little ahead gets a larger tap
# buffer.
proc measure_leads {} {
    estimate_parasitics -placement
    foreach pin $::register_pins {
        dict set ::arrivals [get_full_name $pin] [pin_arrival $pin slow clk]
    }
    set leads {}
    foreach entry $::hung {
        lassign $entry iterm buffer feeding
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        lappend leads [expr {[mean [lmap name $feeding { dict get $::arrivals $name }]] - [pin_arrival $pin slow clk]}]
    }
    return $leads
}

proc move_tap {buffer tap} {
    set input [$buffer findITerm A]
    if {[$input getNet] ne [lindex $tap 0]} {
        $input disconnect
        $input connect [lindex $tap 0]
        $buffer setLocation [lindex $tap 2] [lindex $tap 3]
    }
}

set best [lmap entry $hung { list 1e9 [lindex $entry 3] }]
for {set round 0} {$round < 6} {incr round} {
    set moved 0
    set next {}
    foreach entry $hung lead [measure_leads] kept $best {
        lassign $entry iterm buffer feeding tap gate
        set miss [expr {$lead - $memory_lead}]
        if {abs($miss) < [lindex $kept 0]} {
            set kept [list [expr {abs($miss)}] $tap]
        }
        lappend new_best $kept
        if {abs($miss) > 8.0} {
            lassign [centre [$gate getBBox]] x y
            set better [tap_at $taps [expr {[lindex $tap 1] + $miss}] $x $y]
            if {$better ne $tap} {
                set tap $better
                move_tap $buffer $tap
                incr moved
            }
        }
        lappend next [list $iterm $buffer $feeding $tap $gate]
    }
    set hung $next
    set best $new_best
    unset new_best
    if {!$moved} {
        break
    }
    detailed_placement
}
foreach entry $hung kept $best {
    move_tap [lindex $entry 1] [lindex $kept 1]
}
detailed_placement

foreach size {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {
    set master [[ord::get_db] findMaster $size]
    foreach entry $hung lead [measure_leads] {
        if {$lead < $memory_lead - 8.0} {
            [lindex $entry 1] swapMaster $master
        }
    }
}
foreach entry $hung lead [measure_leads] {
    lassign $entry iterm buffer feeding tap gate
    puts [format "cts: %s/%s on %s (%s), %.1f ps ahead" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
              [[[$buffer findITerm A] getNet] getName] [[$gate getMaster] getName] $lead]
}

# lite_clk root padded to meet clk at the crossing registers
# lite_clk has a small tree, so its registers are clocked far ahead of the clk registers
# they exchange data with, and every crossing bit would need hold buffers. Buffers at its
# root bring the two together at the crossing registers.
set pad_buffer BUFx4f_ASAP7_75t_L
set lite_box [[$block findBTerm lite_clk] getBBox]
set lite_pins [register_clock_pins lite_clk]
set clk_crossing {}
set lite_crossing {}
foreach pair [concat [crossing_pairs clk lite_clk] [crossing_pairs lite_clk clk]] {
    foreach pin $pair {
        if {$pin in $lite_pins} {
            lappend lite_crossing $pin
        } else {
            lappend clk_crossing $pin
        }
    }
}
set clk_crossing [lsort -unique $clk_crossing]
set lite_crossing [lsort -unique $lite_crossing]
puts "cts: [llength $clk_crossing] clk and [llength $lite_crossing] lite_clk registers at the crossing"
# Pad cells scale between corners more than the tree's wires do, so the pad stops where
# one more buffer would not bring the larger of the gaps at the slow and fast corners down.
set steps {0.0 0.0}
for {set pads 0} {$pads < 40} {incr pads} {
    set gaps {}
    foreach scene {slow fast} {
        lappend gaps [expr {[mean [lmap pin $clk_crossing { pin_arrival $pin $scene clk }]] \
                            - [mean [lmap pin $lite_crossing { pin_arrival $pin $scene lite_clk }]]}]
    }
    puts [format "cts: lite_clk behind clk by %.1f ps (slow) and %.1f ps (fast) with %d pad buffers" {*}$gaps $pads]
    if {$pads} {
        set steps [lmap before $last after $gaps { expr {$before - $after} }]
    }
    set next [lmap gap $gaps step $steps { expr {abs($gap - $step)} }]
    if {$pads && [tcl::mathfunc::max {*}$next] >= [tcl::mathfunc::max {*}[lmap gap $gaps { expr {abs($gap)} }]]} {
        break
    }
    set last $gaps
    set pad [insert_buffer -buffer_cell $pad_buffer -net lite_clk -buffer_name lite_clk_pad -net_name lite_clk_padded]
    $pad setLocation [expr {[$lite_box xMin] - round(3.0 * $dbu)}] [$lite_box yMin]
    $pad setPlacementStatus PLACED
    estimate_parasitics -placement
}
detailed_placement

# The trees are kept as built from here on, since the SRAM taps and the lite_clk pad were
# measured on them.
set clock_nets {}
set clock_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    lappend clock_nets [$net getName]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend clock_cells [[$iterm getInst] getName]
        }
    }
}
set_dont_touch [get_nets $clock_nets]
set_dont_touch [get_cells $clock_cells]
puts "cts: [llength $clock_nets] clock nets and [llength $clock_cells] clock cells kept"
estimate_parasitics -placement
set ::stage 4_cts_tree
source flow/clock_report.tcl

# port budgets follow the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

repair_design
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement

# legalizing moves cells, so slews are repaired once more on the final places
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
    > $reports/4_cts_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
    > $reports/4_cts_hold.txt
report_wns > $reports/4_cts_summary.txt
report_tns >> $reports/4_cts_summary.txt
report_worst_slack -min >> $reports/4_cts_summary.txt
report_design_area >> $reports/4_cts_summary.txt
report_check_types -max_slew -max_capacitance -violators >> $reports/4_cts_summary.txt
report_clock_skew >> $reports/4_cts_summary.txt
report_clock_latency >> $reports/4_cts_summary.txt
report_failing_paths -format tsv -file $reports/4_cts_failing.tsv

set ::stage 4_cts
source flow/clock_report.tcl

# whitespace left in the rows, in 20 um squares, for the hold and transition ECO
set bin [expr {20 * $dbu}]
set row_area {}
set cell_area {}
foreach row [$block getRows] {
    set box [$row getBBox]
    for {set x [expr {[$box xMin] / $bin * $bin}]} {$x < [$box xMax]} {incr x $bin} {
        set width [expr {min([$box xMax], $x + $bin) - max([$box xMin], $x)}]
        dict incr row_area [list [expr {$x / $bin}] [expr {[$box yMin] / $bin}]] [expr {$width * [$box getDY]}]
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        lassign [centre [$inst getBBox]] x y
        dict incr cell_area [list [expr {$x / $bin}] [expr {$y / $bin}]] [expr {[$master getWidth] * [$master getHeight]}]
    }
}
set free_total 0
set rows_total 0
set tight 0
set least 100.0
dict for {square area} $row_area {
    set used [expr {[dict exists $cell_area $square] ? [dict get $cell_area $square] : 0}]
    set free [expr {100.0 * ($area - $used) / $area}]
    if {$area > 0.5 * $bin * $bin} {
        set least [expr {min($least, $free)}]
        if {$free < 4.0} {
            incr tight
        }
    }
    set free_total [expr {$free_total + $area - $used}]
    set rows_total [expr {$rows_total + $area}]
}
set whitespace [open $reports/4_cts_whitespace.txt w]
puts $whitespace [format "rows %.0f um2, free %.1f%%; %d of %d squares of 20 um under 4%% free, the least %.1f%%" \
    [expr {$rows_total / double($dbu * $dbu)}] [expr {100.0 * $free_total / $rows_total}] $tight [dict size $row_area] $least]
close $whitespace

write_db $build/4_cts.odb
write_def $build/4_cts.def
