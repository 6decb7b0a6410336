# Macro placement
source [file dirname [info script]]/load.tcl
read_db $out_dir/2_1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set row_height 3.78
set site_width 0.48

# Find the memories by their role in the data flow
set feedforward {}
set error {}
set coefficient {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {u_ff\\?\[(\d+)\\?\]} $name -> axis]} {
        dict set feedforward $axis $inst
    } elseif {[regexp {u_err\\?\[(\d+)\\?\]} $name -> axis]} {
        dict set error $axis $inst
    } elseif {[regexp {u_coef(\d+)} $name -> index]} {
        dict set coefficient $index $inst
    } else {
        error "macro $name has no place in the floorplan"
    }
}
if {[dict size $feedforward] != 6 || [dict size $error] != 6 || [dict size $coefficient] != 2} {
    error "expected six feedforward, six error and two coefficient macros"
}

# Snap down onto the site and row grid, so that stacking from the top only ever widens a gap
proc snap {value origin pitch} {
    return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

# Place by the database rather than place_macro, which moves a macro off the site grid to align a few of
# its pins with the tracks (11 of 346 here) and so leaves its halo edges between sites
proc place_memory {inst x y orientation} {
    set x [snap $x $::core_left $::site_width]
    set y [snap $y $::core_bottom $::row_height]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "placed %-36s %-3s at (%8.2f, %8.2f)" [$inst getName] $orientation $x $y]
    return $y
}

# Stack the axis strips in two columns. In each strip the feedforward macro has its pins down and faces the
# error macro, mirrored with its pins up, across the lane channel. Strips of a column stand back to back. The
# columns stand flush with the core's sides and top: a gap there narrower than the halo would keep no rows,
# yet the global placer would fill it, and legalizing then moved cells up to 800 um.
set channel 150
set back_gap 20
foreach column {0 1} {
    set macro_width [expr {[[[dict get $feedforward 0] getMaster] getWidth] / double($dbu)}]
    if {$column == 0} {
        set x $core_left
    } else {
        set x [expr {$core_right - $macro_width}]
    }
    set top $core_top
    foreach strip {0 1 2} {
        set axis [expr {3 * $column + $strip}]
        set ff [dict get $feedforward $axis]
        set err [dict get $error $axis]
        set height [expr {[[$ff getMaster] getHeight] / double($dbu)}]
        set ff_y [place_memory $ff $x [expr {$top - $height}] R0]
        set err_y [place_memory $err $x [expr {$ff_y - $channel - $height}] MX]
        set top [expr {$err_y - $back_gap}]
    }

    # Put the coefficient memory at the foot of its column, pins down towards the south channel
    set coef [dict get $coefficient $column]
    set height [expr {[[$coef getMaster] getHeight] / double($dbu)}]
    place_memory $coef $x [expr {$top - $height}] R0
}

# Check the placement
source [file dirname [info script]]/checks.tcl
check_macros

# Keep cells 10 um clear of every macro, and drop row ends too short to reach a strap
set halo 10
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 20

# Block the halos for the global placer too, which sees the core but not the rows
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set margin [expr {round($halo * $dbu)}]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $margin, [$core xMin])}] [expr {max([$box yMin] - $margin, [$core yMin])}] \
        [expr {min([$box xMax] + $margin, [$core xMax])}] [expr {min([$box yMax] + $margin, [$core yMax])}]
}

write_db $out_dir/2_2_macros.odb
