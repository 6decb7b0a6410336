# Shared procedures of the measurements

set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/ihp-sg13g2"}]
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
set sram_macros [expr {[info exists ::env(SRAM_MACROS)] ? $::env(SRAM_MACROS) :
    "RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist"}]
set_thread_count [expr {[info exists ::env(MEASURE_THREADS)] ? $::env(MEASURE_THREADS) : 1}]

# Print the verdict line that the runner collects, and end the session with its status
proc verdict {target passed figure} {
    puts "[expr {$passed ? "PASS" : "FAIL"}] $target: $figure"
    exit [expr {$passed ? 0 : 1}]
}

# Stop a measurement that cannot be made. It counts as a failure.
proc cannot_run {target reason} {
    puts "ERROR $target: $reason"
    exit 2
}

proc setting {name target} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        cannot_run $target "$name is not set"
    }
    return $::env($name)
}

proc input_file {name target} {
    set path [setting $name $target]
    if {![file readable $path]} {
        cannot_run $target "$name: no readable file $path"
    }
    return $path
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc microns {value} {
    return [expr {$value / double([$::block getDbUnitsPerMicron])}]
}

proc read_database {target} {
    read_db [input_file MEASURE_DB $target]
    set ::block [ord::get_db_block]
    puts "$target: read [llength [$::block getInsts]] instances from $::env(MEASURE_DB)"
}

# Standard cells in rows: every CORE class but fill and decap (CORE SPACER)
proc is_standard_cell {inst} {
    set type [[$inst getMaster] getType]
    return [expr {[string match CORE* $type] && $type ne "CORE_SPACER"}]
}

proc cell_area {inst} {
    set master [$inst getMaster]
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Timing views of one corner, the database, one mode's constraints with the clocks propagated, and
# parasitics. The corner names of the sign-off configuration name the optional SPEF files.
array set corner_views {
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C fast_1p32V_m40C}
}

proc load_timing {target mode corner} {
    global platform sdc_dir sram_macros corner_views
    if {![info exists corner_views($corner)]} {
        cannot_run $target "unknown corner $corner"
    }
    lassign $corner_views($corner) cells pads macros spef_corner
    set sdc [file join $sdc_dir $mode.sdc]
    if {![file readable $sdc]} {
        cannot_run $target "no constraints $sdc for mode $mode"
    }

    # Read the corner's views
    foreach lib [concat $cells $pads [lmap macro $sram_macros {format %s_%s $macro $macros}]] {
        set path $platform/lib/$lib.lib
        if {![file readable $path]} {
            cannot_run $target "no Liberty $path"
        }
        read_liberty $path
    }
    read_database $target

    # Read the mode with the clocks propagated, as after the tree
    set ::clock_tree_built 1
    read_sdc $sdc
    if {[info exists ::env(MEASURE_SDC_EXTRA)] && $::env(MEASURE_SDC_EXTRA) ne ""} {
        read_sdc [input_file MEASURE_SDC_EXTRA $target]
    }

    # Annotate parasitics
    source $platform/setRC.tcl
    if {[info exists ::env(MEASURE_SPEF_DIR)] && $::env(MEASURE_SPEF_DIR) ne ""} {
        set spef [file join $::env(MEASURE_SPEF_DIR) $spef_corner.spef]
        if {![file readable $spef]} {
            cannot_run $target "no parasitics $spef"
        }
        read_spef $spef
        puts "$target: parasitics from $spef"
    } else {
        estimate_parasitics -placement
        puts "$target: parasitics estimated from placement"
    }
}

# Clock pad and stagger muxes

proc pad_core_net {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return NULL
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set pad_pin [[$iterm getInst] findITerm p2c]
        if {$pad_pin ne "NULL"} {
            return [$pad_pin getNet]
        }
    }
    return NULL
}

