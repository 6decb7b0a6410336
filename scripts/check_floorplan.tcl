# Floorplan and scan check

set platform $::env(PLATFORM_DIR)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc check {name passed detail} {
    if {$passed} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

proc microns {value} {
    return [expr {$value / $::dbu}]
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

# Targets from the floorplan of the specification
# The 53% holds for the finished chip. The clock tree, hold repair and the ECO add 10.3% to the placed cell area
# (second routed chip, commit 74da2f8: 893,949 to 986,019 um2 as counted here), so the placed design is held to
# 53% and its band of 3 points less that growth.
set cell_growth 1.103
set target_utilization [expr {53.0 / $cell_growth}]
set utilization_band [expr {3.0 / $cell_growth}]
set halo 10.0
set channel 150.0
set channel_tolerance 5.0
set routing_top Metal5
set supply_top TopMetal2
set chain_count 8

# Sort the instances
set macros {}
set pads {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[string match sg13g2_IOPad* [$master getName]]} {
        lappend pads $inst
    } elseif {[$master getType] eq "CORE"} {
        lappend cells $inst
    }
}
puts "checking [llength $macros] macros, [llength $pads] pads and [llength $cells] cells"

# Utilization of the area that macros and their halos leave free
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set blocked 0.0
foreach inst $macros {
    set box [$inst getBBox]
    set blocked [expr {$blocked + ([microns [$box getDX]] + 2 * $halo) * ([microns [$box getDY]] + 2 * $halo)}]
}
set cell_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / ($core_area - $blocked)}]
check utilization [expr {abs($utilization - $target_utilization) <= $utilization_band}] \
    [format "%.1f%% of the area free of macros and halos, %.0f um2 of cells (target %.1f%% within %.1f points, 53%% within 3 after the tree and repairs)" \
        $utilization $cell_area $target_utilization $utilization_band]

# Macros inside the core, apart, with their halos clear of cells
set outside {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside [plain [$inst getName]]
    }
}
check macros_in_core [expr {[llength $outside] == 0}] "[llength $macros] macros, outside the core: $outside"

set crowded {}
foreach one $macros {
    foreach other $macros {
        if {$one eq $other || [$one getName] > [$other getName]} continue
        set a [$one getBBox]
        set b [$other getBBox]
        set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
        set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
        if {max($gap_x, $gap_y) < 2 * $halo * $dbu} {
            lappend crowded "[plain [$one getName]]/[plain [$other getName]]"
        }
    }
}
check macro_spacing [expr {[llength $crowded] == 0}] "macro pairs closer than two halos: [llength $crowded] $crowded"

set intruders {}
set margin [expr {round($halo * $dbu)}]
foreach inst $cells {
    set cell [$inst getBBox]
    foreach macro $macros {
        set box [$macro getBBox]
        if {[$cell xMax] > [$box xMin] - $margin && [$cell xMin] < [$box xMax] + $margin &&
            [$cell yMax] > [$box yMin] - $margin && [$cell yMin] < [$box yMax] + $margin} {
            lappend intruders [plain [$inst getName]]
            break
        }
    }
}
check halos [expr {[llength $intruders] == 0}] \
    "cells within $halo um of a macro: [llength $intruders] [lrange $intruders 0 4]"

# Facing pairs: feedforward R0 with pins down, error MX with pins up, a lane channel between them
set by_role {}
foreach inst $macros {
    set name [plain [$inst getName]]
    if {[regexp {u_(ff|err)\[(\d+)\]} $name -> role axis]} {
        dict set by_role $role$axis $inst
    } elseif {[regexp {u_coef(\d+)} $name -> index]} {
        dict set by_role coef$index $inst
    }
}
check macro_roles [expr {[dict size $by_role] == 14}] "[dict size $by_role] of 14 macros found by role"

set wrong {}
dict for {role inst} $by_role {
    set orient [$inst getOrient]
    set wanted [expr {[string match err* $role] ? "MX" : "R0"}]
    if {$orient ne $wanted} {
        lappend wrong "$role $orient (wants $wanted)"
    }
}
check macro_orientation [expr {[llength $wrong] == 0}] "wrong orientations: $wrong"

