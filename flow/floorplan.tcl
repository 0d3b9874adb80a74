source flow/libraries.tcl
set build $::env(BUILD_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory $memories {
    read_lef $platform/lef/$memory.lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design vrp
read_sdc constraints/vrp_func.sdc

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# outline, fixed at RTL freeze
# 18,500 um2 of placed cells (scan flops, taps and repair buffers included) and 9,127 um2
# of SRAMs at 60% over the L give a 4:3 box of 273.24 x 205.20 um in whole sites and rows,
# with a notch of 40% by 45% (109.08 x 91.80 um).
set width 273.24
set height 205.20
set notch_x 164.16
set notch_y 113.40
puts [format "outline %.2f x %.2f um, notch %.2f x %.2f um" \
    $width $height [expr {$width - $notch_x}] [expr {$height - $notch_y}]]

set margin 1.08
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] $margin \
                    [expr {$width - $margin}] [expr {$notch_y - $margin}] \
                    [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
                    [expr {$notch_x - $margin}] [expr {$height - $margin}] $margin [expr {$height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# macros
# Every SRAM has its pins on the west edge of its R0 outline, on M4. A pair of columns is
# mirrored (MY, R0) where both pin edges face the channel between them, which then holds
# the logic that reads and writes them.
proc find_macro {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ ""} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] macros match $pattern"
    }
    return [lindex $found 0]
}

proc place_column_pair {patterns x y channel pitch {orientations {MY R0}}} {
    set left [lindex $patterns 0]
    set right [lindex $patterns 1]
    set master [[find_macro [lindex $left 0]] getMaster]
    set width [um [$master getWidth]]
    set right_x [expr {$x + $width + $channel}]
    foreach column [list $left $right] column_x [list $x $right_x] orientation $orientations {
        set row_y $y
        foreach pattern $column {
            set inst [find_macro $pattern]
            place_macro -macro_name [$inst getName] -location [list $column_x $row_y] -orientation $orientation
            $inst setPlacementStatus FIRM
            set row_y [expr {$row_y + $pitch}]
        }
    }
}

# index buffer: south half of the west side, behind the index-line registers under the pins
set index_x 10.8
place_column_pair {{*u_bank0_lo* *u_bank0_hi*} {*u_bank1_lo* *u_bank1_hi*}} $index_x 2.16 19.44 48.87

# filter: banks 0 and 1 in the north-west arm, banks 2 and 3 in the south-east arm, each
# group centred on the mirror image of the other about the diagonal through the inner
# corner of the L, so both are equally far from the lookup logic there.
proc filter_ways {bank} {
    lmap way {0 1 2 3} { format {*g_bank\[%d\].g_way\[%d\]*} $bank $way }
}
set filter_master [[find_macro [lindex [filter_ways 0] 0]] getMaster]
set filter_width [um [$filter_master getWidth]]
set filter_pitch 7.02
set filter_height [expr {3 * $filter_pitch + [um [$filter_master getHeight]]}]
set filter_reach_x 62.0
set filter_reach_y 14.0

# The north-west banks face a shared channel that holds their logic.
set filter_channel 14.04
set west_x [expr {$notch_x - $filter_reach_x}]
set west_y [expr {$notch_y + $filter_reach_y}]
place_column_pair [list [filter_ways 0] [filter_ways 1]] $west_x $west_y $filter_channel $filter_pitch
set centre_x [expr {$west_x + $filter_width + $filter_channel / 2.0}]
set centre_y [expr {$west_y + $filter_height / 2.0}]

# The logic of the south-east arm is drawn west, toward the lookup and allocation logic at
# the inner corner, so every SRAM there faces west: bank 2 toward the corner, bank 3 toward
# the channel between the two columns.
set east_centre_x [expr {$notch_x + ($centre_y - $notch_y)}]
set east_centre_y [expr {$notch_y - ($notch_x - $centre_x)}]
place_column_pair [list [filter_ways 2] [filter_ways 3]] \
    [expr {$east_centre_x - $filter_width - $filter_channel / 2.0}] [expr {$east_centre_y - $filter_height / 2.0}] \
    $filter_channel $filter_pitch {R0 R0}

# miss table at the south edge, with the allocator and request registers between the two
set miss_channel 19.98
set miss_x [expr {$notch_x - 45.0}]
place_column_pair {{*u_miss_table*even*} {*u_miss_table*odd*}} $miss_x 2.16 $miss_channel 0

# element map at the east edge, below the notch, facing west like the filter banks, with
# the completion pins south of it
set map_channel 12.96
set map_master [[find_macro *u_complete*map*0*] getMaster]
set map_width [um [$map_master getWidth]]
set map_pitch [expr {[um [$map_master getHeight]] + 2.16}]
set map_x [expr {$width - 2.16 - 2 * $map_width - $map_channel}]
set map_y [expr {$notch_y - 2.16 - 2 * $map_pitch}]
place_column_pair {{*u_complete*map*0* *u_complete*map*1*} {*u_complete*map*2* *u_complete*map*3*}} \
    $map_x $map_y $map_channel $map_pitch {R0 R0}

# every macro must be placed by now
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
        error "macro [$inst getName] has no place in the floorplan"
    }
}

