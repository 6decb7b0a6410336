# Routing checks shared by the routing and ECO stages

# Count the violations in a detailed router's report
proc route_violations {report} {
    if {![file exists $report]} {
        return 0
    }
    set stream [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
    return $count
}

# Repair antenna violations with diodes, which need room that the fill cells give back
proc repair_routed_antennas {report} {
    set nets [check_antennas -report_file $report]
    if {$nets == 0} {
        return 0
    }
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    return $nets
}
