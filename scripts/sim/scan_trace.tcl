# Scan chains, stagger and cell delays of a placed or routed database
set platform $::env(PLATFORM_DIR)
set chain_count 8
set group_count 6

source [file dirname [info script]]/netlist.tcl

# Read the slow corner for the delays
set libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[$cell getType] eq "BLOCK"} {
            lappend libs $platform/lib/[$cell getName]_slow_1p08V_125C.lib
        }
    }
}
foreach lib $libs {
    read_liberty $lib
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc is_flop {inst} {
    return [regexp {^sg13g2_s?df} [master_of $inst]]
}

proc is_latch {inst} {
    return [regexp {^sg13g2_dl[hl]} [master_of $inst]]
}

proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [master_of $inst]]
}

proc is_inverter {inst} {
    return [regexp {^sg13g2_inv_} [master_of $inst]]
}

proc is_clock_gate {inst} {
    return [regexp {^sg13g2_s?lgcp} [master_of $inst]]
}

proc is_mux {inst} {
    return [regexp {^sg13g2_mux2_} [master_of $inst]]
}

proc is_boundary {inst} {
    set type [[$inst getMaster] getType]
    return [expr {[string match PAD* $type] || $type eq "BLOCK"}]
}

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

proc driver_of {net} {
    if {$net eq "NULL"} {
        return NULL
    }
    set iterm [$net getFirstOutput]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getInst]
}

# Find the pad of a chip port and the net on its core side
# The final database names bus bits plainly (scan_in[0]), earlier ones escaped (scan_in\[0\])
proc pad_of {port} {
    set bterm [$::block findBTerm [string map {\\ {}} $port]]
    if {$bterm eq "NULL"} {
        set bterm [$::block findBTerm $port]
    }
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no port $port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
            return [$iterm getInst]
        }
    }
    error "no pad on port $port"
}

proc core_net_of {port} {
    set pad [pad_of $port]
    foreach pin {p2c c2p} {
        set net [net_of $pad $pin]
        if {$net ne "NULL"} {
            return $net
        }
    }
    error "pad of $port has no core net"
}

set clock_net [core_net_of clk]
set scan_enable_net [core_net_of scan_en]

# Follow a net back through buffers and delay cells, counting the delay cells
proc behind_buffers {net} {
    set delay_cells 0
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![is_buffer $driver]} {
            return [list $net $delay_cells]
        }
        if {[string match *dlygate* [master_of $driver]]} {
            incr delay_cells
        }
        set net [net_of $driver A]
    }
}

# Find the stagger muxes, the muxes whose two inputs both come from the clk pad, in the order of the delay
# cells ahead of their shifted input
set found {}
foreach inst [$block getInsts] {
    if {![is_mux $inst]} continue
    lassign [behind_buffers [net_of $inst A0]] source0
    lassign [behind_buffers [net_of $inst A1]] source1 delay_cells
    if {$source0 eq $clock_net && $source1 eq $clock_net} {
        lappend found [list $delay_cells [$inst getName] $inst]
    }
}
if {[llength $found] != $group_count} {
    error "found [llength $found] stagger muxes on clk, expected $group_count"
}
set stagger_muxes {}
set group_of_mux {}
foreach entry [lsort -integer -index 0 [lsort -index 1 $found]] {
    dict set group_of_mux [lindex $entry 2] [llength $stagger_muxes]
    lappend stagger_muxes [lindex $entry 2]
    lappend delay_cells_of_group [lindex $entry 0]
}
puts "stagger: delay cells ahead of the six group muxes: $delay_cells_of_group"

