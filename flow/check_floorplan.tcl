set build $::env(BUILD_DIR)
set database $build/3_place.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
read_db $database

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc overlaps {box rect} {
    lassign $rect x0 y0 x1 y1
    expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}

# outline: an L whose north-east corner is notched
set points [[$block getDieAreaPolygon] getPoints]
set xs [lsort -integer -unique [lmap point $points { lindex $point 0 }]]
set ys [lsort -integer -unique [lmap point $points { lindex $point 1 }]]
if {[llength $points] != 6 || [llength $xs] != 3 || [llength $ys] != 3} {
    fail "die is not an L: $points"
    puts "floorplan check: $failures failures"
    exit 1
}
lassign $xs west notch_x east
lassign $ys south notch_y north
if {[list $notch_x $north] ni $points || [list $east $notch_y] ni $points} {
    fail "the notch is not at the north-east corner: $points"
}
set notch [list $notch_x $notch_y $east $north]
set width [um [expr {$east - $west}]]
set height [um [expr {$north - $south}]]
set notch_width [um [expr {$east - $notch_x}]]
set notch_height [um [expr {$north - $notch_y}]]
puts [format "outline %.2f x %.2f um, notch %.2f x %.2f um" $width $height $notch_width $notch_height]
if {abs($width / $height - 4.0 / 3.0) > 0.01} {
    fail [format "box is %.3f wide for its height, not 4:3" [expr {$width / $height}]]
}
if {abs($notch_width / $width - 0.40) > 0.01 || abs($notch_height / $height - 0.45) > 0.01} {
    fail [format "notch is %.3f of the width and %.3f of the height, not 0.40 and 0.45" \
        [expr {$notch_width / $width}] [expr {$notch_height / $height}]]
}

# utilization over the L
set l_area [expr {$width * $height - $notch_width * $notch_height}]
set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
    set box [$inst getBBox]
    set cell_area [expr {$cell_area + [um [$box getDX]] * [um [$box getDY]]}]
    if {[overlaps $box $notch]} {
        fail "instance [$inst getName] lies in the notch"
    }
}
if {$unplaced} {
    fail "$unplaced instances are not placed"
}
set utilization [expr {100.0 * $cell_area / $l_area}]
set box_utilization [expr {100.0 * $cell_area / ($width * $height)}]
puts [format "utilization %.1f%% over the L (%.1f%% over the box)" $utilization $box_utilization]
set target_utilization 60.0
if {abs($utilization - $target_utilization) > 5.0} {
    fail [format "utilization over the L is %.1f%%, not within 5 points of %.0f%%" $utilization $target_utilization]
}

# nothing in the notch: rows, pins, supply wires
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $notch]} {
        fail "row [$row getName] reaches into the notch"
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[overlaps $wire $notch]} {
                fail "[$net getName] has a wire on [[$wire getTechLayer] getName] in the notch"
                break
            }
        }
    }
}

# pins on their sides
proc edge_of {box} {
    global west east south north notch_x notch_y
    if {[$box xMin] == $west} { return west }
    if {[$box yMin] == $south} { return south }
    if {[$box yMax] == $north && [$box xMax] <= $notch_x} { return north }
    if {[$box xMax] == $east && [$box yMax] <= $notch_y} { return east }
    if {[$box xMax] == $notch_x && [$box yMin] >= $notch_y} { return notch }
    return inside
}
set sides {
    idx_* west
    uop_* north
    sct_* north
    cmp_* east
    axi_* notch
    lite_clk notch
    lite_rst_n notch
    miss_* south
    fill_* south
    scan_* south
    clk south
    rst_n south
}
set top_signal_layer 7
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set wanted ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set wanted $side
            break
        }
    }
    if {$wanted eq ""} {
        fail "port $name has no side in the plan"
        continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail "port $name has no pin"
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set side [edge_of $box]
            if {$side ne $wanted} {
                fail "pin $name is on the $side edge, not the $wanted edge"
            }
            if {[overlaps $box $notch]} {
                fail "pin $name lies in the notch"
            }
            if {[[$box getTechLayer] getRoutingLevel] > $top_signal_layer} {
                fail "pin $name is on [[$box getTechLayer] getName], above M$top_signal_layer"
            }
        }
    }
}

