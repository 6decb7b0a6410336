# Clock-path slew
source [file dirname [info script]]/common.tcl
set mode [expr {[info exists ::env(MEASURE_MODE)] ? $::env(MEASURE_MODE) : "func"}]
set corner [expr {[info exists ::env(MEASURE_CORNER)] ? $::env(MEASURE_CORNER) : "slow"}]
set target "clock_slew $mode $corner"

load_timing $target $mode $corner
require_clock_tree $target

# Read the clock-path limits back from the constraints as the timer holds them. Every
# set_max_transition line must be understood, so that no limit is missed.
close [file tempfile written]
write_sdc -no_timestamp $written
set handle [open $written]
set lines [split [read $handle] \n]
close $handle
file delete $written
set limits {}
foreach line $lines {
    if {![string match set_max_transition* $line]} continue
    if {[regexp {^set_max_transition -clock_path(?: -(rise|fall))? (\S+) \[get_clocks \{([^\}]+)\}\]$} $line -> \
            transition value clocks] && [string is double -strict $value]} {
        foreach name $clocks {
            foreach edge [expr {$transition eq "" ? {rise fall} : [list $transition]}] {
                if {![dict exists $limits $name $edge] || $value < [dict get $limits $name $edge]} {
                    dict set limits $name $edge $value
                }
            }
        }
    } elseif {![regexp {^set_max_transition(?: -data_path)?(?: -(?:rise|fall))? \S+ \[(?:current_design|get_\w+ .*)\]$} $line]} {
        cannot_run $target "unparsed line in the constraints: $line"
    }
}
if {[dict size $limits]} {
    dict for {name edges} $limits {
        puts [format "%s: limit on %s: %s" $target $name [join [lmap {edge value} $edges {format "%s %.0f ps" $edge [expr {1000 * $value}]}] ", "]]
    }
} else {
    puts "$target: the constraints set no clock-path transition limit"
}

# Read the slew at every pin of every clock net. The outer pins of the pads belong to the board, and a
# forwarded clock there is judged by its load, not by the tree's limit.
set pins 0
set board_pins 0
set worst 0.0
set worst_place ""
set over {}
foreach net [sta::find_all_clk_nets] {
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match bondpad* $cell] || ([string match sg13g2_IOPad* $cell] && [get_property $pin lib_pin_name] eq "pad")} {
            incr board_pins
            continue
        }
        incr pins
        set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
        foreach edge {rise fall} {
            set slew [get_property $pin slew_max_$edge]
            if {![string is double -strict $slew]} {
                cannot_run $target "no slew at [get_full_name $pin]"
            }
            if {$slew > $worst} {
                set worst $slew
                set worst_place "[get_full_name $pin] ($edge)"
            }
            set limit ""
            foreach clock $clocks {
                if {[dict exists $limits $clock $edge]} {
                    set value [dict get $limits $clock $edge]
                    if {$limit eq "" || $value < $limit} {
                        set limit $value
                    }
                }
            }
            if {$limit ne "" && $slew > $limit} {
                lappend over [list $slew $limit "[get_full_name $pin] ($edge)"]
            }
        }
    }
}
if {$pins == 0} {
    cannot_run $target "no pin on the clock network"
}

# Report the worst pins over their limit
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
    lassign $entry slew limit place
    puts [format "%s: over: %.0f ps, limit %.0f ps, at %s" $target [expr {1000 * $slew}] [expr {1000 * $limit}] $place]
}
puts "$target: $pins pins on the clock network, $board_pins pad pins on the board side left out"
set figure [format "worst %.0f ps at %s" [expr {1000 * $worst}] $worst_place]
if {[dict size $limits] == 0} {
    verdict $target 1 "$figure, no clock-path limit set"
}
verdict $target [expr {[llength $over] == 0}] "$figure, [llength $over] pin transitions over the limit"
