# Clock cells of the RTL and the macro clock taps

# Flip-flops and latches (sg13g2_dlh*, sg13g2_dll*), not the delay cells (sg13g2_dlygate*). Until the closure
# run this matched the delay cells too, so that no padding cell above a delay cell counted as lying above a
# macro, and the clock balance on the global routes took padding out above u_coef0 and u_coef1: their clock
# pins came 0.2 ns earlier and set the core skew at 0.627 ns.
proc is_register {master} {
    return [regexp {^sg13g2_(s?df|dl[hl])} [$master getName]]
}

# Collect the cells that carry a clock: everything between the clock sources and the register clock pins,
# found forward from every clock source and back from each generated clock's source to its register
proc rtl_clock_cells {block} {
    set found {}
    set waiting {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set name [string map {\\ {}} [get_full_name $source]]
            set port [$block findBTerm $name]
            if {$port ne "NULL"} {
                lappend waiting [$port getNet]
                continue
            }
            set pin [$block findITerm $name]
            lappend waiting [$pin getNet]

            # Walk back through the buffers and muxes ahead of a generated clock
            set behind [list [$pin getInst]]
            while {[llength $behind]} {
                set behind [lassign $behind inst]
                if {[dict exists $found [$inst getName]] || [is_register [$inst getMaster]]} continue
                dict set found [$inst getName] $inst
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                    if {[[$iterm getMTerm] getName] eq "S"} continue
                    set driver [[$iterm getNet] getFirstOutput]
                    if {$driver ne "NULL"} {
                        lappend behind [$driver getInst]
                    }
                }
            }
        }
    }

    # Walk forward to the register clock pins, through pads, buffers, delay cells, inverters, muxes and gates
    set seen {}
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} continue
            set inst [$sink getInst]
            set master [$inst getMaster]
            set pin [[$sink getMTerm] getName]
            if {[$master isBlock] || [is_register $master]} continue
            if {[string match sg13g2_IOPad* [$master getName]]} {
                set core_side [$inst findITerm p2c]
                if {$pin eq "pad" && $core_side ne "NULL"} {
                    lappend waiting [$core_side getNet]
                }
                continue
            }
            if {![regexp {^sg13g2_(buf|dlygate|inv|mux2|s?lgcp)} [$master getName]]} continue
            if {[string match sg13g2_mux2* [$master getName]] && $pin eq "S"} continue
            dict set found [$inst getName] $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend waiting [$iterm getNet]
                }
            }
        }
    }
    return [dict values $found]
}

# Stop unless the shift stagger is whole: six group muxes, their select gate and the delay cells ahead of them
proc check_stagger {block expected} {
    set muxes [stagger_muxes $block]
    set delay_cells {}
    foreach mux $muxes {
        set net [[$mux findITerm A1] getNet]
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match sg13g2_dlygate* [[[$driver getInst] getMaster] getName]]} break
            dict set delay_cells [[$driver getInst] getName] [$driver getInst]
            set net [[[$driver getInst] findITerm A] getNet]
        }
    }
    set select [[[[lindex $muxes 0] findITerm S] getNet] getFirstOutput]
    set kept [concat $muxes [dict values $delay_cells] [list [$select getInst]]]
    puts "stagger: [llength $muxes] group muxes, [dict size $delay_cells] delay cells"
    if {[dict size $delay_cells] != $expected} {
        error "stagger: [dict size $delay_cells] delay cells ahead of the group muxes, expected $expected"
    }
    return $kept
}