# Find the shift group and the clock polarity of a register by walking back from its clock pin. Other
# clock muxes select their test clock on A1 in test mode.
set clock_source {}
proc clock_source_of {net} {
    if {[dict exists $::clock_source $net]} {
        return [dict get $::clock_source $net]
    }
    set driver [driver_of $net]
    set result {-1 0}
    if {$driver ne "NULL"} {
        if {[dict exists $::group_of_mux $driver]} {
            set result [list [dict get $::group_of_mux $driver] 0]
        } elseif {[is_buffer $driver]} {
            set result [clock_source_of [net_of $driver A]]
        } elseif {[is_inverter $driver]} {
            lassign [clock_source_of [net_of $driver A]] group inverted
            set result [list $group [expr {!$inverted}]]
        } elseif {[is_clock_gate $driver]} {
            set result [clock_source_of [net_of $driver CLK]]
        } elseif {[is_mux $driver]} {
            set result [clock_source_of [net_of $driver A1]]
        }
    }
    dict set ::clock_source $net $result
    return $result
}

proc clock_pin_of {inst} {
    if {[is_latch $inst]} {
        foreach pin {GATE GATE_N} {
            if {[$inst findITerm $pin] ne "NULL"} {
                return $pin
            }
        }
    }
    return CLK
}

# Collect the scan inputs that a net reaches through buffers and inverters, with the inversion on the way
set scan_out_pads {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    dict set scan_out_pads [pad_of "scan_out\\\[$chain\\\]"] $chain
}

proc scan_successors {net} {
    set found {}
    set waiting [list [list $net 0 {}]]
    set visited {}
    while {[llength $waiting]} {
        set waiting [lassign $waiting entry]
        lassign $entry net inverted cells
        if {$net eq "NULL" || [dict exists $visited $net]} continue
        dict set visited $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_flop $inst] && $pin eq "SCD"} {
                lappend found [list $inst $inverted $cells]
            } elseif {[is_latch $inst] && $pin eq "D"} {
                lappend found [list $inst $inverted $cells]
            } elseif {[dict exists $::scan_out_pads $inst]} {
                lappend found [list $inst $inverted $cells]
            } elseif {[is_buffer $inst]} {
                lappend waiting [list [net_of $inst X] $inverted [linsert $cells end $inst]]
            } elseif {[is_inverter $inst]} {
                lappend waiting [list [net_of $inst Y] [expr {!$inverted}] [linsert $cells end $inst]]
            }
        }
    }
    return $found
}

