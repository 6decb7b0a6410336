# Damaged scan chains for the shift simulation
#
# DAMAGE=cut leaves the 100th flip-flop of chain 4 without its scan input, which the chain trace must report.
# DAMAGE=timing ties the scan enable of the 300th flip-flop of chain 2 low, which R4 and the chain 2 shift
# must report, and clocks the 400th flip-flop of chain 7 through three delay cells, a hold failure on the
# scan path that only the slow-corner run shows.
# DAMAGE=capture clocks the sixteen output link beat registers through nine delay cells and delays their scan
# inputs as much, so that they still shift but miss hold from their data at capture, which the capture
# compare must report. Their data paths carry the hold buffers of the output link, 1.9 to 4.4 ns of hold
# margin in capture at the slow corner, so three delay cells (about 1.8 ns) are not enough.
read_db $::env(SIM_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Find a bus bit's port, named plainly in the final database and escaped before it
proc port_bit {bus bit} {
    set bterm [$::block findBTerm "$bus\[$bit\]"]
    if {$bterm eq "NULL"} {
        set bterm [$::block findBTerm "$bus\\\[$bit\\\]"]
    }
    return $bterm
}

# Step from a net to the scan input it feeds, through buffers and lockup latches
proc next_scan_input {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "SCD"} {
            return $inst
        }
        if {[regexp {^sg13g2_(buf|dlygate)} $master] || ([string match sg13g2_dl?rq* $master] && [[$iterm getMTerm] getName] eq "D")} {
            set found [next_scan_input [[$inst findITerm [expr {[string match sg13g2_dl?rq* $master] ? "Q" : "X"}]] getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

proc scan_flop {chain position} {
    foreach iterm [[[port_bit scan_in $chain] getNet] getITerms] {
        set p2c [[$iterm getInst] findITerm p2c]
        if {$p2c ne "NULL"} {
            set net [$p2c getNet]
        }
    }
    for {set index 0} {$index <= $position} {incr index} {
        set inst [next_scan_input $net]
        if {$inst eq ""} {
            error "chain $chain ends before position $position"
        }
        set net [[$inst findITerm Q] getNet]
    }
    return $inst
}

proc tie_low {inst pin} {
    set tie [odb::dbInst_create $::block [$::db findMaster sg13g2_tielo] "damage_tie_[$inst getId]"]
    set net [odb::dbNet_create $::block "damage_low_[$inst getId]"]
    [$tie findITerm L_LO] connect $net
    [$inst findITerm $pin] disconnect
    [$inst findITerm $pin] connect $net
    $tie setLocation [[$inst getBBox] xMin] [[$inst getBBox] yMin]
    $tie setPlacementStatus PLACED
    puts "damage: [$inst getName] $pin tied low"
}

# put a number of delay cells ahead of a pin
proc delay_pin {inst pin tag count} {
    set net [[$inst findITerm $pin] getNet]
    for {set step 1} {$step <= $count} {incr step} {
        set delay [odb::dbInst_create $::block [$::db findMaster sg13g2_dlygate4sd3_1] "damage_${tag}_delay_$step"]
        set output [odb::dbNet_create $::block "damage_${tag}_net_$step"]
        [$delay findITerm A] connect $net
        [$delay findITerm X] connect $output
        $delay setLocation [[$inst getBBox] xMin] [[$inst getBBox] yMin]
        $delay setPlacementStatus PLACED
        set net $output
    }
    [$inst findITerm $pin] disconnect
    [$inst findITerm $pin] connect $net
}

if {$::env(DAMAGE) eq "cut"} {
    tie_low [scan_flop 4 100] SCD
} elseif {$::env(DAMAGE) eq "capture"} {
    set beats 0
    foreach inst [$block getInsts] {
        if {![string match {u_core.u_olink.olink_data*} [$inst getName]]} continue
        delay_pin $inst CLK clock_$beats 9
        delay_pin $inst SCD scan_$beats 9
        incr beats
    }
    if {$beats != 16} {
        error "found $beats output link beat registers, expected 16"
    }
    puts "damage: $beats output link beat registers clocked through nine delay cells"
} else {
    tie_low [scan_flop 2 300] SCE

    # delay one clock pin by three delay cells
    set inst [scan_flop 7 400]
    delay_pin $inst CLK clock 3
    puts "damage: [$inst getName] clocked through three delay cells"
}
write_db $::env(DAMAGED_DB)
