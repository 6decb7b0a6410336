# Scan chain stitching
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/checks.tcl
read_db $out_dir/3_1_global.odb
read_constraints $::env(SDC_DIR)/func.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8

proc pad_of {port} {
    foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    error "no pad on port $port"
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find each scan register's shift group and whether it sees the clock inverted
source [file dirname [info script]]/shift_groups.tcl
set group_of {}
set inverted {}
dict for {name entry} [shift_groups $block] {
    dict set group_of $name [lindex $entry 0]
    dict set inverted $name [lindex $entry 1]
}

# Find the first stages of synchronizers, whose input comes from a pad or from a register of another clock
proc clocks_of {inst} {
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == CLK"]
    return [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
}

set first_stages {}
set scan_cells {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {![dict exists $group_of $name]} {
        error "scan register $name is in no shift group"
    }
    lappend scan_cells $inst
    set driver [[[$inst findITerm D] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set source [$driver getInst]
    set source_master [[$source getMaster] getName]
    if {[string match sg13g2_IOPad* $source_master]} {
        dict set first_stages $name 1
    } elseif {[regexp {^sg13g2_s?df} $source_master] && [clocks_of $inst] ne [clocks_of $source]} {
        dict set first_stages $name 1
    }
}
puts "scan stitching: [llength $scan_cells] scan registers, [dict size $first_stages] synchronizer first stages"

# Order the registers: falling-edge ones first, then the groups from the latest-clocked to the earliest,
# each group in a serpentine through bands 20 um tall, so that every hop between groups runs backwards in
# time and keeps its hold margin
set band [expr {20 * [$block getDbUnitsPerMicron]}]
set heads {}
set by_group {}
foreach inst $scan_cells {
    set name [$inst getName]
    if {[dict get $inverted $name]} {
        lappend heads $inst
    } else {
        lassign [center $inst] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        dict lappend by_group [dict get $group_of $name] [list $row $key $inst]
    }
}
set order $heads
foreach group [lsort -integer -decreasing [dict keys $by_group]] {
    foreach entry [lsort -integer -index 1 [lsort -integer -index 0 [dict get $by_group $group]]] {
        lappend order [lindex $entry 2]
    }
}

# Cut the order into eight chains of balanced length
set total [llength $order]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set members [lrange $order $first $last]

    # Move a synchronizer first stage away from the chain end
    set end [expr {[llength $members] - 1}]
    while {$end > 0 && [dict exists $first_stages [[lindex $members $end] getName]]} {
        incr end -1
    }
    if {$end < [llength $members] - 1} {
        set tail [lindex $members $end]
        set members [lreplace $members $end $end]
        lappend members $tail
    }
    lappend chains $members
}

# Connect scan enable to every scan register
set scan_enable [output_net [pad_of scan_en] p2c]
foreach inst $scan_cells {
    [$inst findITerm SCE] connect $scan_enable
}

# Put a lockup latch after the falling-edge registers at the head of chain 0. It is open while clk is low,
# so the bit that the falling edge launched waits there until the rising edge that follows.
set lockup ""
if {[llength $heads]} {
    set last_head [lindex $heads end]
    set inverter [[[$last_head findITerm CLK] getNet] getFirstOutput]
    set rising_clock [[[$inverter getInst] findITerm A] getNet]
    set lockup [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] scan_lockup0]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup0_tie]
    set tie_net [odb::dbNet_create $block scan_lockup0_reset_n]
    [$tie findITerm L_HI] connect $tie_net
    [$lockup findITerm RESET_B] connect $tie_net
    [$lockup findITerm GATE_N] connect $rising_clock
    lassign [center $last_head] x y
    foreach cell [list $lockup $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }
}

# Thread each chain from its scan_in pad to its scan_out pad
set chain 0
foreach members $chains {
    set previous [output_net [pad_of "scan_in\\\[$chain\\\]"] p2c]
    foreach inst $members {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst Q]
        if {$lockup ne "" && $inst eq [lindex $heads end]} {
            [$lockup findITerm D] connect $previous
            set previous [output_net $lockup Q]
        }
    }
    set c2p [[pad_of "scan_out\\\[$chain\\\]"] findITerm c2p]
    $c2p disconnect
    $c2p connect $previous
    puts [format "chain %d: %4d registers, groups %s" $chain [llength $members] \
        [lsort -unique [lmap inst $members {dict get $group_of [$inst getName]}]]]
    incr chain
}

# Remove constant drivers that the scan outputs no longer use
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            set used 1
        }
    }
    if {!$used} {
        odb::dbInst_destroy $inst
    }
}

global_connect
write_db $out_dir/3_2_stitched.odb
