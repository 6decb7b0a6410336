# Scan chains, stagger and clock delays of a placed or routed database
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

# Collect the clock network from the clk pad and the scan enable network from the scan_en pad, through every
# combinational cell, with the pins by which each cell is reached
set timed [dict create]
dict set timed [pad_of clk] pad
dict set timed [pad_of scan_en] pad
for {set chain 0} {$chain < $chain_count} {incr chain} {
    dict set timed [pad_of "scan_in\\\[$chain\\\]"] pad
}
set waiting [list $clock_net $scan_enable_net]
set visited {}
while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    if {$net eq "NULL" || [dict exists $visited $net]} continue
    dict set visited $net 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[is_flop $inst] || [is_latch $inst] || [is_boundary $inst]} continue
        if {[is_clock_gate $inst] && $pin ne "CLK"} continue
        dict lappend timed $inst $pin
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                lappend waiting [$output getNet]
            }
        }
    }
}
set network_nets $visited

# Add the buffers on the scan paths and every delay cell and hold buffer, so that hold repair counts
set extra 0
foreach inst [$block getInsts] {
    if {[dict exists $timed $inst]} continue
    if {[dict exists $scan_path_cells $inst] || [string match *dlygate* [master_of $inst]] ||
            ([is_buffer $inst] && [string match hold* [$inst getName]])} {
        dict set timed $inst A
        incr extra
    }
}
puts "timing: [dict size $timed] cells on the clock and scan enable networks, $extra of them on scan and hold paths"

