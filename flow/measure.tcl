# targets that sign-off does not measure, on the final layout: Vt mix, hold buffers and
# utilization over the L
set build $::env(BUILD_DIR)
set reports $build/reports
read_db $build/6_final.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}

# cells with logic, by Vt; taps and fill have no signal pins
set counts [dict create LVT 0 SLVT 0 RVT 0]
set cells 0
set cell_area 0.0
set memory_area 0.0
set hold_count 0
set hold_area 0.0
set delay_count 0
set delay_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set memory_area [expr {$memory_area + [area $master]}]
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
        continue
    }
    set name [$master getName]
    if {![regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavour]} {
        error "cell [$inst getName] of unknown Vt: $name"
    }
    dict incr counts [dict get {L LVT SL SLVT R RVT} $flavour]
    incr cells
    set cell_area [expr {$cell_area + [area $master]}]

    # Hold repair names the buffers it adds hold<N>. Other HB delay cells come from sizing.
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + [area $master]}]
    } elseif {[string match HB* $name]} {
        incr delay_count
        set delay_area [expr {$delay_area + [area $master]}]
    }
}

# the L, from the die's outline
set points [[$block getDieAreaPolygon] getPoints]
set l_area 0.0
for {set index 0} {$index < [llength $points]} {incr index} {
    lassign [lindex $points $index] x0 y0
    lassign [lindex $points [expr {($index + 1) % [llength $points]}]] x1 y1
    set l_area [expr {$l_area + (double($x0) * $y1 - double($x1) * $y0) / 2.0}]
}
set l_area [expr {abs($l_area) / ($dbu * $dbu)}]

set out [open $reports/6_final_measures.txt w]
puts $out [format "cells %d, area %.0f um2" $cells $cell_area]
foreach vt {LVT SLVT RVT} {
    puts $out [format "vt %s %d cells, %.1f%%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $cells}]]
}
puts $out [format "hold buffers %d, %.0f um2, %.2f%% of cell area" \
    $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}]]
puts $out [format "other delay cells %d, %.0f um2, %.2f%% of cell area" \
    $delay_count $delay_area [expr {100.0 * $delay_area / $cell_area}]]
puts $out [format "utilization %.1f%% over the L (%.0f um2), cells and SRAMs" \
    [expr {100.0 * ($cell_area + $memory_area) / $l_area}] $l_area]
close $out
puts [exec cat $reports/6_final_measures.txt]
