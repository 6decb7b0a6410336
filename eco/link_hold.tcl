# Delay cells ahead of the output link's registers that miss hold
# Each endpoint is brought to 0.1 ns of hold slack. At 0.05 ns, olink_data[6] ended 2 ps short at the fast corner
# once the second ECO round had rerouted around it.
# The slacks come from flow/link_hold.tcl, with one corner loaded per session. Each dlygate4sd1 is counted at
# 0.08 ns, its delay at the fast corner under light load.
set slacks {}
foreach corner {slow fast} {
    set slack_file [open $out_dir/link_hold_$corner.txt]
    foreach line [split [string trim [read $slack_file]] \n] {
        if {$line eq ""} continue
        lassign $line pin slack
        if {![dict exists $slacks $pin] || [dict get $slacks $pin] > $slack} {
            dict set slacks $pin $slack
        }
    }
    close $slack_file
}
set cells 0
dict for {pin slack} $slacks {
    set count [expr {int(ceil((0.1 - $slack) / 0.08))}]
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [get_pins $pin] -buffer_name eco_link_hold \
            -net_name eco_link_hold_net
        incr cells
    }
}
# Mark them dont_touch, so that no later repair sizes them up into buffers, as the setup repair of the skew
# balance run's later rounds did with delay cells behind a test-mode input (eco/test_hold.tcl)
foreach inst [$block getInsts] {
    if {[string match eco_link_hold* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
puts "eco: $cells delay cells ahead of [dict size $slacks] output link endpoints"
