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
set resettable {}
set scan_cells {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {![dict exists $group_of $name]} {
        error "scan register $name is in no shift group"
    }
    lappend scan_cells $inst

    # Note the registers whose reset pin is driven, not tied off
    set reset_driver [[[$inst findITerm RESET_B] getNet] getFirstOutput]
    if {$reset_driver ne "NULL" && ![string match sg13g2_tie* [[[$reset_driver getInst] getMaster] getName]]} {
        dict set resettable $name 1
    }

    set driver [[[$inst findITerm D] getNet] getFirstOutput]
    while {$driver ne "NULL" && [regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver eq "NULL"} continue
    set source [$driver getInst]
    set source_master [[$source getMaster] getName]
    if {[string match sg13g2_IOPad* $source_master]} {
        dict set first_stages $name 1
    } elseif {[regexp {^sg13g2_s?df} $source_master] && [clocks_of $inst] ne [clocks_of $source]} {
        dict set first_stages $name 1
    }
}
puts "scan stitching: [llength $scan_cells] scan registers, [dict size $resettable] with a reset,\
    [dict size $first_stages] synchronizer first stages"

# Rank the cells between a register's clock pin and its stagger mux, two for a test clock mux and one for a clock
# gate. Until the clock tree balances them, the output link's test clock mux puts its registers about 0.6 ns
# and a gate about 0.1 ns behind the others of their group.
proc clock_depth {inst} {
    set depth 0
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        if {[lsearch -exact $::stagger $cell] >= 0} break
        set master [[$cell getMaster] getName]
        incr depth [expr {[string match sg13g2_mux2* $master] ? 2 : [string match sg13g2_*lgcp* $master] ? 1 : 0}]
        set input [expr {[string match sg13g2_*lgcp* $master] ? "CLK" : [string match sg13g2_mux2* $master] ? "A1" : "A"}]
        set net [[$cell findITerm $input] getNet]
    }
    return $depth
}