# Trace each chain from its scan_in pad through the scan inputs to its scan_out pad, keeping the buffers and
# inverters on the way
set scan_path_cells {}
set chain_lengths {}
set chain_inversions {}
set chain_failures 0
set scan_flops 0
set members_file [open $sim_dir/chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [core_net_of "scan_in\\\[$chain\\\]"]
    set inverted 0
    set rising 0
    set falling 0
    set latches 0
    set groups {}
    set last ""
    set head ""
    set visited {}
    set problem ""
    while {1} {
        set next [scan_successors $net]
        if {[llength $next] != 1} {
            set where [expr {$last eq "" ? "scan_in\[$chain\]" : [$last getName]}]
            set problem "[llength $next] scan successors after $where"
            break
        }
        lassign [lindex $next 0] inst step_inversion path_cells
        set inverted [expr {$inverted ^ $step_inversion}]
        foreach cell $path_cells {
            dict set scan_path_cells $cell 1
        }
        if {[dict exists $scan_out_pads $inst]} {
            if {[dict get $scan_out_pads $inst] != $chain} {
                set problem "ends on scan_out\[[dict get $scan_out_pads $inst]\]"
            }
            break
        }
        if {[dict exists $visited $inst]} {
            set problem "loops back to [$inst getName]"
            break
        }
        dict set visited $inst 1
        lassign [clock_source_of [net_of $inst [clock_pin_of $inst]]] group clock_inverted
        if {[is_latch $inst]} {
            incr latches
            set kind latch
        } elseif {$clock_inverted} {
            incr falling
            set kind falling
        } else {
            incr rising
            dict set groups $group 1
            set kind rising
        }
        puts $members_file "$chain $kind $group [expr {$inverted}] [string map {\\ {}} [$inst getName]]"
        if {$kind ne "latch"} {
            lappend scan_flop_list [list $inst $chain $kind]
        }
        if {$last eq ""} {
            set entry $inst
            set entry_kind $kind
        }
        if {$head eq "" && $kind ne "latch"} {
            set head $inst
            set head_group $group
            set head_kind $kind
        }
        set last $inst
        set net [net_of $inst Q]
    }
    if {$problem ne ""} {
        puts "FAIL chain $chain: not found, $problem"
        incr chain_failures
        lappend chain_lengths 0
        lappend chain_inversions 0
        continue
    }
    puts [format "PASS chain %d: %d rising-edge and %d falling-edge flip-flops, %d lockup latches, groups %s%s" \
        $chain $rising $falling $latches [lsort -integer [dict keys $groups]] [expr {$inverted ? ", inverting" : ""}]]

    # Name the element that takes scan_in, the head flip-flop's group and the tail
    set reset_driver [driver_of [net_of $last RESET_B]]
    set tail_reset [expr {$reset_driver ne "NULL" && ![string match sg13g2_tie* [master_of $reset_driver]]}]
    set tail_group [lindex [clock_source_of [net_of $last [clock_pin_of $last]]] 0]
    puts [format "chain %d: head in group %d%s, tail in group %d %s, %s" $chain $head_group \
        [expr {$entry_kind eq "latch" ? " behind a lockup latch in group [lindex [clock_source_of [net_of $entry GATE_N]] 0]" :
               $head_kind eq "falling" ? " on the falling edge" : ""}] \
        $tail_group [expr {$tail_reset ? "with a reset" : "without a reset"}] [string map {\\ {}} [$last getName]]]
    lappend chain_lengths $rising
    lappend chain_inversions $inverted
    lappend chain_entries [expr {$entry_kind eq "falling" ? "" : $entry}]
    lappend chain_heads [expr {$head_kind eq "falling" ? "" : $head}]
    lappend chain_head_groups $head_group
    incr scan_flops [expr {$rising + $falling}]
}
close $members_file
if {$chain_failures} {
    error "$chain_failures chains not found"
}

# Sort the sources of a net's logic cone into registers that a capture edge can change and sources that hold
# still through capture: macro read words, tie cells, chip inputs and the registers outside the chains (the TAP)
set cone_sources {}
proc cone_sources_of {net} {
    if {$net eq "NULL"} {
        return {}
    }
    if {[dict exists $::cone_sources $net]} {
        return [dict get $::cone_sources $net]
    }
    dict set ::cone_sources $net {}
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        set result {}
    } elseif {[is_latch $driver]} {
        set result latch
    } elseif {[regexp {^sg13g2_sdf} [master_of $driver]]} {
        set result [expr {[lindex [clock_source_of [net_of $driver CLK]] 1] ? "falling" : "rising"}]
    } elseif {[is_flop $driver]} {
        set result unscanned
    } elseif {[string match sg13g2_tie* [master_of $driver]]} {
        set result tie
    } elseif {[[$driver getMaster] getType] eq "BLOCK"} {
        set result macro
    } elseif {[is_boundary $driver]} {
        set result input
    } else {
        set result {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                lappend result {*}[cone_sources_of [$iterm getNet]]
            }
        }
        set result [lsort -unique $result]
    }
    dict set ::cone_sources $net $result
    return $result
}