# Gather the stagger's cells at the mean position of its muxes. The placer pulls the delay line toward the clk pad
# and each mux toward its group, and the tree then buffers each long tap net, which stretched a step at the slow
# corner from the 1.4 ns of the delay cells to 2.2 to 3 ns (run record First routed chip).
proc gather_stagger {cells muxes} {
    set x 0
    set y 0
    foreach mux $muxes {
        lassign [$mux getLocation] mux_x mux_y
        incr x $mux_x
        incr y $mux_y
    }
    set x [expr {$x / [llength $muxes]}]
    set y [expr {$y / [llength $muxes]}]
    foreach inst $cells {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    detailed_placement

    # Fix them there, since the tree builder moves the muxes toward their groups
    foreach inst $cells {
        $inst setPlacementStatus FIRM
    }
    puts [format "stagger: %d cells gathered at (%.1f, %.1f) um" [llength $cells] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Take the tree's buffers and dummy loads off the stagger's tap nets, so that each step is its delay cells alone
proc strip_stagger_taps {muxes} {
    set removed 0
    foreach mux [lrange $muxes 1 end] {
        set tap [[$mux findITerm A1] getNet]
        while {[string match sg13g2_buf* [[[[$tap getFirstOutput] getInst] getMaster] getName]]} {
            set tap [[[[$tap getFirstOutput] getInst] findITerm A] getNet]
        }
        set changed 1
        while {$changed} {
            set changed 0
            foreach iterm [$tap getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[string match clkload* [$inst getName]]} {
                    $iterm disconnect
                    odb::dbInst_destroy $inst
                } elseif {[string match clkbuf* [$inst getName]]} {
                    set output [[$inst findITerm X] getNet]
                    foreach load [$output getITerms] {
                        if {[$load getInst] eq $inst} continue
                        $load disconnect
                        $load connect $tap
                    }
                    odb::dbInst_destroy $inst
                    odb::dbNet_destroy $output
                } else {
                    continue
                }
                incr removed
                set changed 1
                break
            }
        }
        set loads [lmap iterm [$tap getITerms] {expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]}}]
        puts "stagger: tap [$tap getName] drives [join $loads {, }]"
    }
    puts "stagger: $removed tree cells taken off the tap nets"
}

# Buffer the clock pins whose edge comes in slow at the slow corner, at the far end of a long tree wire, with a
# buffer beside them. Pins of one net within 40 um of each other share a buffer. Sign-off holds clock pins to
# 150 ps at the typical corner, and on the first routed chip 91 pins missed it, up to 984 ps at a head lockup
# latch (run record First routed chip).
# Put a buffer beside every cluster of register clock pins whose slew at the slow corner, on placement
# parasitics, is over the limit, or which lie more than `reach` um from the cell that drives them. The tree
# builder left leaf buffers up to 490 um from their registers, and once routed those pins reached 313 ps at the
# typical corner where the placement estimate had kept them under the limit (the clean-checkout run's routed
# database, before the ECO).
proc buffer_slow_clock_pins {limit {reach 150}} {
    estimate_parasitics -placement
    set slow {}
    set far 0
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] found x y
        set slew [get_property $pin slew_max]
        set driver [[$iterm getNet] getFirstOutput]
        set distance 0
        if {$driver ne "NULL"} {
            lassign [$driver getAvgXY] found driver_x driver_y
            set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / 1000.0}]
        }
        set over_slew [expr {[string is double -strict $slew] && $slew > $limit}]
        if {!$over_slew && $distance <= $reach} continue
        incr far [expr {!$over_slew}]
        dict lappend slow [[$iterm getNet] getName] [list $x $y [get_full_name $pin]]
    }
    set buffers 0
    dict for {net pins} $slow {
        set pins [lsort -integer -index 0 $pins]
        while {[llength $pins]} {
            lassign [lindex $pins 0] first_x first_y
            set cluster {}
            set rest {}
            foreach entry $pins {
                lassign $entry x y
                if {abs($x - $first_x) + abs($y - $first_y) <= 40000} {
                    lappend cluster $entry
                } else {
                    lappend rest $entry
                }
            }
            set pins $rest
            set x [expr {[tcl::mathop::+ {*}[lmap entry $cluster {lindex $entry 0}]] / double([llength $cluster])}]
            set y [expr {[tcl::mathop::+ {*}[lmap entry $cluster {lindex $entry 1}]] / double([llength $cluster])}]
            insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $net] \
                -load_pins [get_pins [lmap entry $cluster {lindex $entry 2}]] \
                -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name clkslew -net_name clkslew_net
            incr buffers
        }
    }
    puts "clock slew: [dict size $slow] nets with clock pins over $limit ns or over $reach um from their driver\
        ($far pins by distance alone), $buffers buffers beside them"
}