# Number a point by its place along a Hilbert curve over a square grid of the given size
proc hilbert_index {size x y} {
    set index 0
    for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
        set right [expr {($x & $step) > 0}]
        set up [expr {($y & $step) > 0}]
        set index [expr {$index + $step * $step * ((3 * $right) ^ $up)}]
        if {!$up} {
            if {$right} {
                set x [expr {$size - 1 - $x}]
                set y [expr {$size - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

# Order the registers: falling-edge ones first, then the groups from the latest-clocked to the earliest,
# inside a group the registers with the most cells on their clock path first, so that every hop runs backwards
# in time and keeps its hold margin. Each part follows a Hilbert curve over the die. A group holds a sixth of
# the registers, spread over the whole die, and a serpentine through narrow bands strung them hundreds of
# microns apart.
set stagger [stagger_muxes $block]
set die [$block getDieArea]
set grid_size 1024
set grid_pitch [expr {max([$die dx], [$die dy]) / double($grid_size) + 1}]
set heads {}
set by_group {}
set depth_of {}
foreach inst $scan_cells {
    set name [$inst getName]
    if {[dict get $inverted $name]} {
        lappend heads $inst
    } else {
        lassign [center $inst] x y
        set key [hilbert_index $grid_size [expr {int($x / $grid_pitch)}] [expr {int($y / $grid_pitch)}]]
        dict set depth_of $name [clock_depth $inst]
        dict lappend by_group [dict get $group_of $name] [list [dict get $depth_of $name] $key $inst]
    }
}
set order $heads
foreach group [lsort -integer -decreasing [dict keys $by_group]] {
    set entries [lsort -integer -index 1 [dict get $by_group $group]]
    foreach entry [lsort -integer -decreasing -index 0 $entries] {
        lappend order [lindex $entry 2]
    }
}

# Cut the order into eight chains of balanced length
set total [llength $order]
set ends {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend ends [expr {($chain + 1) * $total / $chain_count - 1}]
}

# End every chain on a register with a reset that is no synchronizer's first stage, so that scan_out is known
# after reset. The register nearest the chain end in the order is swapped with the last one. Both are in the
# same group at the same clock depth, so the order and the lengths stay as they were.
proc can_end {inst} {
    set name [$inst getName]
    return [expr {[dict exists $::resettable $name] && ![dict exists $::first_stages $name] &&
        ![dict get $::inverted $name]}]
}
foreach end $ends {
    set group [dict get $group_of [[lindex $order $end] getName]]
    set depth [dict get $depth_of [[lindex $order $end] getName]]
    set found ""
    for {set distance 0} {$distance < $total && $found eq ""} {incr distance} {
        foreach index [list [expr {$end - $distance}] [expr {$end + $distance}]] {
            if {$index < [llength $heads] || $index >= $total || $index in $ends && $index != $end} continue
            set inst [lindex $order $index]
            if {[dict get $group_of [$inst getName]] == $group && [can_end $inst] &&
                    [dict get $depth_of [$inst getName]] == $depth} {
                set found $index
                break
            }
        }
    }
    if {$found eq ""} {
        error "no register with a reset in group $group to end the chain at position $end"
    }
    set tail [lindex $order $found]
    lset order $found [lindex $order $end]
    lset order $end $tail
}

set chains {}
set first 0
foreach end $ends {
    lappend chains [lrange $order $first $end]
    set first [expr {$end + 1}]
}

# Connect scan enable to every scan register
set scan_enable [output_net [pad_of scan_en] p2c]
foreach inst $scan_cells {
    [$inst findITerm SCE] connect $scan_enable
}

# Make a lockup latch beside a register, open while its clock is low
proc lockup_latch {name clock beside} {
    set latch [odb::dbInst_create $::block [$::db findMaster sg13g2_dllrq_1] $name]
    set tie [odb::dbInst_create $::block [$::db findMaster sg13g2_tiehi] ${name}_tie]
    set tie_net [odb::dbNet_create $::block ${name}_reset_n]
    [$tie findITerm L_HI] connect $tie_net
    [$latch findITerm RESET_B] connect $tie_net
    [$latch findITerm GATE_N] connect $clock
    lassign [center $beside] x y
    foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }
    return $latch
}

# Put a lockup latch after the falling-edge registers at the head of chain 0, so that the bit that the falling
# edge launched waits there until the rising edge that follows
set after {}
if {[llength $heads]} {
    set last_head [lindex $heads end]
    set inverter [[[$last_head findITerm CLK] getNet] getFirstOutput]
    set rising_clock [[[$inverter getInst] findITerm A] getNet]
    dict set after $last_head [lockup_latch scan_lockup0 $rising_clock $last_head]
}

# Retime scan_in ahead of the falling-edge heads of chain 0. The port rule of the test modes lets scan_in change
# up to a quarter of the period after the rising edge, which is where the test clock falls, so a falling-edge
# head would take its scan input on the edge at which the pin may change: in the second routed chip it missed
# setup by 0.109 ns at the fast corner. A scan register on the heads' rising clock takes scan_in three quarters
# of a period later, and the heads take it from there half a period after that. In capture it takes its own
# output, so it holds the bit last shifted in and the falling-edge heads still capture, and pass on, their own.
# It adds one shift cycle to chain 0, the shortest chain.
proc retiming_register {name clock beside} {
    set flop [odb::dbInst_create $::block [$::db findMaster sg13g2_sdfrbpq_1] $name]
    set tie [odb::dbInst_create $::block [$::db findMaster sg13g2_tiehi] ${name}_tie]
    set tie_net [odb::dbNet_create $::block ${name}_reset_n]
    [$tie findITerm L_HI] connect $tie_net
    [$flop findITerm RESET_B] connect $tie_net
    [$flop findITerm CLK] connect $clock
    [$flop findITerm SCE] connect $::scan_enable
    [$flop findITerm D] connect [output_net $flop Q]
    lassign [center $beside] x y
    foreach cell [list $flop $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }
    return $flop
}
set retime {}
if {[llength $heads]} {
    set first_head [lindex $heads 0]
    set inverter [[[$first_head findITerm CLK] getNet] getFirstOutput]
    set rising_clock [[[$inverter getInst] findITerm A] getNet]
    dict set retime $first_head [retiming_register scan_retime0 $rising_clock $first_head]
}

# Put a lockup latch on the earliest group's clock ahead of every chain head in a later group. The tester
# changes scan_in 5 ns into the cycle, before the last groups are clocked, so those heads would take the new
# bit. The latch closes on the earliest edge and opens again when that clock falls, after the last group has
# been clocked.
set earliest_clock [[[lindex $stagger 0] findITerm X] getNet]
set before {}
set chain 0
foreach members $chains {
    set head [lindex $members 0]
    if {![dict get $inverted [$head getName]] && [dict get $group_of [$head getName]] > 0} {
        dict set before $head [lockup_latch scan_head$chain $earliest_clock $head]
    }
    incr chain
}

# Thread each chain from its scan_in pad to its scan_out pad
set chain 0
foreach members $chains {
    set previous [output_net [pad_of "scan_in\\\[$chain\\\]"] p2c]
    foreach inst $members {
        if {[dict exists $retime $inst]} {
            [[dict get $retime $inst] findITerm SCD] connect $previous
            set previous [output_net [dict get $retime $inst] Q]
        }
        if {[dict exists $before $inst]} {
            [[dict get $before $inst] findITerm D] connect $previous
            set previous [output_net [dict get $before $inst] Q]
        }
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst Q]
        if {[dict exists $after $inst]} {
            [[dict get $after $inst] findITerm D] connect $previous
            set previous [output_net [dict get $after $inst] Q]
        }
    }
    set c2p [[pad_of "scan_out\\\[$chain\\\]"] findITerm c2p]
    $c2p disconnect
    $c2p connect $previous

    # Stop on a chain that could end unknown after reset
    set head [lindex $members 0]
    set tail [lindex $members end]
    if {![can_end $tail]} {
        error "chain $chain ends on [$tail getName], which has no reset or is a synchronizer first stage"
    }
    set head_group [dict get $group_of [$head getName]]
    puts [format "chain %d: %4d registers, groups %s, head in group %d%s, tail %s in group %d" $chain \
        [llength $members] [lsort -unique [lmap inst $members {dict get $group_of [$inst getName]}]] $head_group \
        [expr {[dict exists $before $head] ? " behind a lockup latch" : [dict exists $retime $head] ?
            " on the falling edge behind a retiming register" : [dict get $inverted [$head getName]] ? " on the falling edge" : ""}] \
        [string map {\\ {}} [$tail getName]] [dict get $group_of [$tail getName]]]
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