# A register's D can change at its own capture edge only through registers of the same edge or a latch
set still_reasons {
    macro "a macro read word, which the black box holds constant (a tester masks these registers)"
    tie "tie cells"
    input "chip inputs, which stay still through capture"
    unscanned "TAP registers, held in reset in test mode"
    rising "rising-edge registers, which change half a cycle before its falling edge"
    falling "falling-edge registers, which change half a cycle after its rising edge"
}
set still_flops 0
foreach entry $scan_flop_list {
    lassign $entry inst chain kind
    set data_net [lindex [behind_buffers [net_of $inst D]] 0]
    set sources [cone_sources_of $data_net]
    if {[driver_of $data_net] eq $inst} {
        lappend still_texts "D is the register's own output, so it holds through capture"
        incr still_flops
    } elseif {$kind in $sources || "latch" in $sources} {
        lappend still_texts ""
    } elseif {$sources eq ""} {
        lappend still_texts "D has no driver"
        incr still_flops
    } else {
        lappend still_texts "D is driven only by [join [lmap source $sources {dict get $still_reasons $source}] { and }]"
        incr still_flops
    }
}
puts "capture: $still_flops scan flip-flops take no register of their own clock edge in their data cone, so no capture edge can change their D"

# Find the clock and scan enable networks from their pads, through every combinational cell
set network_nets {}
set waiting [list $clock_net $scan_enable_net]
while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    if {$net eq "NULL" || [dict exists $network_nets $net]} continue
    dict set network_nets $net 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_flop $inst] || [is_latch $inst] || [is_boundary $inst]} continue
        if {[is_clock_gate $inst] && [[$iterm getMTerm] getName] ne "CLK"} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                lappend waiting [$output getNet]
            }
        }
    }
}

# Nets of the networks with more sinks than a tree leaf have no clock tree yet. Their drivers are timed
# unloaded, as for an ideal clock, so the sinks are cut off in this session after the netlist is written.
set detached 0
dict for {net unused} $network_nets {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    if {[llength $sinks] > 32} {
        foreach iterm $sinks {
            $iterm disconnect
        }
        incr detached
    }
}
puts "timing: $detached unbuffered networks timed as ideal"

# Read the routed parasitics, or estimate them from placement where the script was given none
set spef [expr {[info exists ::env(SIM_SPEF)] ? $::env(SIM_SPEF) : ""}]
if {$spef ne ""} {
    read_spef $spef
    puts "timing: routed parasitics from $spef"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "timing: no routed parasitics given, wire parasitics estimated from placement"
}
set_input_transition 0.2 [all_inputs]

# Count the drivers left without parasitics. The chip's input ports, the pads' chip-side pins and the clock
# tree's load cells have none in a matching SPEF, about 1% of the drivers, while a SPEF of another netlist
# leaves most of them bare.
sta::redirect_string_begin
report_parasitic_annotation
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    error "no parasitic annotation report: $text"
}
set drivers 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getFirstOutput] ne "NULL"} {
        incr drivers
    }
}
puts "timing: $unannotated of $drivers drivers without parasitics"
if {$unannotated > $drivers / 10} {
    error "$unannotated of $drivers drivers have no parasitics, so $spef does not belong to this database"
}

# Late slow-corner delay of a timing arc in ns
proc late_delay {edge arc} {
    return [expr {[lindex [$edge arc_delays $arc] end] * 1.0e9}]
}

# Wire delay into an input pin, for a rising and a falling signal
proc wire_delays {pin} {
    set delays {rise 0.0 fall 0.0}
    foreach edge [get_timing_edges -to $pin] {
        foreach arc [$edge timing_arcs] {
            if {[$arc role] ne "wire"} continue
            set edge_name [$arc from_edge_name]
            dict set delays $edge_name [expr {max([dict get $delays $edge_name], [late_delay $edge $arc])}]
        }
    }
    return $delays
}