# Mean clock arrival at the registers that drive a macro's inputs
proc driver_arrival {macro} {
    set inputs [get_pins -of_objects [get_cells [$macro getName]] -filter "direction == input && name !~ *CLK"]
    set sum 0.0
    set count 0
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {![get_property $start is_register_clock]} continue
        set arrival [get_property $start arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e20} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {$count == 0} {
        error "no register drives [$macro getName]"
    }
    return [expr {$sum / $count}]
}

proc pin_arrival {iterm} {
    return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
        arrival_max_rise]
}

# Nets of the tree below a net, each with its driver's output pin
proc tree_nets {net} {
    set nets {}
    set waiting [list $net]
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        lappend nets $net
        foreach sink [$net getITerms] {
            set inst [$sink getInst]
            if {![$sink isInputSignal] || ![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} continue
            if {[string match *_clock_tap [$inst getName]] || [string match *_clock_pin [$inst getName]]} continue
            if {[[$inst findITerm X] getNet] ne "NULL"} {
                lappend waiting [[$inst findITerm X] getNet]
            }
        }
    }
    return $nets
}

proc distance {point box} {
    lassign $point x y
    return [expr {(abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)) / 1000.0}]
}

# Predicted arrival at a macro's clock pins through a tap buffer fed from a tree net: the net's arrival, the
# tap buffer with its wire to the macro, which costs about 0.3 ps per um at the slow corner, and the correction
# measured for this macro in the previous round
proc tap_arrival {net point correction} {
    set driver [$net getFirstOutput]
    return [expr {[pin_arrival $driver] + 0.15 + 0.0003 * [distance $point [[$driver getInst] getBBox]] + $correction}]
}

# Choose the tree net that reaches the target best, looking first close to the macro so that the stub stays
# short, and further out only when nothing near comes within 50 ps
proc choose_tap {nets point target correction} {
    set best ""
    set best_error 1e9
    foreach radius {150 300 600 1200 1e9} {
        foreach net $nets {
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {$loads >= 8 || [distance $point [[[$net getFirstOutput] getInst] getBBox]] > $radius} continue
            set error [expr {abs([tap_arrival $net $point $correction] - $target)}]
            if {$error < $best_error} {
                set best $net
                set best_error $error
            }
        }
        if {$best_error < 0.05} break
    }
    return $best
}

