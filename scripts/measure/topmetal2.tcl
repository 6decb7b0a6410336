# TopMetal2 wide-line spacing in the database
source [file dirname [info script]]/common.tcl
set target topmetal2
read_database $target

# The kit's TM2.bR
set wide 5.0
set spacing 5.0
set run 50.0

# Collect the TopMetal2 shapes of the special wires. Signals reach TopMetal2 only at the bond pads, inside the
# pad ring and a few microns wide, and topmetal2_gds checks every shape of the GDS as well.
set dbu [$block getDbUnitsPerMicron]
set shapes {}
foreach net [$block getNets] {
    set name [plain [$net getName]]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name]
            }
        }
    }
}
if {[llength $shapes] == 0} {
    cannot_run $target "no TopMetal2 shape in the database"
}

# Join pieces of one line: same net, same cross-section, overlapping or abutting along the line
set joined 1
while {$joined} {
    set joined 0
    set count [llength $shapes]
    for {set i 0} {$i < $count && !$joined} {incr i} {
        lassign [lindex $shapes $i] ax0 ay0 ax1 ay1 anet
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $shapes $j] bx0 by0 bx1 by1 bnet
            if {$anet ne $bnet} continue
            if {$ay0 == $by0 && $ay1 == $by1 && $bx0 <= $ax1 && $ax0 <= $bx1} {
                set merged [list [expr {min($ax0, $bx0)}] $ay0 [expr {max($ax1, $bx1)}] $ay1 $anet]
            } elseif {$ax0 == $bx0 && $ax1 == $bx1 && $by0 <= $ay1 && $ay0 <= $by1} {
                set merged [list $ax0 [expr {min($ay0, $by0)}] $ax1 [expr {max($ay1, $by1)}] $anet]
            } else {
                continue
            }
            set shapes [lreplace [lreplace $shapes $j $j] $i $i $merged]
            set joined 1
            break
        }
    }
}

set wide_dbu [expr {round($wide * $dbu)}]
set run_dbu [expr {round($run * $dbu)}]
set wide_count 0
foreach shape $shapes {
    lassign $shape x0 y0 x1 y1
    if {min($x1 - $x0, $y1 - $y0) > $wide_dbu} {
        incr wide_count
    }
}
puts "$target: [llength $shapes] TopMetal2 lines, $wide_count wider than $wide um"

# Subtract from a run the stretches where a third shape closes the gap, as a merged polygon has no space there
proc open_run {from to gap_low gap_high axis others} {
    set pieces [list [list $from $to]]
    foreach other $others {
        lassign $other x0 y0 x1 y1
        if {$axis eq "x"} {
            lassign [list $x0 $x1 $y0 $y1] along_low along_high across_low across_high
        } else {
            lassign [list $y0 $y1 $x0 $x1] along_low along_high across_low across_high
        }
        if {$across_low > $gap_low || $across_high < $gap_high} continue
        set cut {}
        foreach piece $pieces {
            lassign $piece low high
            if {$along_high <= $low || $along_low >= $high} {
                lappend cut $piece
                continue
            }
            if {$along_low > $low} {
                lappend cut [list $low $along_low]
            }
            if {$along_high < $high} {
                lappend cut [list $along_high $high]
            }
        }
        set pieces $cut
    }
    set longest 0
    foreach piece $pieces {
        set longest [expr {max($longest, [lindex $piece 1] - [lindex $piece 0])}]
    }
    return $longest
}

# Measure every wide line against every other line that runs beside it for over 50 um. A pair of two wide
# lines is met twice and counted once.
set closest ""
set closest_place ""
set violations {}
set measured {}
set count [llength $shapes]
for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $shapes $i] ax0 ay0 ax1 ay1 anet
    if {min($ax1 - $ax0, $ay1 - $ay0) <= $wide_dbu} continue
    for {set j 0} {$j < $count} {incr j} {
        if {$j == $i || [dict exists $measured "$j $i"]} continue
        lassign [lindex $shapes $j] bx0 by0 bx1 by1 bnet
        set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
        set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        if {$gap_y > 0 && $gap_x < 0} {
            set from [expr {max($ax0, $bx0)}]
            set to [expr {min($ax1, $bx1)}]
            set gap_low [expr {min($ay1, $by1)}]
            set gap_high [expr {max($ay0, $by0)}]
            set gap $gap_y
            set axis x
        } elseif {$gap_x > 0 && $gap_y < 0} {
            set from [expr {max($ay0, $by0)}]
            set to [expr {min($ay1, $by1)}]
            set gap_low [expr {min($ax1, $bx1)}]
            set gap_high [expr {max($ax0, $bx0)}]
            set gap $gap_x
            set axis y
        } else {
            continue
        }
        if {$to - $from <= $run_dbu} continue
        if {[open_run $from $to $gap_low $gap_high $axis $shapes] <= $run_dbu} continue
        dict set measured "$i $j" 1
        set place [format "%s and %s at (%.2f, %.2f)" $anet $bnet [microns $ax0] [microns $ay0]]
        if {$closest eq "" || $gap < $closest} {
            set closest $gap
            set closest_place $place
        }
        if {$gap < $spacing * $dbu} {
            lappend violations [format "%.2f um, %s" [microns $gap] $place]
        }
    }
}

foreach violation [lrange $violations 0 9] {
    puts "$target: too close: $violation"
}
if {$closest eq ""} {
    verdict $target 1 "no TopMetal2 lines run side by side over $run um with one wider than $wide um"
}
verdict $target [expr {[llength $violations] == 0}] \
    [format "closest run beside a wide line %.2f um (%s), pairs closer than %.0f um: %d (limit %.0f um where one line is wider than %.0f um over %.0f um)" \
        [microns $closest] $closest_place $spacing [llength $violations] $spacing $wide $run]
