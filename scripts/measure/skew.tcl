# Core-domain clock skew
source [file dirname [info script]]/common.tcl
set corner [expr {[info exists ::env(MEASURE_CORNER)] ? $::env(MEASURE_CORNER) : "slow"}]
set target "skew $corner"
set limit 0.6

load_timing $target func $corner
require_clock_tree $target
set muxes [find_stagger_muxes $target]
set clock [get_clocks -quiet clk]
if {$clock eq ""} {
    cannot_run $target "no clock clk in func"
}
set half_period [expr {[get_property $clock period] / 2.0}]

# Sinks of clk: register clock pins by their active edge, and every clock pin of the macros. The edge lists
# of all_registers ignore case analysis, so each pin must also carry clk itself.
proc carries_clk {pin} {
    return [expr {[lsearch -exact [lmap found [get_property $pin clocks] {get_name $found}] clk] >= 0}]
}
set sinks {}
foreach {edge offset} [list rise 0.0 fall $half_period] {
    foreach pin [all_registers -${edge}_clock clk -clock_pins] {
        if {[carries_clk $pin]} {
            dict set sinks [get_full_name $pin] [list $pin $offset]
        }
    }
}
foreach macro [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {[carries_clk $pin]} {
            dict set sinks [get_full_name $pin] [list $pin 0.0]
        }
    }
}
if {[dict size $sinks] == 0} {
    cannot_run $target "no clock pin of clk"
}

# Take the late arrival of each pin's active transition less the time of the clk edge that caused it.
# Only the low-enable latches open on a falling pin.
set latencies {}
set group_of_net {}
foreach name [dict keys $sinks] {
    lassign [dict get $sinks $name] pin offset
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set transition [expr {[string match sg13g2_dll* $cell] ? "fall" : "rise"}]
    set arrival [get_property $pin arrival_max_$transition]
    if {![string is double -strict $arrival] || $arrival < -1e20 || $arrival > 1e20} {
        cannot_run $target "no arrival of clk at $name"
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {![dict exists $group_of_net $net]} {
        set sources [stagger_sources $net $muxes]
        dict set group_of_net $net [expr {[llength $sources] == 1 ? [lsearch $muxes [lindex $sources 0]] : "none"}]
    }
    lappend latencies [list [expr {$arrival - $offset}] $name [dict get $group_of_net $net]]
}
set latencies [lsort -real -index 0 $latencies]

# Report each shift group
foreach group {0 1 2 3 4 5 none} {
    set members [lsearch -all -inline -exact -index 2 $latencies $group]
    if {[llength $members] == 0} continue
    puts [format "%s: group %-4s %5d pins, latency %.3f to %.3f ns" $target $group [llength $members] \
        [lindex $members 0 0] [lindex $members end 0]]
}
lassign [lindex $latencies 0] earliest earliest_pin
lassign [lindex $latencies end] latest latest_pin
puts [format "%s: earliest %.3f ns at %s" $target $earliest $earliest_pin]
puts [format "%s: latest   %.3f ns at %s" $target $latest $latest_pin]

set skew [expr {$latest - $earliest}]
verdict $target [expr {$skew <= $limit}] \
    [format "%.3f ns between %d clock pins of clk in func, late arrivals (limit %.1f ns)" \
        $skew [llength $latencies] $limit]
