# Where the placed cells of a build come from: the synthesized netlist against the
# components of each stage's DEF, by kind and by the stage that first placed them.
# Run as: tclsh flow/cell_account.tcl BUILD_DIR
set build [lindex $argv 0]
set stages {2_floorplan 3_place 4_cts 5_1_grt 5_route 6_final}

proc fail {message} {
    puts stderr "cell account: $message"
    exit 1
}

# synthesized instances, SRAMs included
set synthesized [dict create]
set source [open $build/synth.v]
while {[gets $source line] >= 0} {
    if {[regexp {^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\(} $line -> cell name]} {
        if {$cell in {module input output inout wire assign}} {
            continue
        }
        dict set synthesized [string trimleft $name \\] $cell
    }
}
close $source
if {![dict size $synthesized]} {
    fail "no instance read from $build/synth.v"
}

proc read_components {path} {
    set components [dict create]
    set source [open $path]
    while {[gets $source line] >= 0} {
        if {[string match "COMPONENTS *" $line]} {
            break
        }
    }
    while {[gets $source line] >= 0} {
        if {[string match "END COMPONENTS*" $line]} {
            break
        }
        if {[regexp {^\s*- (\S+) (\S+)} $line -> name master]} {
            dict set components [string map {\\ {}} $name] $master
        }
    }
    close $source
    if {![dict size $components]} {
        fail "no component read from $path"
    }
    return $components
}

# the stage that first holds each added cell, and the last that holds each removed one
set first [dict create]
set last [dict create]
foreach stage $stages {
    set components [read_components $build/$stage.def]
    dict for {name master} $components {
        if {![dict exists $synthesized $name] && ![dict exists $first $name]} {
            dict set first $name $stage
        }
    }
    dict for {name cell} $synthesized {
        if {[dict exists $components $name]} {
            dict set last $name $stage
        }
    }
}
set final $components

proc kind {name master} {
    switch -glob -- $master {
        FILLER* { return fill }
        TAPCELL* { return tap }
        fakeram* - fakeregfile* { return sram }
        TIEHI* - TIELO* { return tie }
    }
    switch -regexp -- $name {
        {^clkbuf_} { return clock_tree }
        {^sram_clock_} { return sram_clock }
        {^lite_clk_pad} { return lite_clk_pad }
        {^(input|output)[0-9]+$} - {^scan_(in|out)_[0-9]+_buffer$} { return port }
        {^hold[0-9]+$} { return hold }
        {^rebuffer[0-9]+$} { return rebuffer }
        {^remap[0-9]+$} { return remap }
        {^(load_slew|wire)[0-9]+$} { return slew }
    }
    return other
}

# kept synthesized cells, by what became of their master
set kept 0
set same 0
set scan_swapped 0
set resized 0
set memories 0
dict for {name master} $final {
    if {![dict exists $synthesized $name]} {
        continue
    }
    set cell [dict get $synthesized $name]
    if {[string match fake* $master]} {
        incr memories
        continue
    }
    incr kept
    if {$cell eq $master} {
        incr same
    } elseif {[string match SDF* $master] && ![string match SDF* $cell]} {
        incr scan_swapped
    } else {
        incr resized
    }
}
set removed [dict create]
dict for {name cell} $synthesized {
    if {![dict exists $final $name]} {
        dict incr removed [dict get $last $name]
    }
}

# added cells by kind and stage
set added [dict create]
set others {}
set fill 0
set taps 0
dict for {name master} $final {
    if {[dict exists $synthesized $name]} {
        continue
    }
    set kind [kind $name $master]
    switch $kind {
        fill { incr fill; continue }
        tap { incr taps; continue }
        other { lappend others "$name $master" }
    }
    dict incr added "$kind [dict get $first $name]"
}

set labels {
    clock_tree   "clock-tree buffers"
    sram_clock   "SRAM clock buffers and their taps"
    lite_clk_pad "lite_clk pad buffers"
    port         "port buffers (scan ports included)"
    rebuffer     "setup and slew repair buffers and inverters"
    remap        "setup repair, restructured logic"
    slew         "slew and load repair buffers"
    hold         "hold buffers"
    tie          "tie cells"
    other        "other"
}
set synthesized_cells [expr {[dict size $synthesized] - $memories}]
set placed [expr {$kept + [tcl::mathop::+ 0 {*}[dict values $added]]}]

puts [format "%-48s %-12s %8s" kind stage cells]
puts [format "%-48s %-12s %8d" "synthesized standard cells" synthesis $synthesized_cells]
foreach stage $stages {
    if {[dict exists $removed $stage]} {
        set after [lindex $stages [expr {[lsearch $stages $stage] + 1}]]
        puts [format "%-48s %-12s %8d" "removed by repair" $after [expr {-[dict get $removed $stage]}]]
    }
}
foreach {kind label} $labels {
    foreach stage $stages {
        if {[dict exists $added "$kind $stage"]} {
            puts [format "%-48s %-12s %8d" $label $stage [dict get $added "$kind $stage"]]
        }
    }
}
puts [format "%-48s %-12s %8d" "placed cells, taps, fill and SRAMs aside" 6_final $placed]
puts ""
puts [format "%-48s %-12s %8d" "kept from synthesis" 6_final $kept]
puts [format "%-48s %-12s %8d" "  with their synthesized cell" 6_final $same]
puts [format "%-48s %-12s %8d" "  swapped for scan flops" 2_floorplan $scan_swapped]
puts [format "%-48s %-12s %8d" "  resized or of another Vt" 6_final $resized]
puts [format "%-48s %-12s %8d" "taps and end caps" 2_floorplan $taps]
puts [format "%-48s %-12s %8d" "SRAMs" 2_floorplan $memories]
puts [format "%-48s %-12s %8d" "fill, not counted above" 5_route $fill]
foreach line [lrange $others 0 19] {
    puts "other: $line"
}
