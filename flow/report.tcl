# Placement reports
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/shift_groups.tcl
read_db $out_dir/3_3_placed.odb
read_constraints $::env(SDC_DIR)/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set report_file [open $out_dir/place_report.txt w]
proc note {line} {
    puts $line
    puts $::report_file $line
}

# Count cells per unit, by the first level of hierarchy below the core
set units {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [string match sg13g2_IOPad* [$master getName]]} continue
    if {[$master getType] ne "CORE"} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_core\.([^.]+)\.} $name -> unit]} {
        regsub {\[\d+\]$} $unit {} unit
    } else {
        set unit "(buffers and top)"
    }
    dict incr units $unit
}
note "cells per unit"
foreach unit [lsort [dict keys $units]] {
    note [format "  %-24s %6d" $unit [dict get $units $unit]]
}

# Measure the cell area in each region between the macros
proc area_in {left bottom right top} {
    set cells 0.0
    set rows 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        lassign [lmap value [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]] {expr {$value / $::dbu}}] x y
        if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
            set cells [expr {$cells + [$master getWidth] * [$master getHeight] / $::dbu / $::dbu}]
        }
    }
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set row_left [expr {max($left, [$box xMin] / $::dbu)}]
        set row_right [expr {min($right, [$box xMax] / $::dbu)}]
        set row_y [expr {[$box yMin] / $::dbu}]
        if {$row_right > $row_left && $row_y >= $bottom && $row_y < $top} {
            set rows [expr {$rows + ($row_right - $row_left) * [$box dy] / $::dbu}]
        }
    }
    return [list $cells $rows]
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict set macros [string map {\\ {}} [$inst getName]] \
            [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $dbu}}]
    }
}
proc macro_box {pattern} {
    foreach name [dict keys $::macros] {
        if {[string match $pattern $name]} {
            return [dict get $::macros $name]
        }
    }
    error "no macro matches $pattern"
}

# Measure utilization of the area that macros and their halos leave free
set halo 10.0
set core [$block getCoreArea]
set free_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        set free_area [expr {$free_area - ([$box getDX] / $dbu + 2 * $halo) * ([$box getDY] / $dbu + 2 * $halo)}]
    } elseif {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
}
note [format "utilization %.1f%% (%.0f um2 of cells in %.0f um2 free of macros and halos)" \
    [expr {100 * $cell_area / $free_area}] $cell_area $free_area]

note "region densities (cell area over row area)"
for {set axis 0} {$axis < 6} {incr axis} {
    lassign [macro_box "*u_ff\\\[$axis\\\]*"] left ff_bottom right
    lassign [macro_box "*u_err\\\[$axis\\\]*"] - - - err_top
    lassign [area_in $left $err_top $right $ff_bottom] cells rows
    note [format "  lane %d channel   %5.1f%%  (%.0f of %.0f um2)" $axis [expr {100 * $cells / $rows}] $cells $rows]
}
set core [$block getCoreArea]
lassign [macro_box "*u_ff\\\[0\\\]*"] - - spine_left
lassign [macro_box "*u_ff\\\[3\\\]*"] spine_right
lassign [area_in $spine_left [expr {[$core yMin] / $dbu}] $spine_right [expr {[$core yMax] / $dbu}]] cells rows
note [format "  spine            %5.1f%%  (%.0f of %.0f um2)" [expr {100 * $cells / $rows}] $cells $rows]
lassign [area_in [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] [expr {[$core xMax] / $dbu}] \
    [expr {[$core yMax] / $dbu}]] cells rows
note [format "  whole core       %5.1f%%  (%.0f of %.0f um2)" [expr {100 * $cells / $rows}] $cells $rows]

# Count the scan registers of each shift group
set group_sizes {}
dict for {name entry} [shift_groups $block] {
    dict incr group_sizes [lindex $entry 0]
}
set scan_total [tcl::mathop::+ {*}[dict values $group_sizes]]
note "shift groups (registers on each stagger mux, of $scan_total)"
foreach group [lsort -integer [dict keys $group_sizes]] {
    set size [dict get $group_sizes $group]
    note [format "  group %d  %5d  %4.1f%%" $group $size [expr {100.0 * $size / $scan_total}]]
}

# Report slack with placement parasitics
estimate_parasitics -placement
note "slack with placement parasitics, func"
note "  setup WNS [format %.3f [sta::worst_slack -max -corner slow]] ns, TNS [format %.3f [sta::total_negative_slack -max -corner slow]] ns (slow corner)"
note "  hold WNS [format %.3f [sta::worst_slack -min -corner fast]] ns (fast corner, ideal clocks)"

# Draw the placement density, with the supply nets hidden
set picture_options {-width 700 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false}}
save_image {*}$picture_options -display_option {{Heat Maps/Placement Density} true} $out_dir/placed.png

# Route globally, and report and draw the congestion
global_route -congestion_report_file $out_dir/place_congestion.rpt -allow_congestion -congestion_iterations 15 -verbose
save_image {*}$picture_options -display_option {{Heat Maps/Routing Congestion} true} $out_dir/congestion.png

# Report slack with global-route parasitics
estimate_parasitics -global_routing
note "slack after global routing, func"
note "  setup WNS [format %.3f [sta::worst_slack -max -corner slow]] ns, TNS [format %.3f [sta::total_negative_slack -max -corner slow]] ns (slow corner)"
note "  hold WNS [format %.3f [sta::worst_slack -min -corner fast]] ns (fast corner, ideal clocks)"
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $out_dir/place_paths.txt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $out_dir/place_paths.txt

close $report_file