# Clock each macro from a tap buffer beside a tree net of its group that reaches it about `lead` ns ahead of
# the mean arrival at the registers that drive it, and a second buffer beside its clock pins. Each later round
# corrects the choice by the error that the one before measured. The tap buffer drives the long wire to the
# macro; with no buffer at the far end the macros' clock pins reached 463 ps at the typical corner once routed
# (the clean-checkout run's routed database, before the ECO).
proc hang_macros {block macro_pins lead} {
    set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
    set taps {}
    set pin_buffers {}
    foreach entry $macro_pins {
        lassign $entry iterm net
        set macro [$iterm getInst]
        set name [$macro getName]
        if {![dict exists $taps $name]} {
            set buffer [odb::dbInst_create $block $buffer_master ${name}_clock_tap]
            set tap_net [odb::dbNet_create $block ${name}_clock]
            $tap_net setSigType CLOCK
            [$buffer findITerm X] connect $tap_net
            set pin_buffer [odb::dbInst_create $block $buffer_master ${name}_clock_pin]
            set pin_net [odb::dbNet_create $block ${name}_clock_pins]
            $pin_net setSigType CLOCK
            [$pin_buffer findITerm A] connect $tap_net
            [$pin_buffer findITerm X] connect $pin_net
            dict set pin_buffers $name $pin_buffer

            # Put both buffers just outside the macro's pin edge; the rounds below move the tap buffer
            set pin [$iterm getBBox]
            set box [$macro getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
                set y [expr {[$box yMin] - 12000 - [$buffer_master getHeight]}]
            } else {
                set y [expr {[$box yMax] + 12000}]
            }
            foreach cell [list $buffer $pin_buffer] {
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
            }
            dict set taps $name [list $macro $buffer $net [list $x $y] 0.0]
        }
        $iterm connect [[[dict get $pin_buffers $name] findITerm X] getNet]
    }
    global_connect
    detailed_placement

    # Aim 0.1 ns early, so that a short delay chain can make up what the chosen tap misses
    estimate_parasitics -placement
    set targets {}
    set aims {}
    dict for {name tap} $taps {
        dict set targets $name [expr {[driver_arrival [lindex $tap 0]] - $lead}]
        dict set aims $name [expr {[dict get $targets $name] - 0.1}]
    }

    set best {}
    foreach round {1 2 3 4} {
        dict for {name tap} $taps {
            lassign $tap macro buffer net origin correction
            connect_tap $buffer [choose_tap [tree_nets $net] $origin [dict get $aims $name] $correction]
        }
        place_taps $taps
        estimate_parasitics -placement
        dict for {name tap} $taps {
            lassign $tap macro buffer net origin correction
            set chosen [[$buffer findITerm A] getNet]
            set measured [macro_arrival $macro]
            set error [expr {abs($measured - [dict get $aims $name])}]
            if {![dict exists $best $name] || $error < [lindex [dict get $best $name] 1]} {
                dict set best $name [list $chosen $error]
            }
            set predicted [tap_arrival $chosen $origin 0.0]
            dict set taps $name [list $macro $buffer $net $origin [expr {$measured - $predicted}]]
        }
    }

    # Keep the best tap that any round found, and pad the taps that came out early
    dict for {name tap} $taps {
        connect_tap [lindex $tap 1] [lindex [dict get $best $name] 0]
    }
    place_taps $taps
    detailed_placement
    estimate_parasitics -placement
    dict for {name tap} $taps {
        set buffer [lindex $tap 1]
        pad_pins [list [$buffer findITerm A]] [expr {[dict get $targets $name] - [macro_arrival [lindex $tap 0]]}]
    }
    detailed_placement
    foreach tap [dict values $taps] {
        [lindex $tap 1] setDoNotTouch 1
    }
    foreach buffer [dict values $pin_buffers] {
        $buffer setDoNotTouch 1
    }
}

# Put each tap buffer beside the driver of the net that it taps, so that the tree net carries only a short
# stub and the tap buffer drives the long wire to its macro
proc place_taps {taps} {
    dict for {name tap} $taps {
        set buffer [lindex $tap 1]
        set driver [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
        set box [$driver getBBox]
        $buffer setLocation [$box xMax] [$box yMin]
    }
}

proc connect_tap {buffer net} {
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect $net
}

proc macro_arrival {macro} {
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getName] eq "A_CLK"} {
            return [pin_arrival $iterm]
        }
    }
    error "[$macro getName] has no A_CLK"
}

# Report each macro's clock lead over the registers that drive it
proc report_macro_lead {block macro_pins} {
    set done {}
    foreach entry $macro_pins {
        set macro [[lindex $entry 0] getInst]
        if {[dict exists $done [$macro getName]]} continue
        dict set done [$macro getName] 1
        set arrival [macro_arrival $macro]
        set registers [driver_arrival $macro]
        puts [format "macro clock %-44s arrival %6.3f ns, registers %6.3f ns, lead %6.3f ns" \
            [string map {\\ {}} [$macro getName]] $arrival $registers [expr {$registers - $arrival}]]
    }
}

# Clock input pin of a cell in the tree
proc clock_input {inst} {
    foreach name {A CLK A0} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

# Split every clock net that drives more than eight pins, since the kit's fanout limit binds clock nets too.
# Its loads are cut into groups of eight by position, each behind a buffer of its own.
proc split_clock_fanout {block} {
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend loads [list $x $y [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
        if {[llength $loads] <= 8} continue
        set loads [lsort -integer -index 0 $loads]
        set groups [expr {([llength $loads] + 7) / 8}]
        set size [expr {([llength $loads] + $groups - 1) / $groups}]
        for {set first 0} {$first < [llength $loads]} {incr first $size} {
            set members [lrange $loads $first [expr {$first + $size - 1}]]
            set x [expr {round([tcl::mathop::+ {*}[lmap load $members {lindex $load 0}]] / double([llength $members]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap load $members {lindex $load 1}]] / double([llength $members]))}]
            set pins {}
            foreach load $members {
                lappend pins [get_pins [lindex $load 2]]
            }
            insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] -load_pins $pins \
                -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name clkfan -net_name clkfan_net
        }
        incr split
    }
    puts "clock fanout: $split nets split to at most eight loads"
}