# macros: unrotated, as the floorplan turns them, with the pin edge toward the cells
# that the pins connect to and a channel in front of it
set orientations {
    *u_bank0_* MY
    *u_bank1_* R0
    *g_bank?0?.* MY
    *g_bank?1?.* R0
    *g_bank?2?.* R0
    *g_bank?3?.* R0
    *u_miss_table*even* MY
    *u_miss_table*odd* R0
    *u_complete*map*0* R0
    *u_complete*map*1* R0
    *u_complete*map*2* R0
    *u_complete*map*3* R0
}
set pin_channel 8.0
set macro_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macro_count
    set name [string map {\\ ""} [$inst getName]]
    set orientation [$inst getOrient]
    set wanted ""
    foreach {pattern side} $orientations {
        if {[string match $pattern $name]} {
            set wanted $side
            break
        }
    }
    if {$wanted eq ""} {
        fail "macro $name has no place in the plan"
    } elseif {$orientation ne $wanted} {
        fail "macro $name is $orientation, not $wanted"
    }

    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set pin_x 0.0
    set pin_count 0
    set toward 0
    set away 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set pin_x [expr {$pin_x + [[$iterm getBBox] xMin]}]
        incr pin_count
    }
    if {!$pin_count} {
        fail "macro $name has no connected pin"
        continue
    }
    set pin_side [expr {$pin_x / $pin_count > $middle ? 1 : -1}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$net getName] in {clk lite_clk}} {
            continue
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [[$cell getMaster] isBlock]} {
                continue
            }
            set cell_box [$cell getBBox]
            if {(([$cell_box xMin] + [$cell_box xMax]) / 2.0 - $middle) * $pin_side > 0} {
                incr toward
            } else {
                incr away
            }
        }
    }
    set share [expr {$toward + $away ? 100.0 * $toward / ($toward + $away) : 0.0}]
    if {$share <= 50.0} {
        fail [format "macro %s has only %.0f%% of its connected cells on its pin side" $name $share]
    }

    # room for the pins: no other macro and no die edge within the channel in front
    set reach [expr {int($pin_channel * $dbu)}]
    if {$pin_side > 0} {
        set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
    } else {
        set front [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]
    }
    if {[lindex $front 0] < $west || [lindex $front 2] > $east} {
        fail "macro $name faces the die edge"
    }
    foreach other [$block getInsts] {
        if {$other ne $inst && [[$other getMaster] isBlock] && [overlaps [$other getBBox] $front]} {
            fail "macro $name faces [string map {\\ ""} [$other getName]] across less than $pin_channel um"
        }
    }
}
if {$macro_count != 26} {
    fail "$macro_count macros, not 26"
}

# scan chains: scan_in[i] to scan_out[i] through flops of one clock, every flop on one
# chain, and no chain ending on the first stage of a reset synchronizer
proc root_port {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set cell [$iterm getInst]
                set master [[$cell getMaster] getName]
                if {[regexp {^ICG} $master]} {
                    set next [[$cell findITerm CLK] getNet]
                } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                    set next [[$cell findITerm A] getNet]
                }
            }
        }
        set net $next
    }
    return ""
}

# scan inputs and ports that a net reaches, through buffers and inverters
proc scan_reach {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                lappend found [list port $bterm]
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set cell [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI"} {
                    lappend found [list flop $cell]
                } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} [[$cell getMaster] getName]]} {
                    set out [[$cell findITerm Y] getNet]
                    if {$out ne "NULL"} {
                        lappend next $out
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
        dict set flops [$inst getName] 0
    } elseif {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
        fail "register [$inst getName] is not a scan flop"
    }
}
set chain_count 16
for {set index 0} {$index < $chain_count} {incr index} {
    set bterm [$block findBTerm scan_in\[$index\]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "scan_in\[$index\] is missing or unconnected"
        continue
    }
    set net [$bterm getNet]
    set clocks {}
    set length 0
    set last ""
    set end ""
    for {set step 0} {$step < 100000} {incr step} {
        set reached [scan_reach $net]
        set next_flops [lsearch -all -inline -index 0 $reached flop]
        set ports [lmap entry [lsearch -all -inline -index 0 $reached port] { [lindex $entry 1] getName }]
        if {[llength $next_flops] == 1} {
            set flop [lindex $next_flops 0 1]
            set name [$flop getName]
            if {[dict get $flops $name]} {
                fail "flop $name is on a chain twice"
                break
            }
            dict set flops $name 1
            lappend clocks [root_port [[$flop findITerm CLK] getNet]]
            incr length
            set last $flop
            set net [[$flop findITerm QN] getNet]
            if {$net eq "NULL"} {
                break
            }
        } elseif {[llength $next_flops] == 0 && "scan_out\[$index\]" in $ports && $length} {
            set end scan_out\[$index\]
            break
        } else {
            fail "chain $index forks or stops after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
            break
        }
    }
    if {$end eq ""} {
        fail "chain $index does not reach scan_out\[$index\] (after $length flops)"
        continue
    }
    set domains [lsort -unique $clocks]
    if {[llength $domains] != 1 || [lindex $domains 0] ni {clk lite_clk}} {
        fail "chain $index mixes clocks: $domains"
    }
    if {[root_port [[$last findITerm D] getNet]] in {rst_n lite_rst_n}} {
        fail "chain $index ends on the first stage of a reset synchronizer, [$last getName]"
    }
    puts "chain $index: $length flops on $domains"
}
set missed [llength [lsearch -all [dict values $flops] 0]]
if {$missed} {
    fail "$missed of [dict size $flops] scan flops are on no chain"
}

# signal routing layers in the flow's settings
set settings 0
foreach script [glob flow/*.tcl] {
    set source [open $script]
    set text [read $source]
    close $source
    foreach {all low high} [regexp -all -inline {set_routing_layers\s+-signal\s+M(\d)-M(\d)} $text] {
        incr settings
        if {$low < 1 || $high > $top_signal_layer} {
            fail "$script routes signals on M$low to M$high, outside M1 to M$top_signal_layer"
        }
    }
}
if {!$settings} {
    fail "no flow script sets the signal routing layers"
}

# and in the wires, once there are any
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_signal_layer} {
            fail "net [$net getName] is routed on [[$shape getTechLayer] getName]"
            break
        }
    }
}

puts "floorplan check: $failures failures"
exit [expr {$failures ? 1 : 0}]