# Give every arc of every cell its late delay at the slow corner, with the wire delay into the arc's input
# added. Flip-flops and latches get one clock-to-output delay for each edge of Q and the wire delay into each
# input, since their models sample the pins. Pad outputs to the chip pins stay at zero delay, because the
# testbench strobes them late in the cycle.
set cell_arcs {}
set arc_delay {}
set flop_delay {}
set widest_input_wire 0.0
set timed_arcs 0
set untimed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" || [string match sg13g2_tie* [master_of $inst]]} continue
    set name [string map {\\ ""} [$inst getName]]
    set sequential [expr {[is_flop $inst] || [is_latch $inst]}]
    set cell [get_cells -quiet $name]
    set edges [expr {$cell eq "" ? {} : [concat {*}[get_timing_edges -of_objects $cell]]}]
    set wires {}
    set delays {}
    foreach edge $edges {
        set to [get_property [$edge to_pin] lib_pin_name]
        if {$to eq "pad"} continue
        set from_pin [$edge from_pin]
        set from [get_property $from_pin lib_pin_name]
        foreach arc [$edge timing_arcs] {
            if {[$arc role] ni {combinational "Reg Clk to Q" "Latch D to Q" "Latch En to Q"}} continue
            set to_edge [$arc to_edge_name]
            set delay [late_delay $edge $arc]
            if {$sequential} {
                set key [list Q $to_edge]
            } else {
                if {![dict exists $wires $from]} {
                    dict set wires $from [wire_delays $from_pin]
                }
                set delay [expr {$delay + [dict get $wires $from [$arc from_edge_name]]}]
                set key [list $from $to $to_edge]
            }
            if {![dict exists $delays $key] || $delay > [dict get $delays $key]} {
                dict set delays $key $delay
            }
        }
    }
    if {[dict size $delays] == 0} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "pad"} {
                lappend untimed $name
                break
            }
        }
        continue
    }
    incr timed_arcs [dict size $delays]
    if {!$sequential} {
        set master [master_of $inst]
        dict for {key delay} $delays {
            lassign $key from to to_edge
            dict set cell_arcs $master [list $from $to] 1
            dict set arc_delay $inst [list $from $to] $to_edge $delay
        }
        continue
    }
    if {![dict exists $delays {Q rise}] || ![dict exists $delays {Q fall}]} {
        error "no clock-to-output delay for $name"
    }
    set values [list RISE [dict get $delays {Q rise}] FALL [dict get $delays {Q fall}]]
    foreach pin {CLK D SCD SCE GATE GATE_N} {
        set pin_handle [get_pins -quiet $name/$pin]
        if {$pin_handle eq ""} continue
        set delay [tcl::mathfunc::max {*}[dict values [wire_delays $pin_handle]]]
        lappend values ${pin}_WIRE $delay
        set widest_input_wire [expr {max($widest_input_wire, $delay)}]
    }
    dict set flop_delay $inst $values
}
puts "timing: $timed_arcs arc delays on [dict size $arc_delay] cells and [dict size $flop_delay] flip-flops and latches"
if {[llength $untimed]} {
    error "no timing arc found for [llength $untimed] cells that drive a net, for example [lrange $untimed 0 2]"
}
puts [format "timing: wire delays into flip-flop and latch inputs up to %.3f ns" $widest_input_wire]

# Report the shortest clock-to-output
set shortest ""
dict for {inst values} $flop_delay {
    set delay [expr {min([dict get $values RISE], [dict get $values FALL])}]
    if {$shortest eq "" || $delay < $shortest} {
        set shortest $delay
    }
}
puts [format "timing: shortest clock-to-output %.3f ns" $shortest]

# Report the stagger that the delays give
set step_delays {}
foreach mux $stagger_muxes {
    set total 0.0
    set net [net_of $mux A1]
    while {[set driver [driver_of $net]] ne "NULL" && [is_buffer $driver]} {
        set total [expr {$total + [dict get $arc_delay $driver {A X} rise]}]
        set net [net_of $driver A]
    }
    lappend step_delays [format %.2f $total]
}
puts "stagger: delay lines ahead of the group muxes rise after $step_delays ns"