# Latency of every register clocked by clk, less half a period for the falling-edge ones. A low-enable latch opens on
# the falling transition at its pin.
proc sink_latencies {} {
    set half_period [expr {[get_property [get_clocks clk] period] / 2.0}]
    set latencies {}
    foreach {edge offset} [list rise 0.0 fall $half_period] {
        foreach pin [all_registers -${edge}_clock [get_clocks clk] -clock_pins] {
            if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] clk] < 0} continue
            if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
            set transition [expr {[string match sg13g2_dll* [get_property [get_cells -of_objects $pin] ref_name]] ? "fall" : "rise"}]
            set arrival [get_property $pin arrival_max_$transition]
            if {![string is double -strict $arrival] || abs($arrival) > 1e20} continue
            dict set latencies [sta::sta_to_db_pin $pin] [expr {$arrival - $offset}]
        }
    }
    return $latencies
}

# Pad the early branches of the clk tree with delay cells until every register sees the latest register's
# latency. A branch is a tree cell, or the registers of a tree net that lack the same delay. Each branch gets
# the delay that its latest sink lacks beyond what the cells above it already got. Delay cells are counted
# at the top of their range, so each round falls short and the next one pads the rest from the new timing.
proc balance_tree {block muxes rounds} {
    detailed_placement
    estimate_parasitics -placement
    set target [tcl::mathfunc::max {*}[dict values [sink_latencies]]]
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        set latencies [sink_latencies]

        # Once the first rounds have settled, lift the target to just below the latest sink, since a branch
        # that came out late cannot be made early again
        if {$round > 3} {
            set target [expr {max($target, [tcl::mathfunc::max {*}[dict values $latencies]] - 0.05)}]
        }
        puts [format "clock balance round %d: %d sinks, latency %.3f to %.3f ns, target %.3f ns" $round \
            [dict size $latencies] [tcl::mathfunc::min {*}[dict values $latencies]] \
            [tcl::mathfunc::max {*}[dict values $latencies]] $target]

        # Find the latest sink below each cell of the tree, each cell's parent, and the registers on each net
        set latest {}
        set parent {}
        set registers {}
        dict for {sink latency} $latencies {
            set net [$sink getNet]
            dict lappend registers $net $sink
            set child ""
            while {$net ne "NULL"} {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} break
                set inst [$driver getInst]
                if {[lsearch -exact $muxes $inst] >= 0 || [clock_input $inst] eq "NULL"} break
                if {$child ne ""} {
                    dict set parent $child $inst
                }
                if {![dict exists $latest $inst] || [dict get $latest $inst] < $latency} {
                    dict set latest $inst $latency
                }
                set child $inst
                set net [[clock_input $inst] getNet]
            }
        }

        # Pad from the top down, each cell first and then the registers on its output net
        set given {}
        set added 0
        set branches 0
        foreach inst [lsort -command [list compare_depth $parent] [dict keys $latest]] {
            set above [expr {[dict exists $parent $inst] ? [dict get $given [dict get $parent $inst]] : 0.0}]
            set delay [pad_pins [list [clock_input $inst]] [expr {$target - [dict get $latest $inst] - $above}]]
            dict set given $inst [expr {$above + [lindex $delay 0]}]
            incr added [lindex $delay 1]
            incr branches [expr {[lindex $delay 1] > 0}]
        }
        dict for {net sinks} $registers {
            set driver [[$net getFirstOutput] getInst]
            set above [expr {[dict exists $given $driver] ? [dict get $given $driver] : 0.0}]
            set by_need {}
            foreach sink $sinks {
                set need [expr {int(($target - [dict get $latencies $sink] - $above) / 0.05)}]
                if {$need > 0} {
                    dict lappend by_need $need $sink
                }
            }
            dict for {need pins} $by_need {
                set delay [pad_pins $pins [expr {$need * 0.05}]]
                incr added [lindex $delay 1]
                incr branches [expr {[lindex $delay 1] > 0}]
            }
        }
        puts "clock balance round $round: $added delay cells ahead of $branches branches"
        if {$added == 0} break

        # Legalize before the next round times the padding where it will stay
        detailed_placement
    }
}

