# clock arrival at a pin: midway between early and late, rising edge, in ps
proc pin_arrival {pin scene clock} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# register clock pins of a clock, without macros and clock gates, as sign-off counts them
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[regexp {^(ICG|fake)} [get_property $cell ref_name]]} {
            continue
        }
        lappend pins $pin
    }
    return $pins
}

# register clock pins whose registers feed the given input pins
proc feeding_clock_pins {pins} {
    set found {}
    foreach start [get_fanin -to $pins -startpoints_only] {
        if {[get_property $start is_port] || [regexp {^(ICG|fake)} [get_property [get_cells -of_objects $start] ref_name]]} {
            continue
        }
        lappend found $start
    }
    return $found
}

# clock pins of the two registers at each end of the paths between two clocks
proc crossing_pairs {from to} {
    set pairs {}
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -group_path_count 10000 \
                      -endpoint_path_count 1] {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        if {[get_property $start is_port] || [get_property $end is_port]} {
            continue
        }
        set start_cell [get_cells -of_objects $start]
        set end_cell [get_cells -of_objects $end]
        lappend pairs [list [get_pins -of_objects $start_cell -filter "name == CLK"] \
                           [get_pins -of_objects $end_cell -filter "name == CLK"]]
    }
    return $pairs
}
