# Engineering change order on the routed design
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/route_steps.tcl
source [file dirname [info script]]/clock_cells.tcl

# The first round applies every edit in eco/ to the routed design. Each later round repairs again what the
# round before breaks once its new nets are routed and extracted, balances the clock tree again where the
# reroute has moved the core skew past ECO_SKEW_LIMIT, and changes nothing where nothing is broken.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set eco_dir [file join [file dirname [info script]] .. eco]
if {$eco_round == 1} {
    set stage_in 5_2_route
    set stage_out 5_3_eco
    set edits [lsort [glob -nocomplain [file join $eco_dir *.tcl]]]
} else {
    set stage_in 5_[expr {$eco_round + 1}]_eco
    set stage_out 5_[expr {$eco_round + 2}]_eco
    set edits [list [file join $eco_dir repair.tcl]]
}
set skew_limit $::env(ECO_SKEW_LIMIT)
read_db $out_dir/$stage_in.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_DIR)/$::env(MODE).sdc
source $platform/setRC.tcl
set_thread_count $::env(ROUTE_THREADS)

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]

# Nets whose pins an edit changes lose their wires, so that the router connects them afresh
set ::touched_nets {}
set ::locked_cells {}
proc touch_net {net} {
    dict set ::touched_nets [$net getName] $net
}

# Open the routed design for edits
remove_fillers
global_route -start_incremental

# Time each corner on its own parasitics of the routed design, extracted in a session of its own: the extractor
# drops the router's patches, and after an extraction in this session the router refused 36 wires (DRT-1010)
foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/${stage_in}_$corner.spef
}

# Pins over their slew or capacitance limit, or within 2% of it, on this session's parasitics, pad pins and the
# macros' A_DOUT left out. Sign-off's own extraction read 301.3 fF against 300 fF at a hold delay cell whose net
# the flow's extraction put just under the limit (fresh build of 10966db), so the repair keeps this margin.
proc pins_near_limit {} {
    set pins {}
    tee -variable report -quiet {report_check_types -max_slew -max_capacitance -max_count 5000 -no_line_splits}
    foreach line [split $report \n] {
        set fields [regexp -inline -all {\S+} $line]
        if {[llength $fields] < 4} continue
        lassign $fields pin limit value
        if {![string is double -strict $limit] || ![string is double -strict $value] || $limit <= 0} continue
        if {[string match */pad $pin] || [string match */A_DOUT* $pin]} continue
        if {$value >= 0.98 * $limit} {
            dict set pins $pin 1
        }
    }
    return [dict keys $pins]
}

# Core-domain clock skew at the slow corner: the late arrivals at the registers of clk, less half a period at the
# falling-edge ones, and at the macros' clock pins, as the project's skew measurement takes them. Returns the
# skew and its two ends.
proc core_skew {} {
    set latencies {}
    dict for {sink latency} [sink_latencies] {
        lappend latencies [list $latency [[$sink getInst] getName]/[[$sink getMTerm] getName]]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] || [$inst findITerm A_CLK] eq "NULL"} continue
        set arrival [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
            lappend latencies [list $arrival [$inst getName]/A_CLK]
        }
    }
    set latencies [lsort -real -index 0 $latencies]
    lassign [lindex $latencies 0] early early_pin
    lassign [lindex $latencies end] late late_pin
    return [list [expr {$late - $early}] [format "%.3f ns at %s" $early $early_pin] [format "%.3f ns at %s" $late $late_pin]]
}

# Setup slack of the paths from a test-mode input in this session's mode, at either corner, or 1e9 where none is
# timed. The chain of delay cells behind such an input must keep it (eco/test_hold.tcl).
proc test_port_setup_slack {port} {
    set worst 1e9
    foreach corner {slow fast} {
        set path [find_timing_paths -from [get_ports $port] -path_delay max -corner $corner -group_path_count 1]
        if {[llength $path]} {
            set worst [expr {min($worst, [get_property [lindex $path 0] slack])}]
        }
    }
    return $worst
}