set channels {}
set bad_channels {}
set column_x {}
for {set axis 0} {$axis < 6} {incr axis} {
    if {![dict exists $by_role ff$axis] || ![dict exists $by_role err$axis]} continue
    set ff [[dict get $by_role ff$axis] getBBox]
    set err [[dict get $by_role err$axis] getBBox]
    set width [microns [expr {[$ff yMin] - [$err yMax]}]]
    lappend channels [format "%d:%.1f" $axis $width]
    if {abs($width - $channel) > $channel_tolerance || [$ff xMin] != [$err xMin]} {
        lappend bad_channels $axis
    }
    dict set column_x $axis [microns [$ff xMin]]
}
check lane_channels [expr {[llength $bad_channels] == 0}] \
    "channel heights in um $channels, off target $channel +-$channel_tolerance or misaligned: $bad_channels"

set core_middle [microns [expr {([$core xMin] + [$core xMax]) / 2}]]
set misplaced {}
dict for {axis x} $column_x {
    if {($axis < 3) != ($x < $core_middle)} {
        lappend misplaced $axis
    }
}
check macro_columns [expr {[llength $misplaced] == 0}] "axes 0 to 2 west and 3 to 5 east of the spine, misplaced: $misplaced"

# Pad sides from the pin table
set die [$block getDieArea]
proc side_of {inst} {
    set box [$inst getBBox]
    set die [$::block getDieArea]
    set distances [dict create \
        west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    set nearest west
    dict for {side distance} $distances {
        if {$distance < [dict get $distances $nearest]} {
            set nearest $side
        }
    }
    return $nearest
}

set signal_sides {
    {^ilink_} west
    {^olink_} east
    {^(spi_|stat_|tck$|tms$|tdi$|trst_n$|tdo$)} north
    {^(clk|rst_n|test_mode|scan_en|scan_in|scan_out)} south
}
set supply_counts {
    sg13g2_IOPadVdd {west 1 east 1 north 2 south 2}
    sg13g2_IOPadVss {west 1 east 1 north 2 south 2}
    sg13g2_IOPadIOVdd {west 1 east 2 north 1 south 0}
    sg13g2_IOPadIOVss {west 1 east 2 north 1 south 0}
}
set wrong_side {}
set counted {}
foreach inst $pads {
    set master [[$inst getMaster] getName]
    set side [side_of $inst]
    if {[dict exists $supply_counts $master]} {
        dict incr counted "$master $side"
        continue
    }
    set port ""
    set pad_pin [$inst findITerm pad]
    if {$pad_pin ne "NULL" && [$pad_pin getNet] ne "NULL"} {
        foreach bterm [[$pad_pin getNet] getBTerms] {
            set port [plain [$bterm getName]]
        }
    }
    set wanted ""
    foreach {pattern expected} $signal_sides {
        if {[regexp $pattern $port]} {
            set wanted $expected
        }
    }
    if {$wanted ne $side} {
        lappend wrong_side "$port on $side (wants $wanted)"
    }
}
dict for {master sides} $supply_counts {
    dict for {side count} $sides {
        set found [expr {[dict exists $counted "$master $side"] ? [dict get $counted "$master $side"] : 0}]
        if {$found != $count} {
            lappend wrong_side "$master: $found on $side (wants $count)"
        }
    }
}
check pad_sides [expr {[llength $pads] == 89 && [llength $wrong_side] == 0}] \
    "[llength $pads] pads, off their side: [lrange $wrong_side 0 5]"

# A bond pad against every pad cell
set bond_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "bondpad_70x70"} {
        lappend bond_boxes [$inst getBBox]
    }
}
set bare {}
foreach inst $pads {
    set box [$inst getBBox]
    set bonded 0
    foreach bond $bond_boxes {
        if {[$bond xMin] <= [$box xMax] && [$bond xMax] >= [$box xMin] && [$bond yMin] <= [$box yMax] \
                && [$bond yMax] >= [$box yMin]} {
            set bonded 1
            break
        }
    }
    if {!$bonded} {
        lappend bare [plain [$inst getName]]
    }
}
check bond_pads [expr {[llength $bond_boxes] == [llength $pads] && [llength $bare] == 0}] \
    "[llength $bond_boxes] bond pads for [llength $pads] pads, pads without one: [llength $bare] [lrange $bare 0 4]"

