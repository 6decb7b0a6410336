# Delay cells behind the test-mode inputs
# In capture the input link's pads and scan_en reach their registers on clk at 0 ns input delay, against a
# tree of about 4 ns at the slow corner and 2 ns at the fast one, and missed hold by up to 3.9 ns and 1.0 ns
# on the first routed chip (run record First routed chip). A chain of delay cells right behind each such pad,
# ahead of any fanout, pays that once per port. The slacks come from flow/test_hold.tcl on the routed design.
# Each dlygate4sd3 is counted at 0.50 ns at the slow corner and 0.24 ns at the fast one, below its delay at
# light load. At 0.55 ns, the seven cells behind scan_in[7] left sign-off's hold in capture 0.050 ns short at the
# slow corner, about 0.52 ns a cell on sign-off's extraction (run record Interface mends).
set margin 0.15
set delayed 0
set cells 0
set slack_file [open $out_dir/test_hold.txt]
foreach line [split [string trim [read $slack_file]] \n] {
    lassign $line port slow fast
    set count [expr {max(int(ceil((-$slow + $margin) / 0.50)), int(ceil((-$fast + $margin) / 0.24)), 0)}]
    if {$count == 0} continue

    # Find the pad's core-side net and the load nearest the pad
    set pad ""
    foreach iterm [[[$block findBTerm [string map {[ \\[ ] \\]} $port]] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad"} {
            set pad [$iterm getInst]
        }
    }
    set net [[$pad findITerm p2c] getNet]
    set load [lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    lassign [$load getAvgXY] found x y
    set name [string map {[ _ ] _} $port]
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets [$net getName]] \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name eco_test_hold_$name \
            -net_name eco_test_hold_${name}_net
    }
    incr delayed
    incr cells $count
}
close $slack_file

puts "eco: $cells delay cells behind $delayed test-mode inputs"
