set report [open $reports/${::stage}_clocks.txt w]
set scenes {slow fast}

# registers at the ports
set port_cells {}
set inputs [get_ports -filter "direction == input"]
set inputs [lsearch -all -inline -not -regexp [lmap port $inputs { get_full_name $port }] {^(clk|lite_clk|scan_en)$}]
foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only] {
    if {![get_property $pin is_port]} {
        lappend port_cells [get_full_name [get_cells -of_objects $pin]]
    }
}
foreach pin [get_fanin -to [get_ports -filter "direction == output"] -startpoints_only] {
    if {![get_property $pin is_port]} {
        lappend port_cells [get_full_name [get_cells -of_objects $pin]]
    }
}
set port_cells [lsort -unique $port_cells]

# insertion, skew and registers at the ports, per clock
foreach clock {clk lite_clk} {
    set pins [register_clock_pins $clock]
    foreach scene $scenes {
        set arrivals {}
        set port_offsets {}
        foreach pin $pins {
            set arrival [pin_arrival $pin $scene $clock]
            lappend arrivals $arrival
        }
        set average [mean $arrivals]
        foreach pin $pins arrival $arrivals {
            if {[get_full_name [get_cells -of_objects $pin]] in $port_cells} {
                lappend port_offsets [list [expr {abs($arrival - $average)}] [get_full_name $pin]]
            }
        }
        set worst [lindex [lsort -real -decreasing -index 0 $port_offsets] 0]
        set latest [lindex $pins [lsearch -exact $arrivals [tcl::mathfunc::max {*}$arrivals]]]
        puts $report [format "%-8s %-5s registers %5d  insertion mean %6.1f  min %6.1f  max %6.1f  skew %5.1f ps (latest %s)" \
            $clock $scene [llength $pins] $average [tcl::mathfunc::min {*}$arrivals] \
            [tcl::mathfunc::max {*}$arrivals] [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] \
            [get_full_name $latest]]
        puts $report [format "%-8s %-5s port registers %d, farthest from the mean %.1f ps (%s)" \
            $clock $scene [llength $port_offsets] [lindex $worst 0] [lindex $worst 1]]
    }
}

# clk against lite_clk at the registers of each crossing path
set lite_pins [lmap pin [register_clock_pins lite_clk] { get_full_name $pin }]
foreach scene $scenes {
    set skews {}
    foreach pair [concat [crossing_pairs clk lite_clk] [crossing_pairs lite_clk clk]] {
        set clk_arrival ""
        set lite_arrival ""
        foreach pin $pair {
            if {[get_full_name $pin] in $lite_pins} {
                set lite_arrival [pin_arrival $pin $scene lite_clk]
            } else {
                set clk_arrival [pin_arrival $pin $scene clk]
            }
        }
        if {$clk_arrival ne "" && $lite_arrival ne ""} {
            lappend skews [expr {$clk_arrival - $lite_arrival}]
        }
    }
    set largest [tcl::mathfunc::max {*}[lmap skew $skews { expr {abs($skew)} }]]
    puts $report [format "crossing %-5s %d register pairs, clk minus lite_clk mean %.1f, min %.1f, max %.1f, largest %.1f ps" \
        $scene [llength $skews] [mean $skews] [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews] $largest]
}

# SRAM clock pins against the registers that feed them
foreach scene $scenes {
    set leads {}
    foreach cell [get_cells -filter "ref_name =~ fake*"] {
        foreach clock_pin [get_pins -of_objects $cell -filter "direction == input"] {
            set pin_name [get_property $clock_pin lib_pin_name]
            if {$pin_name ni {clk rclk wclk}} {
                continue
            }
            set related {}
            foreach input [get_pins -of_objects $cell -filter "direction == input"] {
                set name [get_property $input lib_pin_name]
                if {$name ni {clk rclk wclk} && ($pin_name eq "clk" || [string index $name 0] eq [string index $pin_name 0])} {
                    lappend related $input
                }
            }
            set feeding [lmap pin [feeding_clock_pins $related] { pin_arrival $pin $scene clk }]
            set feeding [lsearch -all -inline -not $feeding ""]
            set lead [expr {[mean $feeding] - [pin_arrival $clock_pin $scene clk]}]
            lappend leads $lead
            puts $report [format "sram %-5s %-50s %6.1f ps ahead of %d feeding registers" \
                $scene [get_full_name $clock_pin] $lead [llength $feeding]]
        }
    }
    puts $report [format "sram %-5s lead mean %.1f, min %.1f, max %.1f ps" $scene [mean $leads] \
        [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}
close $report
