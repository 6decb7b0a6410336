# Scan flop replacement
source [file dirname [info script]]/load.tcl
read_db $out_dir/2_2_macros.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_equivalent {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Scan only the registers that a shift group clocks. The TAP on TCK is held in reset during test, and a
# register on a divided clock has no clock that the tester controls, so both are left as they are.
source [file dirname [info script]]/shift_groups.tcl
set groups [shift_groups $block]

set replaced 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_equivalent $master_name]} continue
    if {![dict exists $groups [$inst getName]]} {
        lappend kept [$inst getName]
        continue
    }

    # Rebuild the register on its scan cell under the same name
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_cell [odb::dbInst_create $block [$db findMaster [dict get $scan_equivalent $master_name]] $name]
    foreach {pin net} $connections {
        [$scan_cell findITerm $pin] connect $net
    }
    incr replaced
}
puts "scan replacement: $replaced registers on scan cells, [llength $kept] outside the shift groups left as they are"
foreach name $kept {
    puts "  not scanned: $name"
}
if {$replaced == 0} {
    error "no register was replaced"
}

write_db $out_dir/2_3_scan.odb