# Routing layers in the flow's settings and in the database
set layer_settings {}
foreach script [glob -nocomplain [file join [file dirname [info script]] .. flow *.tcl]] {
    set handle [open $script]
    foreach line [split [read $handle] \n] {
        if {[regexp {set_routing_layers.*-signal\s+(\S+)-(\S+)} $line -> bottom top]} {
            lappend layer_settings "[file tail $script]:$top"
        }
    }
    close $handle
}
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $routing_top] getRoutingLevel]
set too_high {}
foreach entry $layer_settings {
    set layer [lindex [split $entry :] 1]
    if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
        lappend too_high $entry
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
            lappend too_high [plain [$net getName]]
            break
        }
    }
}
check routing_layers [expr {[llength $layer_settings] > 0 && [llength $too_high] == 0}] \
    "signal layers set in [llength $layer_settings] scripts, above $routing_top: $too_high"

# Supply grid: top layer, connections and TopMetal2 spacing
set supply_levels {}
set wide_lines {}
set top_supply_level [[$tech findLayer $supply_top] getRoutingLevel]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            lappend supply_levels [$layer getRoutingLevel]
            if {[$layer getName] eq "TopMetal2" && min([$box getDX], [$box getDY]) > 5 * $dbu} {
                lappend wide_lines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]]
            }
        }
    }
}
check supply_top_layer [expr {[llength $supply_levels] > 0 && [tcl::mathfunc::max {*}$supply_levels] == $top_supply_level}] \
    "grid reaches $supply_top"

# A TopMetal2 line wider than 5 um keeps 5 um from any other TopMetal2 supply line beside it for over 50 um
set all_top {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                lappend all_top [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]]
            }
        }
    }
}
set close_lines 0
set close_example ""
foreach wide $wide_lines {
    lassign $wide ax0 ay0 ax1 ay1 anet
    foreach other $all_top {
        lassign $other bx0 by0 bx1 by1 bnet
        if {$other eq $wide} continue
        set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
        set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
        if {($gap_y > 0 && $gap_y < 5 * $dbu && $run_x > 50 * $dbu) || ($gap_x > 0 && $gap_x < 5 * $dbu && $run_y > 50 * $dbu)} {
            incr close_lines
            set close_example "$anet/$bnet near ([microns $ax0], [microns $ay0])"
        }
    }
}
check topmetal2_spacing [expr {$close_lines == 0}] \
    "[llength $wide_lines] lines wider than 5 um, pairs closer than 5 um over 50 um: $close_lines $close_example"

set loose_supply {}
foreach inst [concat $macros $cells] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend loose_supply "[plain [$inst getName]]/[[$iterm getMTerm] getName]"
        }
    }
}
check supply_pins [expr {[llength $loose_supply] == 0}] "unconnected supply pins: [llength $loose_supply] [lrange $loose_supply 0 4]"

# Scan chains
proc pad_net {port pin} {
    set bterm [$::block findBTerm [string map {[ \\[ ] \\]} $port]]
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
            return [[$inst findITerm $pin] getNet]
        }
    }
    return NULL
}

proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Follow a net back through buffers to the pin that really drives it
proc real_driver {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            return $driver
        }
        set net NULL
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return NULL
}

# Follow a clock back to its pad or divider register, taking the functional input of each clock mux
proc clock_root {net} {
    for {set step 0} {$step < 100} {incr step} {
        set driver [real_driver $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_inv_} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_*lgcp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match sg13g2_mux2* $master]} {
            set net [[$inst findITerm A0] getNet]
        } else {
            return $inst
        }
    }
    return NULL
}

set clock_net [pad_net clk p2c]
set scan_enable [pad_net scan_en p2c]

