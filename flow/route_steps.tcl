# Routing steps shared by the routing and ECO stages

# Route in detail. The router can stop on a pin that has lost its access point (DRT-1231), on a net that no
# edit touched, so those nets lose their wires and the router runs again. ROUTE_ITERATIONS cuts the router's
# search short, for trials only.
proc route_detail {report} {
    set limit [expr {$::env(ROUTE_ITERATIONS) ne "" ? [list -droute_end_iter $::env(ROUTE_ITERATIONS)] : {}}]
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {tee -variable output [list detailed_route -output_drc $report -verbose 1 {*}$limit]}]} break
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
        if {$attempt > 2 || [llength $pins] == 0} {
            error "router: detailed routing failed"
        }
        foreach {match name} $pins {
            set net [[[ord::get_db_block] findITerm $name] getNet]
            puts "router: rerouting [$net getName], whose pin $name lost its access point"
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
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

# Route, then repair antennas and route again, twice at most
proc route_and_protect {name} {
    route_detail $::out_dir/${name}_drc.rpt
    for {set round 1} {$round <= 2} {incr round} {
        if {[repair_routed_antennas $::out_dir/${name}_antennas.rpt] == 0} break
        route_detail $::out_dir/${name}_drc.rpt
    }
    puts "antennas: [check_antennas -report_file $::out_dir/${name}_antennas.rpt] nets over the limit after $name"
    puts "router: [detailed_route_num_drvs] violations after $name"
}
