# Shift groups of the clock network

# Follow a net back through buffers and delay cells to the net that drives them
proc net_behind_buffers {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return NULL
}

# Find the stagger muxes, the clock muxes whose two inputs both come from the clk pad, ordered by the delay
# cells ahead of their shifted input. Tree buffers on the way are not counted, so the order holds after the
# clock tree too.
proc stagger_muxes {block} {
    set clock_net ""
    foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_IOPadIn"} {
            set clock_net [[[$iterm getInst] findITerm p2c] getNet]
        }
    }
    set found {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_mux2* [[$inst getMaster] getName]]} continue
        if {[net_behind_buffers [[$inst findITerm A0] getNet]] ne $clock_net} continue
        if {[net_behind_buffers [[$inst findITerm A1] getNet]] ne $clock_net} continue
        set steps 0
        set net [[$inst findITerm A1] getNet]
        while {$net ne $clock_net} {
            set driver [[$net getFirstOutput] getInst]
            if {[string match sg13g2_dlygate* [[$driver getMaster] getName]]} {
                incr steps
            }
            set net [[$driver findITerm A] getNet]
        }
        lappend found [list $steps $inst]
    }
    if {[llength $found] != 6} {
        error "found [llength $found] stagger muxes on clk, expected six"
    }
    set found [lsort -integer -index 0 $found]
    set depths [lmap entry $found {lindex $entry 0}]
    if {[llength [lsort -unique $depths]] != 6} {
        error "stagger muxes have delay lines of $depths cells, expected six different lengths"
    }
    return [lmap entry $found {lindex $entry 1}]
}

# Walk down from each stagger mux through buffers, inverters, clock gates and test clock muxes to the registers,
# and return for each register its group, counted from the earliest clock, and whether its clock is inverted
proc shift_groups {block} {
    set groups {}
    set group 0
    foreach mux [stagger_muxes $block] {
        set waiting [list [list [[$mux findITerm X] getNet] 0]]
        while {[llength $waiting]} {
            set waiting [lassign $waiting entry]
            lassign $entry net inverted
            if {$net eq "NULL"} continue
            foreach sink [$net getITerms] {
                if {![$sink isInputSignal]} continue
                set inst [$sink getInst]
                set master [[$inst getMaster] getName]
                set pin [[$sink getMTerm] getName]
                if {[regexp {^sg13g2_s?dfrbp} $master] && $pin eq "CLK"} {
                    dict set groups [$inst getName] [list $group $inverted]
                } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                    lappend waiting [list [[$inst findITerm X] getNet] $inverted]
                } elseif {[regexp {^sg13g2_inv_} $master]} {
                    lappend waiting [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
                } elseif {[string match sg13g2_*lgcp* $master] && $pin eq "CLK"} {
                    lappend waiting [list [[$inst findITerm GCLK] getNet] $inverted]
                } elseif {[string match sg13g2_mux2* $master] && $pin in {A0 A1}} {
                    lappend waiting [list [[$inst findITerm X] getNet] $inverted]
                }
            }
        }
        incr group
    }
    return $groups
}