# pins
# Each interface is spread evenly over its stretch of edge, alternating two layers, on
# tracks. Pins on the vertical edges use the horizontal layers M4 and M6, pins on the
# horizontal edges M5 and M7.
set pin_length 0.3
proc track_pattern {layer axis} {
    set grid [$::block findTrackGrid [$::tech findLayer $layer]]
    if {$axis eq "y"} {
        lassign [$grid getGridPatternY 0] origin count step
    } else {
        lassign [$grid getGridPatternX 0] origin count step
    }
    return [list [um $origin] [um $step]]
}

proc sorted_ports {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach bterm [$::block getBTerms] {
            if {[string match $pattern [$bterm getName]] && [$bterm getName] ni $names} {
                lappend names [$bterm getName]
            }
        }
    }
    return [lsort -dictionary $names]
}

proc spread_pins {patterns edge edge_position from to layers} {
    set names [sorted_ports $patterns]
    if {![llength $names]} {
        error "no port matches $patterns"
    }
    set axis [expr {$edge in {west east} ? "y" : "x"}]
    set count [llength $names]
    set slot [expr {($to - $from) / $count}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        lassign [track_pattern $layer $axis] origin step
        set wanted [expr {$from + ($index + 0.5) * $slot}]
        set track [expr {round(($wanted - $origin) / $step)}]
        set along [expr {$origin + $track * $step}]
        set width [um [[$::tech findLayer $layer] getWidth]]
        set half [expr {$::pin_length / 2.0}]
        switch $edge {
            west  { set location [list [expr {$edge_position + $half}] $along]; set size [list $::pin_length $width] }
            east  { set location [list [expr {$edge_position - $half}] $along]; set size [list $::pin_length $width] }
            south { set location [list $along [expr {$edge_position + $half}]]; set size [list $width $::pin_length] }
            north { set location [list $along [expr {$edge_position - $half}]]; set size [list $width $::pin_length] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        incr index
    }
}

set corner_gap 2.0
spread_pins {idx_*} west 0 $corner_gap [expr {$height - $corner_gap}] {M4 M6}
spread_pins {uop_*} north $height $corner_gap [expr {$notch_x * 0.45}] {M5 M7}
spread_pins {sct_*} north $height [expr {$notch_x * 0.45}] [expr {$notch_x - $corner_gap}] {M5 M7}
spread_pins {cmp_*} east $width $corner_gap [expr {$map_y - $corner_gap}] {M4 M6}
spread_pins {axi_* lite_clk lite_rst_n} east $notch_x [expr {$notch_y + $corner_gap}] [expr {$height - $corner_gap}] {M4 M6}

# the south edge east of the index SRAMs, which leave no room for wires under them
set south_x [expr {[um [[[find_macro *u_bank1_lo*] getBBox] xMax]] + $corner_gap}]
spread_pins {scan_*} south 0 $south_x [expr {$south_x + 14.0}] {M5 M7}
spread_pins {rst_n clk} south 0 [expr {$south_x + 14.0}] [expr {$south_x + 16.0}] {M5}
spread_pins {fill_* miss_*} south 0 [expr {$south_x + 18.0}] [expr {$width - $corner_gap}] {M5 M7}

foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]]} {
        error "port [$bterm getName] has no pin"
    }
}

# The notch lies outside the die already. These blockages also keep placement and the
# router's grid out of it. The routing obstructions stand 0.5 um back from the notch's
# edges, so that the AXI pins on its inner edge keep their spacing to them.
set notch [list $notch_x $notch_y $width $height]
create_blockage -region $notch
set notch_keepout [list [expr {$notch_x + 0.5}] [expr {$notch_y + 0.5}] $width $height]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 7} {
        odb::dbObstruction_create $block $layer {*}[lmap value $notch_keepout { expr {round($value * $dbu)} }]
    }
}

# taps, with rows cut back from the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2.16 -halo_width_y 1.08

write_db $build/2_1_floorplan.odb
