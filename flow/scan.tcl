source flow/libraries.tcl
set build $::env(BUILD_DIR)
read_db $build/2_1_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]

# Every flop becomes its scan twin of the same drive and threshold (DFFHQN to SDFH, DFFLQN
# to SDFL). The twins have two more pins, so odb can't swap the master in place. Each flop
# is made anew under its own name, with its D, CLK and QN nets, and SE goes to scan_en. SI
# is wired when the chains are stitched after the first placement.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set missing {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFF([HL])QN(x[0-9]+)_ASAP7_75t_(SL|L|R)$} $name -> edge drive vt]} {
        set twin [$db findMaster SDF${edge}${drive}_ASAP7_75t_$vt]
        if {$twin eq "NULL"} {
            lappend missing $name
            continue
        }
        set inst_name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            lappend nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $twin $inst_name]
        foreach {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_flop findITerm $pin] connect $net
            }
        }
        [$scan_flop findITerm SE] connect $scan_enable
        incr swapped
    } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
        lappend missing $name
    }
}
puts "scan: $swapped flops replaced by scan flops"
if {[llength $missing]} {
    error "no scan twin for [llength $missing] registers: [lsort -unique $missing]"
}

write_db $build/2_2_scan.odb