# Write the scan setup for the testbench
set file [open $sim_dir/scan.svh w]
puts $file "    localparam int CHAIN_COUNT = $chain_count;"
puts $file "    localparam int GROUP_COUNT = $group_count;"
puts $file "    localparam int LONGEST_CHAIN = [tcl::mathfunc::max {*}$chain_lengths];"
puts $file "    localparam int SCAN_FLOPS = $scan_flops;"
foreach {function values} [list chain_length $chain_lengths chain_inverted $chain_inversions] {
    puts $file "    function automatic int $function\(input int chain\);"
    puts $file "        case (chain)"
    set chain 0
    foreach value $values {
        puts $file "            $chain: return $value;"
        incr chain
    }
    puts $file "            default: return 0;"
    puts $file "        endcase"
    puts $file "    endfunction"
}
# Closing clock and input of the rising-edge flip-flop or lockup latch that takes scan_in directly. A falling-edge
# head takes the bit of its own cycle and is left out.
foreach signal {head_clock head_data} {
    puts $file "    wire \[$chain_count-1:0\] $signal;"
    set chain 0
    foreach entry $chain_entries {
        if {$entry eq ""} {
            set source 0
        } elseif {[is_latch $entry]} {
            set source "dut.[verilog_name [$entry getName]].[dict get {head_clock GATE_N head_data D} $signal]"
        } else {
            set source "dut.[verilog_name [$entry getName]].[dict get {head_clock CLK head_data SCD} $signal]"
        }
        puts $file "    assign $signal\[$chain\] = $source;"
        incr chain
    }
}
# clock pins of the first rising-edge flip-flops, each chain's head group
puts $file "    wire \[$chain_count-1:0\] head_flop_clock;"
set chain 0
foreach head $chain_heads {
    puts $file "    assign head_flop_clock\[$chain\] = [expr {$head eq "" ? "0" : "dut.[verilog_name [$head getName]].CLK"}];"
    incr chain
}
puts $file "    function automatic int head_group(input int chain);"
puts $file "        case (chain)"
set chain 0
foreach group $chain_head_groups {
    puts $file "            $chain: return $group;"
    incr chain
}
puts $file "            default: return 0;"
puts $file "        endcase"
puts $file "    endfunction"
# Every scan flip-flop in chain order, with its D, its state and the reason why its D cannot change at a
# capture edge, if there is one. The tasks read the pins only when called, because a vector driven by every
# flip-flop would be updated at each of their changes.
foreach {task pin direction} {read_flop_data D output read_flop_states Q output load_flop_states state input} {
    puts $file "    task automatic $task\($direction logic \[0:SCAN_FLOPS-1\] values\);"
    set index 0
    foreach entry $scan_flop_list {
        set path "dut.[verilog_name [[lindex $entry 0] getName]].$pin"
        if {$direction eq "input"} {
            puts $file "        $path = values\[$index\];"
        } else {
            puts $file "        values\[$index\] = $path;"
        }
        incr index
    }
    puts $file "    endtask"
}
puts $file "    function automatic string flop_name(input int index);"
puts $file "        case (index)"
set index 0
foreach entry $scan_flop_list {
    puts $file "            $index: return \"[string map {\\ {}} [[lindex $entry 0] getName]]\";"
    incr index
}
puts $file "            default: return \"\";"
puts $file "        endcase"
puts $file "    endfunction"
set still_kinds [lsort -unique [lsearch -all -inline -not -exact $still_texts ""]]
puts $file "    localparam int STILL_KINDS = [llength $still_kinds];"
puts $file "    function automatic int still_kind(input int index);"
puts $file "        case (index)"
set index 0
foreach text $still_texts {
    if {$text ne ""} {
        puts $file "            $index: return [expr {[lsearch -exact $still_kinds $text] + 1}];"
    }
    incr index
}
puts $file "            default: return 0;"
puts $file "        endcase"
puts $file "    endfunction"
puts $file "    function automatic string still_reason(input int kind);"
puts $file "        case (kind)"
set kind 1
foreach text $still_kinds {
    puts $file "            $kind: return \"$text\";"
    incr kind
}
puts $file "            default: return \"\";"
puts $file "        endcase"
puts $file "    endfunction"
foreach {function field} {flop_chain 1 flop_falling 2} {
    puts $file "    function automatic int $function\(input int index\);"
    puts $file "        case (index)"
    set index 0
    foreach entry $scan_flop_list {
        set value [lindex $entry $field]
        if {$field == 2} {
            set value [expr {$value eq "falling"}]
        }
        if {$value != 0} {
            puts $file "            $index: return $value;"
        }
        incr index
    }
    puts $file "            default: return 0;"
    puts $file "        endcase"
    puts $file "    endfunction"
}
foreach {signal pin} {group_clock X group_select S group_input0 A0 group_input1 A1} {
    puts $file "    wire \[$group_count-1:0\] $signal;"
    set group 0
    foreach mux $stagger_muxes {
        puts $file "    assign $signal\[$group\] = dut.[verilog_name [$mux getName]].$pin;"
        incr group
    }
}
close $file