# Worst slack of the test-mode inputs, and its port: their hold in capture at either corner, from
# flow/test_hold.tcl on this round's input, and the setup of their paths in this session. Only those sessions
# time capture, and a later round's repair can speed up such an input: on the skew balance run's third round a
# buffer beside the scan_in[7] pad, for a pin within 2% of a limit, left its hold in capture 0.217 ns short at
# the slow corner on sign-off's extraction.
proc test_hold_slack {} {
    set worst ""
    set slack_file [open $::out_dir/test_hold.txt]
    foreach line [split [string trim [read $slack_file]] \n] {
        lassign $line port slow fast
        set slack [expr {min($slow, $fast, [test_port_setup_slack $port])}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_port $port
        }
    }
    close $slack_file
    if {$worst eq ""} {
        error "eco: no test-mode input in $::out_dir/test_hold.txt"
    }
    return [list $worst $worst_port]
}

# Leave a clean design as it is in a later round. Pad pins with their board loads and the macros' A_DOUT
# limit are left out, as sign-off's [[timing.macro_pin]] entries leave them out.
if {$eco_round >= 2} {
    set_false_path -to [get_clocks olink_*]
    set_false_path -from [get_clocks olink_*]
    # OpenROAD counts antenna diodes as fanout loads and sign-off does not, so a fanout miss counts only while
    # the net has more than the kit's eight loads without its diodes. On the sign-off run, round 3 ran for 58
    # such misses alone, took the diodes off and put them back, and the rerouted nets left one of learning lane
    # 2 at 2.516 ns of slew against 2.507 ns, with no later round to see it.
    set electrical 0
    set diode_fanout 0
    foreach check {-max_slew -max_capacitance -max_fanout} {
        tee -variable report -quiet [list report_check_types $check -violators -no_line_splits]
        foreach line [split $report \n] {
            if {![string match *VIOLATED* $line] || [string match */pad\ * $line] || [string match */A_DOUT* $line]} continue
            if {$check eq "-max_fanout"} {
                set pin [get_pins -quiet [lindex $line 0]]
                set iterm [expr {[llength $pin] == 1 ? [sta::sta_to_db_pin $pin] : "NULL"}]
                if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                    set net [$iterm getNet]
                    set loads 0
                    foreach iterm [$net getITerms] {
                        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
                            incr loads
                        }
                    }
                    if {$loads <= 8} {
                        incr diode_fanout
                        continue
                    }
                }
            }
            incr electrical
        }
    }
    puts "eco: round $eco_round leaves out $diode_fanout fanout misses that only the antenna diodes make"

    set near [llength [pins_near_limit]]
    set setup [sta::worst_slack -max -corner slow]
    set hold [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
    lassign [core_skew] skew earliest latest
    lassign [test_hold_slack] test_hold test_port
    puts [format "eco: round %d finds %d pins over a limit, %d over or within 2%% of a slew or capacitance limit,\
        setup WNS %.3f ns, hold WNS %.3f ns, core skew %.3f ns at the slow corner (%s to %s), test-mode input hold\
        or setup %.3f ns at %s" $eco_round $electrical $near $setup $hold $skew $earliest $latest $test_hold $test_port]
    if {$electrical == 0 && $near == 0 && $setup >= 0 && $hold >= 0 && $skew <= $skew_limit && $test_hold >= 0} {
        puts "eco: round $eco_round leaves the design as it is"
        # A copy keeps the old file's time, which would leave the round out of date for make
        file copy -force $out_dir/$stage_in.odb $out_dir/$stage_out.odb
        file mtime $out_dir/$stage_out.odb [clock seconds]
        exit
    }
    if {$skew > $skew_limit} {
        set edits [linsert $edits 0 [file join $eco_dir clock_balance.tcl]]
    }
    if {$test_hold < 0} {
        lappend edits [file join $eco_dir test_hold.tcl]
    }
    if {$eco_round == $::env(ECO_LAST_ROUND)} {
        puts "eco: round $eco_round is the last and changes the design: no round checks its routes"
    }
}

# Note every cell's master and every net's pins before the edits, so that only new and changed cells move and
# only changed nets lose their wires
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
set pins_before {}
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}

