# Scan definition for hand-off
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set chain_count 8
set output $::env(SCAN_DEF)
puts "scan definition: database $::env(SCAN_DB)"

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

# The final database names bus bits plainly (scan_in[0]), earlier ones escaped (scan_in\[0\])
proc core_net {port pin} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} {
        set bterm [$::block findBTerm [string map {[ \\[ ] \\]} $port]]
    }
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return NULL
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[string match sg13g2_IOPad* [master_of [$iterm getInst]]]} {
            set core [[$iterm getInst] findITerm $pin]
            return [expr {$core eq "NULL" ? "NULL" : [$core getNet]}]
        }
    }
    return NULL
}

# Find the six stagger muxes in the order of their delay lines
source [file dirname [info script]]/shift_groups.tcl
set group_of_mux {}
foreach mux [stagger_muxes $block] {
    dict set group_of_mux $mux [dict size $group_of_mux]
}

# Follow a clock pin back to its stagger mux, through buffers, inverters, clock gates and the test inputs of
# other clock muxes, and return the group and whether the clock arrives inverted
proc clock_of {net} {
    set inverted 0
    for {set step 0} {$step < 200 && $net ne "NULL"} {incr step} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [master_of $inst]
        if {[dict exists $::group_of_mux $inst]} {
            return [list [dict get $::group_of_mux $inst] $inverted]
        } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^sg13g2_inv_} $master]} {
            set inverted [expr {!$inverted}]
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_mux2_} $master]} {
            set net [[$inst findITerm A1] getNet]
        } else {
            break
        }
    }
    return {}
}

# Step from a net to the scan storage element or scan output pad that it feeds, through buffers and inverters
proc next_element {net} {
    set found {}
    set waiting [list [list $net 0]]
    while {[llength $waiting]} {
        set waiting [lassign $waiting entry]
        lassign $entry net inverted
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [master_of $inst]
            set pin [[$iterm getMTerm] getName]
            if {([string match sg13g2_sdf* $master] && $pin eq "SCD") ||
                ([regexp {^sg13g2_dl[hl]} $master] && $pin eq "D") ||
                ([string match sg13g2_IOPad* $master] && $pin eq "c2p" && [dict exists $::scan_out_pads $inst])} {
                lappend found [list $inst $inverted]
            } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                lappend waiting [list [[$inst findITerm X] getNet] $inverted]
            } elseif {[regexp {^sg13g2_inv_} $master]} {
                lappend waiting [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
            }
        }
    }
    return $found
}

# Walk every chain from its scan_in pad to its scan_out pad
set scan_out_pads {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [core_net "scan_out\[$chain\]" c2p]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[string match sg13g2_IOPad* [master_of [$iterm getInst]]]} {
                dict set scan_out_pads [$iterm getInst] $chain
            }
        }
    }
}
set faults {}
set on_chain {}
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [core_net "scan_in\[$chain\]" p2c]
    set end_pad_net [core_net "scan_out\[$chain\]" c2p]
    set elements {}
    set inverted 0
    set reached 0
    while {$net ne "NULL"} {
        set next [next_element $net]
        if {[llength $next] != 1} {
            lappend faults "chain $chain: [llength $next] scan successors after [expr {[llength $elements] ? [plain [[lindex $elements end 0] getName]] : "scan_in\[$chain\]"}]"
            break
        }
        lassign [lindex $next 0] inst step_inverted
        set inverted [expr {$inverted ^ $step_inverted}]
        if {[string match sg13g2_IOPad* [master_of $inst]]} {
            set reached [expr {[[$inst findITerm c2p] getNet] eq $end_pad_net}]
            if {!$reached} {
                lappend faults "chain $chain: reaches a pad other than scan_out\[$chain\]"
            }
            break
        }
        if {[dict exists $on_chain $inst]} {
            lappend faults "chain $chain: [plain [$inst getName]] is already on chain [dict get $on_chain $inst]"
            break
        }
        dict set on_chain $inst $chain
        set latch [regexp {^sg13g2_dl[hl]} [master_of $inst]]
        set clock_pin [expr {$latch ? ([$inst findITerm GATE_N] ne "NULL" ? "GATE_N" : "GATE") : "CLK"}]
        set clock [clock_of [[$inst findITerm $clock_pin] getNet]]
        if {$clock eq ""} {
            lappend faults "chain $chain: [plain [$inst getName]] is clocked by no shift group"
            set clock {- 0}
        }
        lassign $clock group clock_inverted
        if {$latch} {
            set edge [expr {($clock_pin eq "GATE_N") != $clock_inverted ? "latch_low" : "latch_high"}]
        } else {
            set edge [expr {$clock_inverted ? "falling" : "rising"}]
        }
        lappend elements [list $inst $edge $group $inverted]
        set net [[$inst findITerm Q] getNet]
    }
    if {!$reached && ([llength $faults] == 0 || ![string match "chain $chain:*" [lindex $faults end]])} {
        lappend faults "chain $chain: does not reach scan_out\[$chain\]"
    }
    lappend chains $elements
}