# Name the parameter that holds the delay of one arc to one edge of its output
proc parameter_name {from to edge} {
    return [string toupper "${from}_${to}_$edge"]
}

# Wrap every timed cell in a module whose specify paths take the delay of each arc from its parameters
set file [open $sim_dir/timed_cells.v w]
puts $file "`timescale 1ns/1ps"
dict for {master arcs} $cell_arcs {
    set ports {}
    set connections {}
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin [$mterm getName]
        lappend ports "[expr {[$mterm getIoType] eq "OUTPUT" ? "output" : "input"}] $pin"
        lappend connections ".$pin\($pin\)"
    }
    set parameters {}
    set paths {}
    foreach arc [dict keys $arcs] {
        lassign $arc from to
        lappend parameters "[parameter_name $from $to rise] = 0.0" "[parameter_name $from $to fall] = 0.0"
        lappend paths "        ($from => $to) = ([parameter_name $from $to rise], [parameter_name $from $to fall]);"
    }
    puts $file "module timed_$master #(parameter real [join $parameters {, }]) ([join $ports {, }]);"
    puts $file "    $master u_cell ([join $connections {, }]);"
    puts $file "    specify"
    puts $file [join $paths "\n"]
    puts $file "    endspecify"
    puts $file "endmodule\n"
}
close $file

# Point the timed instances of the netlist at their wrappers, and give each its delays
set overrides {}
dict for {inst arcs} $arc_delay {
    set values {}
    dict for {arc delays} $arcs {
        lassign $arc from to
        foreach edge {rise fall} {
            lappend values [format ".%s(%.4f)" [parameter_name $from $to $edge] [dict get $delays $edge]]
        }
    }
    dict set overrides [string map {\\ ""} [$inst getName]] [list "timed_[master_of $inst]" [join $values ", "]]
}
dict for {inst values} $flop_delay {
    set text [join [lmap {parameter delay} $values {format ".%s(%.4f)" $parameter $delay}] ", "]
    dict set overrides [string map {\\ ""} [$inst getName]] [list [master_of $inst] $text]
}
set file [open $sim_dir/netlist.v r]
set text [read $file]
close $file
set output {}
set renamed 0
foreach line [split $text "\n"] {
    if {[regexp {^ (\S+) (\\\S+|[A-Za-z_]\S*)( +\(.*)$} $line -> master name rest]} {
        set plain [string trimleft $name \\]
        if {[dict exists $overrides $plain]} {
            lassign [dict get $overrides $plain] module values
            set line " $module #($values) $name$rest"
            incr renamed
        }
    }
    lappend output $line
}
set file [open $sim_dir/netlist.v w]
puts -nonewline $file [join $output "\n"]
close $file
if {$renamed != [dict size $overrides]} {
    error "gave delays to $renamed instances of the netlist, expected [dict size $overrides]"
}
puts "scan trace: $chain_count chains, $scan_flops scan flip-flops, $renamed timed cells"