proc is_repeater {master} {
    return [regexp {^sg13g2_(buf_|dlygate|inv_)} $master]
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Follow a net back through buffers, inverters and delay cells. Returns the net and the delay cells passed.
proc behind_repeaters {net} {
    set delays 0
    for {set step 0} {$step < 1000 && $net ne "NULL"} {incr step} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set master [[[$driver getInst] getMaster] getName]
        if {![is_repeater $master]} break
        if {[string match sg13g2_dlygate* $master]} {
            incr delays
        }
        set net [input_of [$driver getInst]]
    }
    return [list $net $delays]
}

# A stagger mux is a clock mux whose two data inputs both come from the clk pad. Group 0 has no delay cell
# ahead of its shifted input, and each later group one more step.
proc find_stagger_muxes {target} {
    set clock_net [pad_core_net clk]
    if {$clock_net eq "NULL"} {
        cannot_run $target "no clk pad"
    }
    set found {}
    foreach inst [$::block getInsts] {
        if {![string match sg13g2_mux2* [[$inst getMaster] getName]]} continue
        lassign [behind_repeaters [[$inst findITerm A0] getNet]] plain_net
        lassign [behind_repeaters [[$inst findITerm A1] getNet]] shifted_net delays
        if {$plain_net eq $clock_net && $shifted_net eq $clock_net} {
            lappend found [list $delays $inst]
        }
    }
    if {[llength $found] != 6} {
        cannot_run $target "found [llength $found] stagger muxes on clk, expected six"
    }
    set found [lsort -integer -index 0 [lsort -dictionary -index 1 [lmap entry $found {
        list [lindex $entry 0] [plain [[lindex $entry 1] getName]] [lindex $entry 1]
    }]]]
    puts "$target: stagger muxes and delay cells ahead of them:\
        [join [lmap entry $found {format %s:%d [lindex $entry 1] [lindex $entry 0]}] {, }]"
    set delays [lmap entry $found {lindex $entry 0}]
    if {[llength [lsort -unique $delays]] != 6} {
        puts "$target: note: the stagger muxes do not differ in delay cells, so groups are numbered by name"
    }
    return [lmap entry $found {lindex $entry 2}]
}

# Trace a clock pin back to the stagger muxes that feed it, through repeaters, clock gates and other clock
# muxes. A test clock mux is followed on both inputs, so a register that takes another clock in the
# functional modes still finds its group.
proc stagger_sources {net muxes} {
    set found {}
    set waiting [list $net]
    set seen {}
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$inst in $muxes} {
            lappend found $inst
        } elseif {[is_repeater $master]} {
            lappend waiting [input_of $inst]
        } elseif {[string match sg13g2_*lgcp* $master]} {
            lappend waiting [[$inst findITerm CLK] getNet]
        } elseif {[string match sg13g2_mux2* $master]} {
            lappend waiting [[$inst findITerm A0] getNet] [[$inst findITerm A1] getNet]
        }
    }
    return [lsort -unique $found]
}

# The core clock tree is taken as built when no net that carries clk, or a shift group clock, drives more
# than 32 pins, four times the library's fanout limit. The placed netlist has nets of over a thousand
# register clock pins. Other clocks may keep a net without a tree.
proc require_clock_tree {target} {
    set widest 0
    set widest_net ""
    set crowded 0
    foreach net [sta::find_all_clk_nets] {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads <= 32} continue
        set core_clock 0
        foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
            foreach clock [get_property $pin clocks] {
                if {[regexp {^(clk|shift_group\d)$} [get_name $clock]]} {
                    set core_clock 1
                }
            }
            break
        }
        if {!$core_clock} continue
        incr crowded
        if {$loads > $widest} {
            set widest $loads
            set widest_net [plain [$net getName]]
        }
    }
    if {[llength [sta::find_all_clk_nets]] == 0} {
        cannot_run $target "no clock network found"
    }
    if {$crowded} {
        cannot_run $target "no clock tree: $crowded nets of the core clock drive more than 32 pins, $widest_net drives $widest"
    }
}