# Check that every scan flip-flop is on a chain and takes scan_en through buffers or the test-mode delay cells
set scan_enable [core_net scan_en p2c]
set scan_flops 0
set off_chain 0
set enable_faults 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [master_of $inst]]} continue
    incr scan_flops
    if {![dict exists $on_chain $inst]} {
        incr off_chain
        if {$off_chain <= 3} {
            lappend faults "[plain [$inst getName]] is on no chain"
        }
    }
    set net [[$inst findITerm SCE] getNet]
    while {$net ne "NULL" && $net ne $scan_enable} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [master_of [$driver getInst]]]} {
            set net NULL
        } else {
            set net [[[$driver getInst] findITerm A] getNet]
        }
    }
    if {$net eq "NULL"} {
        incr enable_faults
        if {$enable_faults <= 3} {
            lappend faults "[plain [$inst getName]] takes no scan_en"
        }
    }
}
if {$off_chain > 3} {
    lappend faults "$off_chain scan flip-flops on no chain in all"
}
if {$enable_faults > 3} {
    lappend faults "$enable_faults scan flip-flops without scan_en in all"
}

# Write the definition
set file [open $output w]
puts $file "# Magway-ILC scan definition"
puts $file "# Generated by flow/scan_def.tcl from [file tail $::env(SCAN_DB)]. Do not edit."
puts $file "#"
puts $file "# Hold test_mode at 1 throughout. Shift with scan_en at 1 on the clk pin at 25 MHz, clk high from 0 to"
puts $file "# 10 ns of each 40 ns cycle, scan_in changing at 5 ns, scan_en changing only at 30 ns and scan_out"
puts $file "# strobed at 35 ns. A chain line gives its ports and its length in flip-flops. The element lines below it"
puts $file "# run from scan_in to scan_out: position, edge (rising, falling, or latch_low for a lockup latch that is"
puts $file "# open while its clock is low), shift group (0 is clocked first), polarity from scan_in (0 for true,"
puts $file "# 1 for inverted) and instance. Lockup latches take no shift cycle and have no position. Chain 0 starts on a"
puts $file "# retiming register that holds its bit in capture, ahead of its falling-edge head, so the first bit that an"
puts $file "# unload shifts out of it is the last one loaded, not a captured one."
puts $file "test_mode test_mode 1"
puts $file "scan_enable scan_en 1"
puts $file "shift_clock clk 40.0 0.0 10.0"
puts $file "chains $chain_count"
set lengths {}
set chain 0
foreach elements $chains {
    set length [llength [lsearch -all -inline -regexp [lmap element $elements {lindex $element 1}] {^(rising|falling)$}]]
    lappend lengths $length
    puts $file "chain $chain scan_in\[$chain\] scan_out\[$chain\] $length"
    set position 0
    foreach element $elements {
        lassign $element inst edge group inverted
        set place [expr {[string match latch* $edge] ? "-" : [incr position]}]
        puts $file "  $place $edge $group $inverted [plain [$inst getName]]"
    }
    set flops [lsearch -all -inline -regexp -index 1 $elements {^(rising|falling)$}]
    set groups [lsort -unique [lmap element $flops {lindex $element 2}]]
    puts [format "chain %d: %d flip-flops, groups %s, head in group %s, tail in group %s" $chain $length $groups \
        [lindex $flops 0 2] [lindex $flops end 2]]
    incr chain
}
close $file

# Stop on any fault, after the definition is written for the record
set chained [llength [lsearch -all -inline -glob [lmap inst [dict keys $on_chain] {master_of $inst}] sg13g2_sdf*]]
puts "scan definition: $chained of $scan_flops scan flip-flops on $chain_count chains, lengths $lengths, written to $output"
if {[llength $lengths] == $chain_count && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    lappend faults "chain lengths $lengths differ by more than one"
}
foreach fault $faults {
    puts "FAIL $fault"
}
if {[llength $faults]} {
    error "scan definition: [llength $faults] faults"
}
puts "scan definition: every scan flip-flop on exactly one chain, every chain from scan_in to scan_out"