# Nets of the networks with more sinks than a tree leaf have no clock tree yet. Their drivers are timed
# unloaded, as for an ideal clock, so the sinks are cut off in this session after the netlist is written.
set detached 0
dict for {inst pins} $timed {
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        if {![dict exists $network_nets [$output getNet]]} continue
        set sinks {}
        foreach iterm [[$output getNet] getITerms] {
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
}
puts "timing: $detached unbuffered networks timed as ideal"
source $platform/setRC.tcl
estimate_parasitics -placement
set_input_transition 0.2 [all_inputs]

# Read the slow-corner delay of each arc of a cell into rise and fall of its output
proc arc_delays {inst from to} {
    set name [string map {\\ ""} [$inst getName]]
    set from_pin [get_pins -quiet "$name/$from"]
    set to_pin [get_pins -quiet "$name/$to"]
    if {$from_pin eq "" || $to_pin eq ""} {
        return {}
    }
    sta::redirect_string_begin
    report_dcalc -from $from_pin -to $to_pin -max -digits 4
    set text [sta::redirect_string_end]
    set delays {rise 0.0 fall 0.0}
    set edge ""
    foreach line [split $text "\n"] {
        if {[regexp {^\S+ [\^v] -> \S+ ([\^v])$} $line -> to_edge]} {
            set edge [expr {$to_edge eq "^" ? "rise" : "fall"}]
        } elseif {$edge ne "" && [regexp {^Delay = ([-0-9.eE]+)} $line -> delay]} {
            dict set delays $edge [expr {max([dict get $delays $edge], $delay)}]
            set edge ""
        }
    }
    return $delays
}

set lines {}
set untimed {}
dict for {inst pins} $timed {
    foreach output [$inst getITerms] {
        if {[[$output getMTerm] getIoType] ne "OUTPUT"} continue
        set to [[$output getMTerm] getName]
        set rise 0.0
        set fall 0.0
        foreach from [lsort -unique $pins] {
            set delays [arc_delays $inst $from $to]
            if {$delays eq ""} {
                lappend untimed [$inst getName]
                continue
            }
            set rise [expr {max($rise, [dict get $delays rise])}]
            set fall [expr {max($fall, [dict get $delays fall])}]
        }
        set path "dut.[verilog_name [$inst getName]].delay_$to"
        lappend lines [format "        %s.rise = %.4f;" $path $rise]
        lappend lines [format "        %s.fall = %.4f;" $path $fall]
    }
}
if {[llength $untimed]} {
    puts "timing: no arc found in [llength [lsort -unique $untimed]] cells, left at zero delay"
}

# Give every flip-flop and latch its own clock-to-output delay
set shortest ""
foreach inst [$block getInsts] {
    if {[is_flop $inst]} {
        set pins CLK
    } elseif {[is_latch $inst]} {
        set pins [list [clock_pin_of $inst] D]
    } else {
        continue
    }
    set rise 0.0
    set fall 0.0
    foreach pin $pins {
        set delays [arc_delays $inst $pin Q]
        if {$delays ne ""} {
            set rise [expr {max($rise, [dict get $delays rise])}]
            set fall [expr {max($fall, [dict get $delays fall])}]
        }
    }
    if {$rise <= 0 || $fall <= 0} {
        error "no clock-to-output delay for [$inst getName]"
    }
    set path "dut.[verilog_name [$inst getName]]"
    lappend lines [format "        %s.rise = %.4f;" $path $rise]
    lappend lines [format "        %s.fall = %.4f;" $path $fall]
    if {$shortest eq "" || min($rise, $fall) < $shortest} {
        set shortest [expr {min($rise, $fall)}]
    }
}
puts [format "timing: shortest clock-to-output %.3f ns" $shortest]

# Report the stagger that the delays give
set step_delays {}
foreach mux $stagger_muxes {
    set total 0.0
    set net [net_of $mux A1]
    while {[set driver [driver_of $net]] ne "NULL" && [is_buffer $driver]} {
        set total [expr {$total + [dict get [arc_delays $driver A X] rise]}]
        set net [net_of $driver A]
    }
    lappend step_delays [format %.2f $total]
}
puts "stagger: delay lines ahead of the group muxes rise after $step_delays ns"

# Write the delays and the scan setup for the testbench
set file [open $sim_dir/delays.svh w]
puts $file "    initial begin"
puts $file [join $lines "\n"]
puts $file "    end"
close $file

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

# Wrap every timed cell in a module that delays its outputs
set file [open $sim_dir/timed_cells.v w]
puts $file "`timescale 1ns/1ps"
foreach master [lsort -unique [lmap inst [dict keys $timed] {master_of $inst}]] {
    set ports {}
    set connections {}
    set delays {}
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin [$mterm getName]
        if {[$mterm getIoType] eq "OUTPUT"} {
            lappend ports "output $pin"
            lappend connections ".$pin\(${pin}_cell\)"
            lappend delays "    wire ${pin}_cell;" "    sim_delay delay_$pin (.in(${pin}_cell), .out($pin));"
        } else {
            lappend ports "input $pin"
            lappend connections ".$pin\($pin\)"
        }
    }
    puts $file "module timed_$master ([join $ports {, }]);"
    puts $file [join $delays "\n"]
    puts $file "    $master u_cell ([join $connections {, }]);"
    puts $file "endmodule\n"
}
close $file

# Point the timed instances of the netlist at their wrappers
set timed_names {}
foreach inst [dict keys $timed] {
    dict set timed_names [string map {\\ ""} [$inst getName]] 1
}
set file [open $sim_dir/netlist.v r]
set text [read $file]
close $file
set output {}
set renamed 0
foreach line [split $text "\n"] {
    if {[regexp {^ (\S+) (\\\S+|[A-Za-z_]\S*) +\(} $line -> master name]} {
        if {[dict exists $timed_names [string trimleft $name \\]]} {
            set line " timed_[string range $line 1 end]"
            incr renamed
        }
    }
    lappend output $line
}
set file [open $sim_dir/netlist.v w]
puts -nonewline $file [join $output "\n"]
close $file
if {$renamed != [dict size $timed]} {
    error "renamed $renamed timed instances in the netlist, expected [dict size $timed]"
}
puts "scan trace: $chain_count chains, $scan_flops scan flip-flops, $renamed timed cells"
