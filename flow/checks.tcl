# Flow checks that stop a stage

# Read one mode's constraints, and stop on any warning, such as a name that matches nothing
proc read_constraints {file} {
    tee -variable messages [list read_sdc $file]
    set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $messages]
    if {[llength $warnings]} {
        error "constraints: $file gave [llength $warnings] warnings, first: [lindex $warnings 0]"
    }
    puts "constraints: $file read without warnings"
}

# Stop on a port without a budget, an endpoint without a required time, a register without a clock, a loop or a
# broken generated clock. check_setup also lists the forwarded clock's port and the asynchronous inputs, whose
# paths only a set_max_delay bounds, so a listed port or pin passes when it is a clock's source or a timed
# path starts or ends on it.
proc check_constrained {} {
    tee -variable report {check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints \
        -no_clock -loops -generated_clocks}
    set clock_sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_sources [get_full_name $source]
        }
    }
    set faults {}
    set bounded {}
    set section ""
    foreach line [split $report \n] {
        if {[regexp {^Warning: (.*)$} $line -> section]} {
            if {![regexp {missing set_(in|out)put_delay|unconstrained endpoint} $section]} {
                lappend faults $section
            }
            continue
        }
        if {![regexp {^\s+(\S+)$} $line -> name] || $name in $clock_sources} continue
        set escaped [string map {[ \\[ ] \\]} $name]
        set port [get_ports -quiet $escaped]
        if {$port ne "" && [get_property $port direction] eq "input"} {
            set paths [sta::find_timing_paths -from $port -path_delay max]
        } elseif {$port ne ""} {
            set paths [sta::find_timing_paths -to $port -path_delay max]
        } else {
            set paths [sta::find_timing_paths -to [get_pins $escaped] -path_delay max]
        }
        if {[llength $paths]} {
            lappend bounded $name
        } else {
            regsub {^There (is|are) \d+ } [string trimright $section .] {} kind
            lappend faults "$kind: $name"
        }
    }
    if {[llength $faults]} {
        foreach fault $faults {
            puts "constraints: $fault"
        }
        error "constraints: check_setup found [llength $faults] faults"
    }
    set bounded [lsort -unique $bounded]
    puts "constraints: every port and endpoint constrained, every register clocked,\
        [llength $bounded] bounded by a max delay alone"
    puts "  bounded by a max delay alone: $bounded"
}

# Stop on a macro outside the die or core, on another macro, off the site and row grid, or not FIRM
proc check_macros {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set rows [$block getRows]
    set site_width [[[lindex $rows 0] getSite] getWidth]
    set row_height [[[lindex $rows 0] getSite] getHeight]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    if {[llength $macros] == 0} {
        error "macros: no macro in the design"
    }

    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ne "FIRM"} {
            lappend faults "$name is [$inst getPlacementStatus], not FIRM"
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            lappend faults "$name lies outside the die"
        } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
            lappend faults "$name at ([$box xMin], [$box yMin]) is off the site and row grid"
        }
        foreach other $macros {
            if {$other eq $inst || [$other getName] < $name} continue
            set other_box [$other getBBox]
            if {[$box xMax] > [$other_box xMin] && [$other_box xMax] > [$box xMin] &&
                [$box yMax] > [$other_box yMin] && [$other_box yMax] > [$box yMin]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults]} {
        foreach fault $faults {
            puts "macros: $fault"
        }
        error "macros: [llength $faults] illegal macro placements"
    }
    puts "macros: [llength $macros] macros FIRM, inside the core, on the grid and apart"
}

# Stop on a supply pin that is on no net, or on a grid with a shape or pin that the pads do not reach
proc check_supplies {} {
    set loose {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $loose]} {
        error "supplies: [llength $loose] supply pins on no net, first: [lindex $loose 0]"
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} connected] || !$connected} {
            error "supplies: $net has shapes or pins that its grid does not reach"
        }
    }
    puts "supplies: every supply pin on a net, VDD and VSS grids connected"
}
