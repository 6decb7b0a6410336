# Hold buffer area
source [file dirname [info script]]/common.tcl
set target hold_buffers
read_database $target

set limit 10.0

# repair_timing -hold names every cell that it inserts hold1, hold2 and so on, and the resizer keeps the
# name when it later sizes one. Such a name on anything but a buffer or delay cell means another tool
# named it, and the count cannot be trusted.
set total 0.0
set hold_area 0.0
set hold_cells 0
set masters {}
foreach inst [$block getInsts] {
    if {![is_standard_cell $inst]} continue
    set area [cell_area $inst]
    set total [expr {$total + $area}]
    if {![regexp {^hold\d+$} [plain [$inst getName]]]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf_|dlygate)} $master]} {
        cannot_run $target "[plain [$inst getName]] is named as a hold buffer but is a $master"
    }
    incr hold_cells
    dict incr masters $master
    set hold_area [expr {$hold_area + $area}]
}
if {$total == 0} {
    cannot_run $target "no standard cell"
}

# Report the mix
dict for {master count} $masters {
    puts [format "%s: %6d %s" $target $count $master]
}
if {$hold_cells == 0} {
    puts "$target: no hold buffer in this database"
}

set share [expr {100.0 * $hold_area / $total}]
verdict $target [expr {$share <= $limit}] \
    [format "%d hold buffers, %.0f of %.0f um2, %.2f%% of the standard-cell area (limit %.0f%%)" \
        $hold_cells $hold_area $total $share $limit]
