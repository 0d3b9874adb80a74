read_db $::env(BUILD_DIR)/3_place.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getBBox]

# a standard cell moved into the notch
foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$die xMax] - 20 * $dbu}] [expr {[$die yMax] - 20 * $dbu}]
        break
    }
}

# a filter SRAM turned away from its bank logic
foreach inst [$block getInsts] {
    if {[string match {*g_bank?0?.g_way?0?.*} [string map {\\ ""} [$inst getName]]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
    }
}

# a scan chain cut after its first flop
set port_net [[$block findBTerm scan_in\[3\]] getNet]
foreach iterm [$port_net getITerms] {
    set buffer [$iterm getInst]
}
foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        set first [$iterm getInst]
    }
}
foreach iterm [[[$first findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        $iterm disconnect
    }
}

# a completion pin moved to the west edge
set pin [lindex [[$block findBTerm cmp_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 0 [expr {40 * $dbu}] [expr {$dbu / 4}] [expr {40 * $dbu + 24}]

write_db $::env(BUILD_DIR)/floorplan_faults.odb
