# Holds the router's own marker count to zero, apart from the markers at the die's notch,
# which must match the count that signoff/pending lists under route_notch_markers.
lassign $argv markers_file pending_file

set counts [dict create]
set source [open $markers_file]
foreach line [split [read $source] \n] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {![regexp {^(violations|notch) ([0-9]+)$} $line -> key value]} {
        puts "route check: unparsed line in $markers_file: $line"
        exit 1
    }
    dict set counts $key $value
}
close $source
foreach key {violations notch} {
    if {![dict exists $counts $key]} {
        puts "route check: no $key count in $markers_file"
        exit 1
    }
}

set listed 0
set source [open $pending_file]
foreach line [split [read $source] \n] {
    regexp {^route_notch_markers\s+([0-9]+)\s} $line -> listed
}
close $source

set failures 0
if {[dict get $counts violations] > 0} {
    puts "route check: [dict get $counts violations] router violations"
    incr failures
}
if {[dict get $counts notch] != $listed} {
    puts "route check: [dict get $counts notch] markers at the notch, $listed listed in $pending_file"
    incr failures
}
puts "route check: [dict get $counts violations] violations, [dict get $counts notch] markers at the notch, $failures failures"
exit [expr {$failures > 0}]
