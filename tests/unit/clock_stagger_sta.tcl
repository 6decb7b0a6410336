# Stagger step delays of clock_stagger

set corner $env(STAGGER_CORNER)
set liberty $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_${corner}.lib
read_liberty $liberty
read_verilog $env(STAGGER_NETLIST)
link_design clock_stagger

# time clk to the group outputs as data paths
create_clock -name reference -period 40
set_input_delay 0 -clock reference [get_ports clk]
set_input_transition 0.1 [get_ports clk]
set_output_delay 0 -clock reference [get_ports clk_group*]
set_load 0.01 [get_ports clk_group*]

proc arrival {group edge delay} {
    set path [find_timing_paths -from [get_ports clk] -${edge}_to [get_ports "clk_group\[$group\]"] -path_delay $delay]
    return [sta::format_time [[lindex $path 0] data_arrival_time] 4]
}

set errors 0

# check shift: every step at least 0.5 ns fast, at most 1.5 ns slow
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
foreach edge {rise fall} {
    for {set group 1} {$group < 6} {incr group} {
        set step_min [expr {[arrival $group $edge min] - [arrival [expr {$group - 1}] $edge min]}]
        set step_max [expr {[arrival $group $edge max] - [arrival [expr {$group - 1}] $edge max]}]
        puts [format "%s shift group %d %s step %.3f to %.3f ns" $corner $group $edge $step_min $step_max]
        if {[string match fast* $corner] && $step_min < 0.5} {
            puts "FAIL step below 0.5 ns at the fast corner"
            incr errors
        }
        if {[string match slow* $corner] && $step_max > 1.5} {
            puts "FAIL step above 1.5 ns at the slow corner"
            incr errors
        }
    }
}
set largest [expr {max([arrival 5 rise max] - [arrival 0 rise max], [arrival 5 fall max] - [arrival 0 fall max])}]
puts [format "%s shift largest stagger %.3f ns" $corner $largest]

# check functional and capture: no stagger
foreach mode {{0 0 func} {1 0 capture}} {
    lassign $mode test_mode scan_en name
    set_case_analysis $test_mode [get_ports test_mode]
    set_case_analysis $scan_en [get_ports scan_en]
    foreach edge {rise fall} {
        set arrivals {}
        for {set group 0} {$group < 6} {incr group} {
            lappend arrivals [arrival $group $edge max]
        }
        set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
        puts [format "%s %s %s spread %.3f ns" $corner $name $edge $spread]
        if {$spread > 0.01} {
            puts "FAIL groups staggered outside shift"
            incr errors
        }
    }
}

if {$errors > 0} {
    puts "clock_stagger_sta: $corner FAILED with $errors errors"
    exit 1
}
puts "clock_stagger_sta: $corner passed"
exit 0