# Note the gate that each antenna diode protects, the nearest other load on its net. A buffer that the repair
# puts on a net leaves the net's diodes on the driver's side, where on the release 1.0 build they drew wires of
# nearly 4 mm out to gates that had moved behind the new buffer. The resizer also counts a diode as a load, and
# it split 59 nets that diodes carried past the kit's fanout limit into fanout buffers by count, one of them
# spanning 470 x 975 um at 3.46 ns of slew. Diodes are therefore taken off such nets during the edits, and
# every diode then goes to the net of its gate.
set diode_gates {}
set diodes_off 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set diodes {}
    set gates {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
            lappend diodes $iterm
        } else {
            lappend gates $iterm
        }
    }
    if {[llength $diodes] == 0 || [llength $gates] == 0} continue
    foreach diode $diodes {
        lassign [$diode getAvgXY] found x y
        set nearest ""
        foreach gate $gates {
            lassign [$gate getAvgXY] found gate_x gate_y
            set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $gate
                set best $distance
            }
        }
        dict set diode_gates [[$diode getInst] getName] \
            [list [[$nearest getInst] getName]/[[$nearest getMTerm] getName] [$net getName]]
    }
    if {[llength $diodes] + [llength $gates] > 8} {
        foreach diode $diodes {
            $diode disconnect
            incr diodes_off
        }
    }
}
puts "eco: [dict size $diode_gates] antenna diodes, $diodes_off of them off nets over eight loads"

# Apply the edits in name order. Each is a Tcl script on this session that edits the database.
foreach edit $edits {
    puts "eco: applying [file tail $edit]"
    source $edit
}

# Put every diode on the net of its gate, or back on its own net where an edit took the gate out
set moved 0
dict for {name entry} $diode_gates {
    lassign $entry gate_name net_name
    set diode [[$block findInst $name] findITerm A]
    set gate [$block findITerm $gate_name]
    if {$gate eq "NULL" || [$gate getNet] eq "NULL"} {
        set net [$block findNet $net_name]
        if {[$diode getNet] eq "NULL" && $net ne "NULL"} {
            $diode connect $net
        } elseif {[$diode getNet] eq "NULL"} {
            error "eco: antenna diode $name lost its gate $gate_name and its net $net_name"
        }
        continue
    }
    if {[$diode getNet] ne [$gate getNet]} {
        if {[$diode getNet] ne "NULL"} {
            $diode disconnect
        }
        $diode connect [$gate getNet]
        incr moved
    }
}
puts "eco: $moved antenna diodes put on the nets of their gates"

# Hold the unchanged cells in place, and reroute every net whose pins or cells changed
set new_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend ::locked_cells $inst
        }
        continue
    }
    incr new_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            touch_net $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        touch_net $net
    }
}
puts "eco: edits added or changed $new_cells cells"
puts "eco: [llength $edits] edits, [dict size $::touched_nets] nets touched"

# Legalize the new cells without padding, which would move routed cells off their wires, and route the touched
# nets again
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $::locked_cells {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
dict for {name net} $::touched_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $out_dir/eco${eco_round}_congestion.rpt
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# global_connect leaves out a dont_touch cell, such as the delay cells of eco/test_hold.tcl and
# eco/link_hold.tcl, so the mark is lifted while it runs
set marked [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
foreach inst $marked {
    $inst setDoNotTouch 0
}
global_connect
foreach inst $marked {
    $inst setDoNotTouch 1
}

# Route the touched nets, and protect the gates that the rerouted wires reach
route_and_protect eco$eco_round

# Repair the antennas that the rerouted long nets still break, in up to three more rounds. Two rounds left two
# nets over the limit on the routed chip at commit 74da2f8.
for {set round 1} {$round <= 3} {incr round} {
    if {[repair_routed_antennas $out_dir/eco${eco_round}_antennas.rpt] == 0} break
    route_detail $out_dir/eco${eco_round}_drc.rpt
    puts "antennas: [check_antennas -report_file $out_dir/eco${eco_round}_antennas.rpt] nets over the limit after extra round $round"
}
puts "router: [detailed_route_num_drvs] violations after the extra antenna rounds"
check_supplies

write_db $out_dir/$stage_out.odb
