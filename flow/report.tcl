# Placement reports
source [file dirname [info script]]/load.tcl
read_db $out_dir/3_3_placed.odb
read_sdc $::env(SDC_DIR)/func.sdc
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

# Estimate routing congestion
global_route -congestion_report_file $out_dir/place_congestion.rpt -allow_congestion -congestion_iterations 15 -verbose

# Report slack at the slow corner
estimate_parasitics -global_routing
note "placed slack after global routing, slow corner, func"
note "  WNS [format %.3f [sta::worst_slack -max -corner slow]] ns"
note "  TNS [format %.3f [sta::total_negative_slack -max -corner slow]] ns"
note "  hold WNS [format %.3f [sta::worst_slack -min -corner fast]] ns (fast corner)"
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $out_dir/place_paths.txt
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3 >> $out_dir/place_paths.txt

close $report_file

# Write the picture's source
write_def $out_dir/3_3_placed.def