# Delay cells for at most the given delay, largest first
proc delay_chain {steps delay} {
    set chain {}
    foreach {cell step} $steps {
        while {$delay >= $step} {
            lappend chain $cell
            set delay [expr {$delay - $step}]
        }
    }
    return $chain
}

# Put a chain of delay cells beside some clock pins of one net, for at most the given delay. Each cell is
# counted at the top of its delay range at the slow corner. These delay cells scale between the corners about
# as the tree's own buffers do. Returns the delay counted and the number of cells.
proc pad_pins {iterms delay} {
    set steps {sg13g2_dlygate4sd2_1 0.34 sg13g2_buf_1 0.13}
    set chain [delay_chain $steps $delay]

    # Registers get a buffer of their own after the chain, and so does a pin behind a delay cell, whose
    # slow edge would reach the clock pin
    set driver [expr {[llength $iterms] > 1 ? "sg13g2_buf_4" : "sg13g2_buf_2"}]
    set delays [dict replace $steps $driver 0.16]
    if {[llength $iterms] > 1 || [string match sg13g2_dlygate* [lindex $chain end]]} {
        set chain [delay_chain $steps [expr {$delay - 0.16}]]
        if {$delay >= 0.16} {
            lappend chain $driver
        }
    }
    if {[llength $chain] == 0} {
        return {0.0 0}
    }
    set counted 0.0
    foreach cell $chain {
        set counted [expr {$counted + [dict get $delays $cell]}]
    }

    set pins {}
    set x 0
    set y 0
    foreach iterm $iterms {
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        lassign [$iterm getAvgXY] found pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    set x [expr {$x / double([llength $pins])}]
    set y [expr {$y / double([llength $pins])}]
    set count [llength $chain]
    foreach cell $chain {
        insert_buffer -buffer_cell $cell -load_pins $pins -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name clkpad -net_name clkpad_net
    }
    return [list $counted $count]
}

proc compare_depth {parent first second} {
    return [expr {[depth_of $parent $first] - [depth_of $parent $second]}]
}

proc depth_of {parent inst} {
    set depth 0
    while {[dict exists $parent $inst]} {
        set inst [dict get $parent $inst]
        incr depth
    }
    return $depth
}

# Report the spread of clk latency over the registers, late arrivals at the slow corner and early ones at the
# fast corner
proc report_tree_latency {} {
    set late [dict values [sink_latencies]]
    puts [format "clock tree: %d clk sinks, latency %.3f to %.3f ns at the slow corner" [llength $late] \
        [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
}

# Fix every cell of the clock network in place, so that later legalizing leaves the balanced tree as it is
proc fix_clock_cells {} {
    set fixed {}
    foreach pin [all_registers -clock_pins] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[dict exists $fixed $inst] || [is_register $master] || [clock_input $inst] eq "NULL"} break
            if {[string match sg13g2_IOPad* [$master getName]]} break
            dict set fixed $inst 1
            $inst setPlacementStatus FIRM
            set net [[clock_input $inst] getNet]
        }
    }
    puts "clock cells fixed in place: [dict size $fixed]"
}

