# The router takes the die's notch for an obstruction, and counts the AXI pins that end on
# its edge as too close to it. Sign-off's rule check, which reads the die's outline,
# finds nothing there, so those markers are counted apart.
proc count_route_markers {drc_report markers_report} {
    detailed_route -check_only -output_drc $drc_report
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set xs [lsort -integer -unique [lmap point [[$block getDieAreaPolygon] getPoints] { lindex $point 0 }]]
    set ys [lsort -integer -unique [lmap point [[$block getDieAreaPolygon] getPoints] { lindex $point 1 }]]
    set notch_x [expr {[lindex $xs 1] / double($dbu)}]
    set notch_y [expr {[lindex $ys 1] / double($dbu)}]
    set markers 0
    set at_notch 0
    set source [open $drc_report]
    set text [read $source]
    close $source
    foreach {all sources x0 y0} [regexp -all -inline {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        incr markers
        if {[regexp {obstruction:\s*$} $sources] && $x0 >= $notch_x - 0.001 && $y0 >= $notch_y - 0.001} {
            incr at_notch
        }
    }
    puts "route: [expr {$markers - $at_notch}] violations, and $at_notch between ports and the die's notch"
    set out [open $markers_report w]
    puts $out "violations [expr {$markers - $at_notch}]"
    puts $out "notch $at_notch"
    close $out
}
