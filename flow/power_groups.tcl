# Power of a sign-off run by group and by unit, from its power/instances.tsv, in mW, with
# each SRAM's fixed power from the limits' [power.macro_mw] added to the macro group.
# tclsh flow/power_groups.tcl build/signoff/NAME/power/instances.tsv signoff/vrp.limits.toml
lassign $argv instances limits

set fixed [dict create]
set source [open $limits]
set inside 0
while {[gets $source line] >= 0} {
    if {[regexp {^\[(.*)\]} $line -> table]} {
        set inside [expr {$table eq "power.macro_mw"}]
    } elseif {$inside && [regexp {^(\S+)\s*=\s*([0-9.]+)} $line -> cell power]} {
        dict set fixed $cell $power
    }
}
close $source
if {![dict size $fixed]} {
    error "no \[power.macro_mw\] in $limits"
}

set source [open $instances]
gets $source header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "unexpected header: $header"
}

proc group_of {name cell} {
    switch -regexp -- $cell {
        {^fake} { return macro }
        {^ICG} { return clock }
        {^(SDF|DFF|DHL|DLL|ASYNC)} { return sequential }
    }
    if {[regexp {^(clkbuf_|sram_clock_|lite_clk_pad)} $name]} {
        return clock
    }
    return combinational
}

set groups [dict create macro 0.0 clock 0.0 sequential 0.0 combinational 0.0 leakage 0.0]
set units [dict create]
set total 0.0
set lines 0
while {[gets $source line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] != 6} {
        error "unparsed line: $line"
    }
    lassign $fields name cell internal switching leakage all
    if {[dict exists $fixed $cell]} {
        set internal [expr {$internal + [dict get $fixed $cell] * 1e-3}]
        set all [expr {$all + [dict get $fixed $cell] * 1e-3}]
    }
    set dynamic [expr {($internal + $switching) * 1e3}]
    dict set groups [group_of $name $cell] [expr {[dict get $groups [group_of $name $cell]] + $dynamic}]
    dict set groups leakage [expr {[dict get $groups leakage] + $leakage * 1e3}]
    set unit [expr {[regexp {^(u_[a-z_]+)\.} $name -> found] ? $found : "unnamed"}]
    if {![dict exists $units $unit]} {
        dict set units $unit 0.0
    }
    dict set units $unit [expr {[dict get $units $unit] + $all * 1e3}]
    set total [expr {$total + $all * 1e3}]
    incr lines
}
close $source
if {!$lines} {
    error "no instances"
}

puts [format "total %.1f mW over %d instances" $total $lines]
dict for {group power} $groups {
    puts [format "group %-14s %7.1f mW %5.1f%%" $group $power [expr {100.0 * $power / $total}]]
}
foreach {unit power} [lsort -stride 2 -index 1 -real -decreasing $units] {
    puts [format "unit  %-14s %7.1f mW %5.1f%%" $unit $power [expr {100.0 * $power / $total}]]
}