# Find the stagger muxes and rank them by the delay cells ahead of their shifted input
set stagger {}
foreach inst $cells {
    if {![string match sg13g2_mux2* [[$inst getMaster] getName]]} continue
    set depth 0
    set from_clock 1
    foreach pin {A0 A1} {
        set net [[$inst findITerm $pin] getNet]
        set steps 0
        while {$net ne "NULL" && $net ne $clock_net} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
                set net NULL
                break
            }
            incr steps
            foreach iterm [[$driver getInst] getITerms] {
                if {[$iterm isInputSignal]} {
                    set net [$iterm getNet]
                }
            }
        }
        if {$net eq "NULL"} {
            set from_clock 0
        }
        if {$pin eq "A1"} {
            set depth $steps
        }
    }
    if {$from_clock} {
        lappend stagger [list $depth $inst]
    }
}
set stagger [lsort -integer -index 0 $stagger]
set depths [lmap entry $stagger {lindex $entry 0}]
check stagger_muxes [expr {[llength $stagger] == 6 && [llength [lsort -unique $depths]] == 6}] \
    "[llength $stagger] group clock muxes on clk behind $depths delay and buffer cells"

# Give each sequential cell its shift group and clock polarity
set group_of {}
set falling {}
set group 0
foreach entry $stagger {
    set waiting [list [list [output_of [lindex $entry 1]] 0]]
    while {[llength $waiting]} {
        set waiting [lassign $waiting item]
        lassign $item net parity
        if {$net eq "NULL"} continue
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} continue
            set inst [$sink getInst]
            set master [[$inst getMaster] getName]
            set pin [[$sink getMTerm] getName]
            if {[regexp {^sg13g2_(sdf|dl)} $master] && $pin in {CLK GATE_N GATE}} {
                dict set group_of $inst $group
                dict set falling $inst $parity
            } elseif {[is_buffer $inst]} {
                lappend waiting [list [output_of $inst] $parity]
            } elseif {[regexp {^sg13g2_inv_} $master]} {
                lappend waiting [list [output_of $inst] [expr {1 - $parity}]]
            } elseif {([string match sg13g2_*lgcp* $master] && $pin eq "CLK") ||
                      ([string match sg13g2_mux2* $master] && $pin in {A0 A1})} {
                lappend waiting [list [output_of $inst] $parity]
            }
        }
    }
    incr group
}

set scan_cells {}
foreach inst $cells {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend scan_cells $inst
    }
}

# Walk each chain from its scan input pad, through buffers, to its scan output pad
set chains {}
set chain_faults {}
set seen {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [pad_net "scan_in\[$chain\]" p2c]
    set members {}
    set ended 0
    for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
        set next NULL
        set waiting [list $net]
        while {[llength $waiting] && $next eq "NULL"} {
            set waiting [lassign $waiting current]
            foreach sink [$current getITerms] {
                if {![$sink isInputSignal]} continue
                set inst [$sink getInst]
                set master [[$inst getMaster] getName]
                set pin [[$sink getMTerm] getName]
                if {[string match sg13g2_IOPad* $master] && $pin eq "c2p"} {
                    set ended [expr {$current eq [pad_net "scan_out\[$chain\]" c2p]}]
                } elseif {([string match sg13g2_sdf* $master] && $pin eq "SCD") ||
                          ([string match sg13g2_dl* $master] && $pin eq "D" && [dict exists $group_of $inst] &&
                           [[$inst findITerm GATE_N] getNet] ne "NULL" && ![string match sg13g2_sdf* $master])} {
                    set next $inst
                } elseif {[is_buffer $inst]} {
                    lappend waiting [output_of $inst]
                }
            }
        }
        if {$next eq "NULL" || [dict exists $seen $next]} break
        dict set seen $next 1
        lappend members $next
        set net [[$next findITerm Q] getNet]
    }
    if {!$ended} {
        lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
    }
    lappend chains $members
}

set lengths {}
foreach members $chains {
    set count 0
    foreach inst $members {
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            incr count
        }
    }
    lappend lengths $count
}
set chained [llength [lsearch -all -inline -glob [lmap inst [dict keys $seen] {[$inst getMaster] getName}] sg13g2_sdf*]]
check chain_ends [expr {[llength $chain_faults] == 0}] "$chain_count chains from scan_in to scan_out; $chain_faults"
check chain_cover [expr {$chained == [llength $scan_cells] && [llength $scan_cells] > 0}] \
    "$chained of [llength $scan_cells] scan registers on a chain"
