# Supply feed points for sign-off's IR check
source [file dirname [info script]]/load.tcl
read_db $::env(SOURCES_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the core ring's sides of each supply: the wires of its net that run the full height or width of the core
proc ring_sides {net} {
    set sides {}
    foreach swire [[$::block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getWireShapeType] ne "RING"} continue
            lappend sides [list [[$wire getTechLayer] getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
    }
    return $sides
}

# Feed each supply on its ring at the point nearest each of its pads, where the pad's straps reach the ring
foreach {net pad_master} {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss} {
    set sides [ring_sides $net]
    if {[llength $sides] == 0} {
        error "power sources: $net has no core ring"
    }
    set points {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $pad_master} continue
        set box [$inst getBBox]
        set pad_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pad_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best ""
        foreach side $sides {
            lassign $side layer left bottom right top
            set x [expr {min(max($pad_x, $left), $right)}]
            set y [expr {min(max($pad_y, $bottom), $top)}]
            set distance [expr {hypot($x - $pad_x, $y - $pad_y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set x [expr {min(max($x, $left + 1000), $right - 1000)}]
                set y [expr {min(max($y, $bottom + 1000), $top - 1000)}]
                set best [list $distance $layer $x $y]
            }
        }
        lassign $best - layer x y
        lappend points [format {["%s", %.1f, %.1f]} $layer [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    if {[llength $points] != 6} {
        error "power sources: found [llength $points] $pad_master pads, expected six"
    }
    puts "sources.$net = \[[join $points {, }]\]"
}
