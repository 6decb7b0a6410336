# Core utilization
source [file dirname [info script]]/common.tcl
set target utilization
read_database $target

# Targets of the floorplan
set planned 53.0
set band 3.0
set halo 10.0

# Sum the placed standard cells
set cell_area 0.0
set placed 0
set unplaced 0
foreach inst [$block getInsts] {
    if {![is_standard_cell $inst]} continue
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        incr unplaced
        continue
    }
    incr placed
    set cell_area [expr {$cell_area + [cell_area $inst]}]
}
if {$unplaced} {
    cannot_run $target "$unplaced standard cells are not placed"
}
if {$placed == 0} {
    cannot_run $target "no placed standard cell"
}

# Take each macro grown by its halo and clipped to the core
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {microns $value}]
lassign $core_box core_left core_bottom core_right core_top
set blocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocks [list \
        [expr {max($core_left, [microns [$box xMin]] - $halo)}] \
        [expr {max($core_bottom, [microns [$box yMin]] - $halo)}] \
        [expr {min($core_right, [microns [$box xMax]] + $halo)}] \
        [expr {min($core_top, [microns [$box yMax]] + $halo)}]]
}
puts "$target: $placed standard cells, [llength $blocks] macros"

# Add up the union of those boxes on the grid of their own edges, so that halos that meet count once
set xs [lsort -real -unique [concat {*}[lmap box $blocks {list [lindex $box 0] [lindex $box 2]}]]]
set ys [lsort -real -unique [concat {*}[lmap box $blocks {list [lindex $box 1] [lindex $box 3]}]]]
set blocked 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2}]
        foreach box $blocks {
            lassign $box left bottom right top
            if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
                set blocked [expr {$blocked + ([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
                break
            }
        }
    }
}

set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set free [expr {$core_area - $blocked}]
if {$free <= 0} {
    cannot_run $target "macros and halos cover the core"
}
set utilization [expr {100.0 * $cell_area / $free}]
puts [format "%s: cells %.0f um2, core %.0f um2, macros with halos %.0f um2, free %.0f um2" \
    $target $cell_area $core_area $blocked $free]

verdict $target [expr {abs($utilization - $planned) <= $band}] \
    [format "%.1f%% of the core free of macros and %.0f um halos (target %.0f%%, within %.0f points)" \
        $utilization $halo $planned $band]
