# The specification's Vt and hold-buffer targets, judged on the final layout's measures:
# SLVT at most 35% of cells, hold buffers under 7% of cell area.
set report [lindex $argv 0]
set slvt_limit 35.0
set hold_limit 7.0

set text [read [set file [open $report]]]
close $file

if {![regexp -line {^cells (\d+), area} $text -> cells] || $cells == 0} {
    puts "FAIL $report: no cell count"
    exit 1
}
if {![regexp -line {^vt SLVT (\d+) cells} $text -> slvt]} {
    puts "FAIL $report: no SLVT count"
    exit 1
}
if {![regexp -line {^hold buffers \d+, \d+ um2, ([0-9.]+)% of cell area} $text -> hold]} {
    puts "FAIL $report: no hold-buffer share"
    exit 1
}

set failed 0
set slvt_share [expr {100.0 * $slvt / $cells}]
if {$slvt_share > $slvt_limit} {
    puts [format "FAIL SLVT %.2f%% of cells, over %.0f%%" $slvt_share $slvt_limit]
    set failed 1
} else {
    puts [format "pass SLVT %.2f%% of cells, at most %.0f%%" $slvt_share $slvt_limit]
}
if {$hold >= $hold_limit} {
    puts [format "FAIL hold buffers %.2f%% of cell area, not under %.0f%%" $hold $hold_limit]
    set failed 1
} else {
    puts [format "pass hold buffers %.2f%% of cell area, under %.0f%%" $hold $hold_limit]
}
exit $failed