check chain_balance [expr {[llength $lengths] == $chain_count && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] \
    "chain lengths $lengths"

set enable_faults 0
foreach inst $scan_cells {
    set driver [real_driver [[$inst findITerm SCE] getNet]]
    if {$driver eq "NULL" || [$driver getNet] ne $scan_enable && [real_driver $scan_enable] ne $driver} {
        incr enable_faults
    }
}
check scan_enable [expr {$enable_faults == 0}] "scan registers whose enable is not scan_en: $enable_faults"

# Order along each chain: falling-edge registers at the head with a lockup latch after them, then groups from
# later-clocked to earlier-clocked only. Ahead of the falling-edge heads may stand a retiming register, one that
# takes its own output in capture: it holds no captured bit that the falling edge could overwrite.
proc holds_in_capture {inst} {
    set driver [real_driver [[$inst findITerm D] getNet]]
    return [expr {$driver ne "NULL" && [$driver getInst] eq $inst && [[$driver getMTerm] getName] eq "Q"}]
}
set order_faults {}
set chain 0
foreach members $chains {
    set previous_group ""
    set previous_kind head
    foreach inst $members {
        set master [[$inst getMaster] getName]
        set is_latch [string match sg13g2_dl* $master]
        set is_falling [expr {!$is_latch && [dict exists $falling $inst] && [dict get $falling $inst]}]
        if {![dict exists $group_of $inst]} {
            lappend order_faults "chain $chain: [plain [$inst getName]] is in no shift group"
            continue
        }
        set group [dict get $group_of $inst]
        if {$is_falling} {
            if {$previous_kind ni {head falling}} {
                lappend order_faults "chain $chain: falling-edge [plain [$inst getName]] is not at the head"
            }
            set previous_kind falling
        } elseif {$is_latch} {
            set previous_kind latch
        } elseif {$previous_kind eq "head" && [holds_in_capture $inst]} {
            set previous_kind head
        } else {
            if {$previous_kind eq "falling"} {
                lappend order_faults "chain $chain: no lockup latch after the falling-edge registers"
            }
            if {$previous_kind eq "rising" && $group > $previous_group} {
                lappend order_faults "chain $chain: group $previous_group to later group $group at [plain [$inst getName]]"
            }
            set previous_kind rising
        }
        set previous_group $group
    }
    incr chain
}
check chain_order [expr {[llength $order_faults] == 0}] "faults: [llength $order_faults] [lrange $order_faults 0 2]"

# Every chain ends on a register with a reset that is not the first stage of a synchronizer, so that each
# scan output is known after reset
set tail_faults {}
set chain 0
foreach members $chains {
    set last [lindex $members end]
    if {$last ne ""} {
        set reset_pin [$last findITerm RESET_B]
        set reset_driver [expr {$reset_pin eq "NULL" ? "NULL" : [real_driver [$reset_pin getNet]]}]
        if {$reset_driver eq "NULL" || [string match sg13g2_tie* [[[$reset_driver getInst] getMaster] getName]]} {
            lappend tail_faults "chain $chain ends on [plain [$last getName]], which has no reset"
        }
        set source [real_driver [[$last findITerm D] getNet]]
        if {$source ne "NULL"} {
            set source_inst [$source getInst]
            set source_master [[$source_inst getMaster] getName]
            if {[string match sg13g2_IOPad* $source_master]} {
                lappend tail_faults "chain $chain ends on [plain [$last getName]], fed by a pad"
            } elseif {[regexp {^sg13g2_(s?df|dl)} $source_master] &&
                      [clock_root [[$source_inst findITerm [expr {[string match sg13g2_dl* $source_master] ? "GATE_N" : "CLK"}]] getNet]] ne
                      [clock_root [[$last findITerm CLK] getNet]]} {
                lappend tail_faults "chain $chain ends on [plain [$last getName]], fed from another clock"
            }
        }
    }
    incr chain
}
check chain_tails [expr {[llength $tail_faults] == 0}] "faults: [llength $tail_faults] [join $tail_faults {; }]"

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
