# Delay cells behind the test-mode inputs
# In capture the input link's pads and scan_en reach their registers on clk at 0 ns input delay, against a
# tree of about 4 ns at the slow corner and 2 ns at the fast one, and missed hold by up to 3.9 ns and 1.0 ns
# on the first routed chip (run record First routed chip). A chain of delay cells right behind each such pad,
# ahead of any fanout, pays that once per port. The hold slacks come from flow/test_hold.tcl on this round's
# input, and the setup slack of each port from this session (test_port_setup_slack in flow/eco.tcl).
#
# scan_in[7] has both bounds. Its chain head is a register of the input link's clock, so in the functional modes
# the one-period bound of that crossing, less the port's input delay, caps its delay, while in capture the head
# takes clk through the link clock's mux about 4.8 ns late at the slow corner. On the skew balance run the pad
# reached the head with 4.61 ns of setup slack and 3.67 ns of hold to find: a window of 0.94 ns, which each
# dlygate4sd3 narrows by 0.09 ns (its fall, timed late for setup, is slower than its rise, timed early for hold).
# Counted from hold alone, seven cells at 0.50 ns missed setup by 0.729 ns; the later rounds' setup repair
# then sized two of them up to buffers, and a buffer beside the pad for a pin near its limit took hold in
# capture to -0.217 ns. So the chain is sized here for both bounds, in dlygate4sd3 for the bulk and dlygate4sd1
# for the last steps, and every cell of it is marked dont_touch, so that no later repair resizes or removes it.
# A later round that finds a chained port short on either side adds dlygate4sd1 cells at the chain's end, or
# swaps dlygate4sd3 cells of the chain for dlygate4sd1.
#
# Figures for each cell, from the skew balance run's routed chain and the kit's slow and fast views at light
# load, with the derates of the constraints: dlygate4sd3 0.55 ns early (rise) and 0.64 ns late (fall) at the
# slow corner, 0.235 ns early at the fast one; dlygate4sd1 0.21, 0.27 and 0.10 ns.
set delays {sg13g2_dlygate4sd3_1 {0.55 0.64 0.235} sg13g2_dlygate4sd1_1 {0.21 0.27 0.10}}
# Slack that each side keeps where the window allows
set margin 0.15

# Where the pad sits far from the loads, its weak core-side output drove the whole wire (0.38 pF, 1.04 ns of
# slew at the slow corner for scan_in[7]), which slowed the first delay cell by 0.45 ns early and 0.86 ns late.
# A buf_8 beside such a pad drives the wire instead.
set far_pad 100.0

set delayed 0
set cells 0

# Every cell of a port's chain, from the pad on: follow the core-side net while its only load (antenna diodes
# left out) is a cell of this chain
proc test_chain {block port name} {
    set pad ""
    foreach iterm [[[$block findBTerm [string map {[ \\[ ] \\]} $port]] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad"} {
            set pad [$iterm getInst]
        }
    }
    if {$pad eq ""} {
        error "eco: no pad on $port"
    }
    set net [[$pad findITerm p2c] getNet]
    set chain {}
    while 1 {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] && \
            [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp" ? $iterm : [continue]}}]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![regexp "^eco_test_(hold|pad)_${name}\[0-9\]+\$" [$inst getName]]} break
        lappend chain $inst
        set net [[$inst findITerm X] getNet]
    }
    return [list $pad $chain $net]
}

