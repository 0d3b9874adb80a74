# scan chains, stitched by location after the first global placement
set chain_count 16
set buffer_cell BUFx2_ASAP7_75t_L
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# the single-input cells that a clock or reset passes on its way from a port
proc through_cell {inst} {
    set name [[$inst getMaster] getName]
    if {[regexp {^ICG} $name]} {
        return CLK
    }
    if {[regexp {^(BUF|INV|HB)} $name]} {
        return A
    }
    return ""
}

# the port, or the register output, at the root of a net
proc net_root {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set pin [through_cell $inst]
        if {$pin eq ""} {
            return [$inst getName]
        }
        set net [[$inst findITerm $pin] getNet]
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# flops by clock, and the two stages of each reset synchronizer
set core_flops {}
set lite_flops {}
set first_stages {}
set second_stage {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^SDF} $master]} {
        continue
    }
    if {[regexp {^SDFL} $master]} {
        error "falling-edge flop [$inst getName] would need a lockup latch on its chain"
    }
    switch [net_root [[$inst findITerm CLK] getNet]] {
        clk      { lappend core_flops $inst }
        lite_clk { lappend lite_flops $inst }
        default  { error "flop [$inst getName] is clocked by neither clk nor lite_clk" }
    }
    if {[net_root [[$inst findITerm D] getNet]] in {rst_n lite_rst_n}} {
        lappend first_stages $inst
    }
}
foreach first $first_stages {
    set stages {}
    foreach inst [concat $core_flops $lite_flops] {
        if {[net_root [[$inst findITerm D] getNet]] eq [$first getName]} {
            lappend stages $inst
        }
    }
    if {[llength $stages] != 1} {
        error "reset synchronizer stage [$first getName] feeds [llength $stages] flops, not one"
    }
    dict set second_stage $first [lindex $stages 0]
}
puts "scan: [llength $core_flops] clk flops, [llength $lite_flops] lite_clk flops, [llength $first_stages] synchronizers"

# Order a set of flops as columns of equal count, each run up its west half and down its
# east half, so that every chain starts and ends near the scan pins on the south edge. The
# second stage of a synchronizer always follows its first stage, so no chain ends on a
# first stage and the first stage feeds nothing but its second.
proc chain_order {flops columns} {
    set seconds [dict values $::second_stage]
    set placed {}
    foreach inst $flops {
        if {$inst ni $seconds} {
            lappend placed [concat [centre $inst] [list $inst]]
        }
    }
    set placed [lsort -integer -index 0 $placed]
    set size [expr {int(ceil([llength $placed] / double($columns)))}]
    set chains {}
    for {set column 0} {$column < $columns} {incr column} {
        set members [lrange $placed [expr {$column * $size}] [expr {($column + 1) * $size - 1}]]
        set half [expr {[llength $members] / 2}]
        set up [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
        set down [lsort -integer -decreasing -index 1 [lrange $members $half end]]
        set chain {}
        foreach entry [concat $up $down] {
            set inst [lindex $entry 2]
            lappend chain $inst
            if {[dict exists $::second_stage $inst]} {
                lappend chain [dict get $::second_stage $inst]
            }
        }
        lappend chains $chain
    }
    return $chains
}

# The last chain holds the lite_clk flops, as the shift-mode constraints assume.
set chains [chain_order $core_flops [expr {$chain_count - 1}]]
lappend chains {*}[chain_order $lite_flops 1]

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# A buffer drives each scan output and receives each scan input, placed at its pin. The
# constant that drives a scan output before stitching is taken off, with its cell if
# nothing else reads it.
proc port_buffer {port input output} {
    set master [[ord::get_db] findMaster $::buffer_cell]
    set buffer [odb::dbInst_create $::block $master "[string map {\[ _ \] {}} $port]_buffer"]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    set box [[$::block findBTerm $port] getBBox]
    $buffer setLocation [$box xMin] [expr {max([$box yMin], 2 * $::dbu)}]
    $buffer setPlacementStatus PLACED
}

for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $chains $index]
    if {![llength $chain]} {
        error "scan chain $index is empty"
    }

    set in_net [odb::dbNet_create $block "scan_in_${index}_chain"]
    port_buffer scan_in\[$index\] [port_net scan_in\[$index\]] $in_net
    [[lindex $chain 0] findITerm SI] connect $in_net
    for {set position 1} {$position < [llength $chain]} {incr position} {
        [[lindex $chain $position] findITerm SI] connect [output_net [lindex $chain [expr {$position - 1}]]]
    }

    set out_net [port_net scan_out\[$index\]]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set old [$iterm getInst]
            $iterm disconnect
            set used 0
            foreach pin [$old getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $old
            }
        }
    }
    port_buffer scan_out\[$index\] [output_net [lindex $chain end]] $out_net
}

# constants and nets left without a reader
foreach inst [$block getInsts] {
    if {[regexp {^TIE} [[$inst getMaster] getName]]} {
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
            odb::dbInst_destroy $inst
        }
    }
}

foreach net [$block getNets] {
    if {![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}

set lengths [lmap chain $chains { llength $chain }]
puts "scan: $chain_count chains, lengths $lengths"