# Balance the clk tree again on global-route parasitics. The balance after the tree is timed on placement
# estimates, and on the release 1.0 build the routed registers spread 0.45 ns wider than those estimates,
# while the global routes read within 0.1 ns of the routed latency at most registers. Each register later
# than `high` loses padding cells above it, the lowest first, as long as no register or macro below the cell
# comes out earlier than `low`. Registers still earlier than `low` are then padded up to it. With a `reach`,
# they are padded up to `reach` ns below the latest register or macro that the removals leave, where that is
# above `low`: a register later than `high` with no padding above it sets the skew, and the early end is
# raised to it.
proc rebalance_on_routes {block muxes low high {reach ""}} {
    set latencies [sink_latencies]

    # Find the padding cells above each register, and the registers and macro clock pins below each one. A macro
    # clock pin counts with its own latency: taking out a cell above it moves the registers below the same cell
    # by as much, so the macro's lead on them stays, but the pin must not come out earlier than `low` either.
    # (Until the closure run the balance left every cell above a macro alone, and then took such cells out once a
    # fault in is_register hid the macros; the first kept the u_coef0 read registers 0.35 ns late on the global
    # routes, the second put the u_coef0 macro 0.2 ns early.)
    set path_cells {}
    set below {}
    dict for {sink latency} $latencies {
        set cells {}
        set net [$sink getNet]
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            if {[lsearch -exact $muxes $inst] >= 0 || [clock_input $inst] eq "NULL"} break
            if {[string match clkpad* [$inst getName]]} {
                lappend cells $inst
                dict lappend below $inst $sink
            }
            set net [[clock_input $inst] getNet]
        }
        dict set path_cells $sink $cells
    }
    set current $latencies
    set macro_count 0
    foreach inst [dict keys $below] {
        set queue [list [[$inst findITerm X] getNet]]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[[$load getMaster] isBlock]} {
                    if {![dict exists $current $iterm]} {
                        set pin [get_pins -quiet [$load getName]/[[$iterm getMTerm] getName]]
                        set arrival [expr {$pin eq "" ? "" : [get_property $pin arrival_max_rise]}]
                        if {![string is double -strict $arrival] || abs($arrival) > 1e20} continue
                        dict set current $iterm $arrival
                        incr macro_count
                    }
                    dict lappend below $inst $iterm
                } elseif {[clock_input $load] ne "NULL" && ![is_register [$load getMaster]]} {
                    foreach output [$load getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend queue [$output getNet]
                        }
                    }
                }
            }
        }
    }
    puts "clock rebalance: $macro_count macro clock pins below padding cells"

    # Take out padding cells above the late registers, latest register first
    set removed {}
    foreach entry [lsort -real -decreasing -index 1 [lmap {sink latency} $latencies {list $sink $latency}]] {
        lassign $entry sink
        foreach inst [dict get $path_cells $sink] {
            if {[dict get $current $sink] <= $high} break
            if {[dict exists $removed $inst]} continue
            if {![can_take_out $inst $removed]} continue
            set delay [expr {[get_property [get_pins [$inst getName]/X] arrival_max_rise] -
                [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
            set earliest [tcl::mathfunc::min {*}[lmap other [dict get $below $inst] {dict get $current $other}]]
            if {$earliest - $delay < $low} continue
            foreach other [dict get $below $inst] {
                dict set current $other [expr {[dict get $current $other] - $delay}]
            }
            dict set removed $inst $delay
        }
    }

    # Raise the early end to `reach` below the latest pin that the removals leave
    if {$reach ne ""} {
        set latest [tcl::mathfunc::max {*}[dict values $current]]
        puts [format "clock rebalance: latest pin %.3f ns once %d padding cells are out, early end %.3f ns" \
            $latest [dict size $removed] [expr {max($low, $latest - $reach)}]]
        set low [expr {max($low, $latest - $reach)}]
    }

    # Pad the registers that are still early, in steps of 50 ps. No register below a cell that is taken out
    # is early.
    set by_need {}
    dict for {sink latency} $current {
        if {![dict exists $latencies $sink]} continue
        set need [expr {int(ceil(($low - $latency) / 0.05))}]
        if {$need > 0} {
            dict lappend by_need [list [$sink getNet] $need] $sink
        }
    }

    # The smallest padding is one buffer, counted at 0.16 ns
    set added 0
    dict for {key pins} $by_need {
        incr added [pad_pins_in_database $block $pins [expr {max([lindex $key 1] * 0.05, 0.16)}]]
    }
    puts "clock rebalance: $added delay cells ahead of [dict size $by_need] register groups earlier than $low ns"

    # Pad the macros that are earlier than `low` too, ahead of the buffer that drives their clock pins. Their
    # lead on the registers comes from the tree stage; the global routes can move a macro's clock past the band
    # (u_ff[0] at 0.07 ns below it on a fresh build of b47ace6), and the core skew counts the macros' pins.
    set macros_padded 0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set iterm [$macro findITerm A_CLK]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        if {[dict exists $current $iterm]} {
            set latency [dict get $current $iterm]
        } else {
            set latency [get_property [get_pins [$macro getName]/A_CLK] arrival_max_rise]
            if {![string is double -strict $latency] || abs($latency) > 1e20} continue
        }
        set need [expr {int(ceil(($low - $latency) / 0.05))}]
        if {$need <= 0} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || [clock_input [$driver getInst]] eq "NULL"} continue
        # The buffer is the tree stage's, kept from the resizer: free it for the edit
        set buffer [$driver getInst]
        set kept [$buffer isDoNotTouch]
        $buffer setDoNotTouch 0
        incr added [pad_pins_in_database $block [list [clock_input $buffer]] [expr {max($need * 0.05, 0.16)}]]
        $buffer setDoNotTouch $kept
        incr macros_padded
    }
    puts "clock rebalance: $macros_padded macros earlier than $low ns padded"

    # Take the chosen padding cells out. A macro's tap buffer below one is kept from the resizer: free it for the
    # edit (the first build of the mended TAP stopped here with ODB-0370 on u_coef1's tap).
    foreach inst [dict keys $removed] {
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                set load [$iterm getInst]
                set kept [$load isDoNotTouch]
                $load setDoNotTouch 0
                $iterm disconnect
                $iterm connect $input
                $load setDoNotTouch $kept
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    puts "clock rebalance: [dict size $removed] padding cells taken out above registers later than $high ns"
}

# The cell that drives a padding cell's loads once it and the cells already chosen are taken out
proc driver_after {inst removed} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    while {$driver ne "NULL" && [dict exists $removed [$driver getInst]]} {
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    return $driver
}

# The input pins on a net once the given cells are taken out, each of them replaced by the pins it drives.
# Antenna diodes are no loads.
proc loads_after {net removed} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[string match sg13g2_antennanp* [[$load getMaster] getName]]} continue
        if {[dict exists $removed $load]} {
            lappend loads {*}[loads_after [[$load findITerm X] getNet] $removed]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# A padding cell may be taken out only if what then drives its loads is fit to, as pad_pins builds its chains:
# a delay cell drives only buffers and delay cells, and an sg13g2_buf_1 at most one other pin besides, since
# their slow edge breaks the clock-pin slew limit (on the closure run a delay cell came to drive seven MBIST
# collar clock pins at 171 ps, typ), and no driver gets more than the kit's eight loads.
proc can_take_out {inst removed} {
    set driver [driver_after $inst $removed]
    if {$driver eq "NULL"} {
        return 0
    }
    dict set removed $inst 0
    set loads [loads_after [$driver getNet] $removed]
    if {[llength $loads] > 8} {
        return 0
    }
    set pins 0
    foreach iterm $loads {
        if {![regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
            incr pins
        }
    }
    set master [[[$driver getInst] getMaster] getName]
    if {($pins > 0 && [string match sg13g2_dlygate* $master]) || ($pins > 1 && $master eq "sg13g2_buf_1")} {
        return 0
    }
    return 1
}

# Pad some clock pins of one net like pad_pins, with the cells made in the database itself. insert_buffer stops
# on global-route parasitics (EST-0104). Returns the number of cells.
proc pad_pins_in_database {block iterms delay} {
    set steps {sg13g2_dlygate4sd2_1 0.34 sg13g2_buf_1 0.13}
    set driver [expr {[llength $iterms] > 1 ? "sg13g2_buf_4" : "sg13g2_buf_2"}]
    set chain [delay_chain $steps [expr {$delay - 0.16}]]
    lappend chain $driver

    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    set x [expr {round($x / double([llength $iterms]))}]
    set y [expr {round($y / double([llength $iterms]))}]

    set db [ord::get_db]
    set net [[lindex $iterms 0] getNet]
    foreach cell $chain {
        set index [incr ::clock_padding_count]
        while {[$block findInst clkpad_route_$index] ne "NULL"} {
            set index [incr ::clock_padding_count]
        }
        set inst [odb::dbInst_create $block [$db findMaster $cell] clkpad_route_$index]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set output [odb::dbNet_create $block clkpad_route_net_$index]
        $output setSigType CLOCK
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $output
        set net $output
    }
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    return [llength $chain]
}
