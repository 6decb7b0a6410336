# Electrical, setup and hold repair on the routed design
# On the routed chip's extracted parasitics, 611 pins were over their slew limit at the slow corner, some nets
# over 0.8 pF on a small driver, setup missed by up to 5.9 ns behind those nets, and about 900 endpoints, most
# of them macro inputs (A_DIN, A_ADDR, A_BM), missed hold by up to 0.7 ns (run record First routed chip).

# Time both corners on the routed design's extraction, made in a session of its own: the extractor drops the
# router's patches, and after an extraction in this session the router refused 36 wires (DRT-1010)
foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/5_2_route.spef
}

# Keep the output link's divided clocks out of the repair. With both corners in one session their latency up to
# the divider takes the slow corner's value at the fast one, and the repair would chase misses of 3 ns that a
# session with one corner, like sign-off, does not show.
set_false_path -to [get_clocks olink_*]
set_false_path -from [get_clocks olink_*]

# Note every cell's master and every net's pins before the repair, so that only new and changed cells move and
# only changed nets lose their wires
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
set pins_before {}
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}

# Buffer the long nets to the kit's slew, capacitance and fanout limits
repair_design

# Repair setup at the slow corner by buffering and sizing, then hold with buffers alone
repair_timing -setup -repair_tns 100 -skip_gate_cloning -skip_buffer_removal -skip_last_gasp -skip_vt_swap
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 10 -match_cell_footprint -skip_pin_swap \
    -skip_gate_cloning -skip_size_down -skip_buffer_removal -skip_last_gasp -skip_vt_swap

# Delay the one output beat register that misses hold against its own divided clock, by 0.15 ns at the slow
# corner and 0.09 ns at the fast one when each corner is timed alone
foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq {u_core.u_olink.olink_data[10]$_DFF_PN0_}} {
        insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [get_pins -of_objects [get_cells [$inst getName]] \
            -filter "lib_pin_name == D"] -buffer_name eco_olink_hold -net_name eco_olink_hold
    }
}

# Hold the unchanged cells in place, and reroute every net whose pins or cells changed
set new_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend ::locked_cells $inst
        }
        continue
    }
    incr new_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            touch_net $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        touch_net $net
    }
}
puts "eco: repairs added or changed $new_cells cells"
