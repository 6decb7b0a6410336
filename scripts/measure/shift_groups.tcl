# Largest shift group
source [file dirname [info script]]/common.tcl
set target shift_groups
read_database $target

set limit 30.0
set muxes [find_stagger_muxes $target]

# Trace the clock pin of every scan flip-flop back to its stagger mux
set counts [lrepeat 6 0]
set total 0
set lost {}
set by_net {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    incr total
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $by_net $net]} {
        dict set by_net $net [stagger_sources $net $muxes]
    }
    set sources [dict get $by_net $net]
    if {[llength $sources] != 1} {
        lappend lost "[plain [$inst getName]] ([llength $sources] stagger muxes)"
        continue
    }
    set group [lsearch $muxes [lindex $sources 0]]
    lset counts $group [expr {[lindex $counts $group] + 1}]
}
if {$total == 0} {
    cannot_run $target "no scan flip-flop"
}

# Report each group
set largest 0
for {set group 0} {$group < 6} {incr group} {
    set count [lindex $counts $group]
    set share [expr {100.0 * $count / $total}]
    puts [format "%s: group %d  %5d scan flip-flops  %5.1f%%" $target $group $count $share]
    if {$share > [expr {100.0 * [lindex $counts $largest] / $total}]} {
        set largest $group
    }
}
set share [expr {100.0 * [lindex $counts $largest] / $total}]

# A scan flip-flop outside every group shifts on no staggered edge
if {[llength $lost]} {
    puts "$target: [llength $lost] scan flip-flops on no single group, first: [lrange $lost 0 4]"
}
verdict $target [expr {$share <= $limit && [llength $lost] == 0}] \
    [format "largest group %d with %d of %d scan flip-flops, %.1f%% (limit %.0f%%), %d on no group" \
        $largest [lindex $counts $largest] $total $share $limit [llength $lost]]
