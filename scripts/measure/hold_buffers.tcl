# Hold buffer area
source [file dirname [info script]]/common.tcl
set target hold_buffers
read_database $target

set limit 10.0

# Follow a cell's output through repeaters, the data inputs of clock muxes and the clock inputs of clock gates,
# and tell whether it reaches the clock pin of a register, a latch or a macro
proc reaches_clock_pin {inst} {
    set waiting [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : "NULL"}}]
    set seen {}
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[[$load getMaster] getType] eq "BLOCK"} {
                if {[string match *CLK* $pin]} {
                    return 1
                }
            } elseif {[string match sg13g2_*lgcp* $master]} {
                if {$pin eq "CLK"} {
                    lappend waiting [[$load findITerm GCLK] getNet]
                }
            } elseif {[regexp {^sg13g2_(s?df|dl[hl])} $master]} {
                if {$pin in {CLK GATE GATE_N}} {
                    return 1
                }
            } elseif {[string match sg13g2_mux2* $master]} {
                if {$pin in {A0 A1}} {
                    lappend waiting [[$load findITerm X] getNet]
                }
            } elseif {[is_repeater $master]} {
                lappend waiting [[$load findITerm [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]] getNet]
            }
        }
    }
    return 0
}

# A hold cell is known by its role. Every delay cell off the clock network is one, since the flow places delay
# cells in data paths only to add hold delay, whichever step inserted it and whatever it is named. The
# buffers that repair_timing -hold inserts are named hold1, hold2 and so on, and the resizer keeps the name
# when it later sizes one, so a buffer with such a name is one too.
set total 0.0
set hold_area 0.0
set hold_cells 0
set masters {}
set steps {}
foreach inst [$block getInsts] {
    if {![is_standard_cell $inst]} continue
    set area [cell_area $inst]
    set total [expr {$total + $area}]
    set name [plain [$inst getName]]
    set master [[$inst getMaster] getName]
    set named_hold [regexp {^hold\d+$} $name]
    if {[string match sg13g2_dlygate* $master]} {
        if {[reaches_clock_pin $inst]} continue
    } elseif {$named_hold} {
        if {![string match sg13g2_buf_* $master]} {
            cannot_run $target "$name is named as a hold buffer but is a $master"
        }
    } else {
        continue
    }
    incr hold_cells
    dict incr masters $master
    if {$named_hold} {
        set step "repair_timing -hold"
    } elseif {![regexp {^(eco_[a-z]+_hold)} $name -> step]} {
        set step "another step"
    }
    dict incr steps $step
    set hold_area [expr {$hold_area + $area}]
}
if {$total == 0} {
    cannot_run $target "no standard cell"
}

# Report the mix, by cell and by the name of the step that inserted it
dict for {master count} $masters {
    puts [format "%s: %6d %s" $target $count $master]
}
dict for {step count} $steps {
    puts [format "%s: %6d from %s" $target $count $step]
}
if {$hold_cells == 0} {
    puts "$target: no hold buffer in this database"
}

set share [expr {100.0 * $hold_area / $total}]
verdict $target [expr {$share <= $limit}] \
    [format "%d hold buffers, %.0f of %.0f um2, %.2f%% of the standard-cell area (limit %.0f%%)" \
        $hold_cells $hold_area $total $share $limit]