set slack_file [open $out_dir/test_hold.txt]
foreach line [split [string trim [read $slack_file]] \n] {
    lassign $line port hold_slow hold_fast
    set setup [test_port_setup_slack $port]
    set name [string map {[ _ ] _} $port]
    lassign [test_chain $block $port $name] pad chain end_net
    set sd3 [lmap inst $chain {expr {[[$inst getMaster] getName] eq "sg13g2_dlygate4sd3_1" ? $inst : [continue]}}]
    if {$hold_slow >= 0 && $hold_fast >= 0 && $setup >= 0} continue

    # Choose the change with the fewest cells that leaves every side its margin, or else the one that leaves
    # the smallest side the most: added dlygate4sd3 and dlygate4sd1 cells, and chain cells swapped from
    # dlygate4sd3 to dlygate4sd1
    lassign [dict get $delays sg13g2_dlygate4sd3_1] early3 late3 fast3
    lassign [dict get $delays sg13g2_dlygate4sd1_1] early1 late1 fast1
    set best ""
    set choices {}
    foreach add3 {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16} {
        foreach add1 {0 1 2 3} {
            foreach swap [lrange {0 1 2 3 4 5 6} 0 [llength $sd3]] {
                lappend choices $add3 $add1 $swap
            }
        }
    }
    foreach {add3 add1 swap} $choices {
        set early [expr {$add3 * $early3 + $add1 * $early1 - $swap * ($early3 - $early1)}]
        set late [expr {$add3 * $late3 + $add1 * $late1 - $swap * ($late3 - $late1)}]
        set fast [expr {$add3 * $fast3 + $add1 * $fast1 - $swap * ($fast3 - $fast1)}]
        set sides [list [expr {$hold_slow + $early}] [expr {$hold_fast + $fast}] [expr {$setup - $late}]]
        set worst [tcl::mathfunc::min {*}$sides]
        set changed [expr {$add3 + $add1 + $swap}]
        set meets [expr {$worst >= $margin}]
        if {$best eq "" || ($meets && ![dict get $best meets]) || \
            ($meets && [dict get $best meets] && $changed < [dict get $best changed]) || \
            (!$meets && ![dict get $best meets] && $worst > [dict get $best worst])} {
            set best [dict create meets $meets changed $changed worst $worst add3 $add3 add1 $add1 swap $swap \
                sides $sides]
        }
    }
    dict with best {}
    puts [format "eco: %s has hold %.3f ns slow, %.3f ns fast and setup %.3f ns; %d dlygate4sd3 and %d dlygate4sd1\
        added, %d swapped, for %.3f, %.3f and %.3f ns" $port $hold_slow $hold_fast $setup $add3 $add1 $swap {*}$sides]
    if {!$meets} {
        puts "eco: WARNING: the delay window of $port leaves less than $margin ns on one side"
    }

    # The chain's cells are released for the edit and marked again below
    foreach inst $chain {
        $inst setDoNotTouch 0
    }

    # A buffer beside a far pad, ahead of a new chain
    set load [lindex [lmap iterm [$end_net getITerms] {expr {[$iterm isInputSignal] && \
        [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp" ? $iterm : [continue]}}] 0]
    lassign [$load getAvgXY] found x y
    lassign [[$pad findITerm p2c] getAvgXY] found pad_x pad_y
    if {[llength $chain] == 0 && $add3 + $add1 > 0 && (abs($x - $pad_x) + abs($y - $pad_y)) / 1000.0 > $far_pad} {
        insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$end_net getName]] \
            -location [list [expr {$pad_x / 1000.0}] [expr {$pad_y / 1000.0}]] -buffer_name eco_test_pad_${name} \
            -net_name eco_test_pad_${name}_net
        lassign [test_chain $block $port $name] pad chain end_net
        incr cells
    }

    # New cells at the chain's end, beside the loads, dlygate4sd1 last
    foreach {count master} [list $add3 sg13g2_dlygate4sd3_1 $add1 sg13g2_dlygate4sd1_1] {
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $master -net [get_nets [$end_net getName]] \
                -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name eco_test_hold_${name} \
                -net_name eco_test_hold_${name}_net
            lassign [test_chain $block $port $name] pad chain end_net
            incr cells
        }
    }
    # Swaps from the chain's end
    set swapped 0
    foreach inst [lreverse $sd3] {
        if {$swapped == $swap} break
        $inst swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
        incr swapped
        incr cells
    }
    foreach inst $chain {
        $inst setDoNotTouch 1
    }
    incr delayed
}
close $slack_file

puts "eco: $cells delay cells added or swapped behind $delayed test-mode inputs"
