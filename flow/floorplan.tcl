# Floorplan and pad ring
source [file dirname [info script]]/load.tcl

# Read the physical views and the netlist
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach macro $::env(SRAM_MACROS) {
    read_lef $platform/lef/$macro.lef
}
read_verilog $out_dir/1_synth.v
link_design $::env(TOP)

# Size the die from the pads and the core from the macro columns, centred and snapped to the row grid
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set site_width 0.48
set row_height 3.78
set core_width [expr {floor($::env(CORE_WIDTH) / $site_width) * $site_width}]
set core_height [expr {floor($::env(CORE_HEIGHT) / $row_height) * $row_height}]
set core_x [expr {round(($die_width - $core_width) / 2.0 / $site_width) * $site_width}]
set core_y [expr {round(($die_height - $core_height) / 2.0 / $row_height) * $row_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# Put routing tracks on the cell grid
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Find the cells of the clock wrappers and mark their buffers and delay cells dont_touch, so that no buffer
# removal or repair takes them. Their supplies are connected first, because global_connect leaves out a
# dont_touch cell. The muxes, gates and the shift select stay free, since the pad buffering after placement
# moves their test pins.
set supply_nets {}
foreach {name type} {VDD POWER VSS GROUND} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $net setSpecial
        $net setSigType $type
    }
    dict set supply_nets $type $net
}
set clock_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    set leaf [lindex [split [string map {\\ {}} [$inst getName]] .] end]
    set master [[$inst getMaster] getName]
    if {$leaf in {u_buf u_gate u_mux u_shift_select u_delay_first u_delay_second u_delay_third} &&
            [regexp {^sg13g2_(buf_|dlygate|mux2_|slgcp_|and2_)} $master]} {
        lappend clock_cells [$inst getName]
        if {![regexp {^sg13g2_(buf_|dlygate)} $master]} continue
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND}} {
                $iterm connect [dict get $supply_nets $type]
            }
        }
        $inst setDoNotTouch 1
    }
}

# Remove the mapper's buffers by object. remove_buffers with no instance, or with names that match nothing,
# strips every buffer of the design, the stagger's delay cells among them.
set mapper_buffers [get_cells -quiet * -filter "ref_name == sg13g2_buf_1"]
set expected 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_buf_1"} {
        incr expected
    }
}
if {[llength $mapper_buffers] != $expected} {
    error "found [llength $mapper_buffers] of $expected mapper buffers"
}
if {$expected > 0} {
    remove_buffers {*}$mapper_buffers
}

# Stop unless every clock wrapper cell is still there, with the stagger's 15 delay cells
set stagger_delays 0
foreach name $clock_cells {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "clock wrapper cell $name was removed"
    }
    if {[string match sg13g2_dlygate* [[$inst getMaster] getName]] && [string match *u_stagger.* $name]} {
        incr stagger_delays
    }
}
if {$stagger_delays != 15} {
    error "found $stagger_delays stagger delay cells, expected 15"
}
puts "clock wrapper cells kept: [llength $clock_cells], $stagger_delays of them stagger delay cells"

# Connect pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Make the I/O rows outside the bond pads and the seal ring
set bond_pad 70
set seal_ring 70
set pad_length 180
make_fake_io_site -name IOLibSite -width 1 -height $pad_length
make_fake_io_site -name IOLibCSite -width $pad_length -height $pad_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
    -offset [expr {$bond_pad + $seal_ring}]

# Find a pad by its chip port, or a supply pad by its own name
proc pad_instance {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm [string map {[ \\[ ] \\]} $name]]
    if {$port eq "NULL"} {
        return $name
    }
    foreach iterm [[$port getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad"} {
            return [[$iterm getInst] getName]
        }
    }
    error "no pad drives port $name"
}

proc pads_of {names} {
    set pads {}
    foreach name $names {
        lappend pads [pad_instance $name]
    }
    return $pads
}

proc bus {name first last} {
    set bits {}
    set step [expr {$last >= $first ? 1 : -1}]
    for {set index $first} {$index != $last + $step} {incr index $step} {
        lappend bits "$name\[$index\]"
    }
    return $bits
}

# Place the pads, south and north from west to east, east and west from south to north
set south [concat u_pad_vdd_south0 u_pad_vss_south0 [bus scan_in 0 7] test_mode rst_n clk scan_en \
    [bus scan_out 0 7] u_pad_vss_south1 u_pad_vdd_south1]
set east [concat u_pad_vdd_east u_pad_iovss_east0 u_pad_iovdd_east0 [bus olink_data 0 7] olink_clk olink_valid \
    [bus olink_data 8 15] u_pad_iovdd_east1 u_pad_iovss_east1 u_pad_vss_east]
set north [list u_pad_vdd_north0 u_pad_vss_north0 stat_irq stat_fault stat_learn_busy stat_scan_active \
    u_pad_iovdd_north spi_sclk spi_cs_n spi_mosi spi_miso u_pad_iovss_north tck tms tdi trst_n tdo \
    u_pad_vss_north1 u_pad_vdd_north1]
set west [concat u_pad_iovdd_west u_pad_vdd_west [bus ilink_data 0 7] ilink_clk ilink_valid \
    [bus ilink_data 8 15] u_pad_vss_west u_pad_iovss_west]

place_pads -row IO_SOUTH [pads_of $south]
place_pads -row IO_EAST [pads_of $east]
place_pads -row IO_NORTH [pads_of $north]
place_pads -row IO_WEST [pads_of $west]

# Fill the ring
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
        sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

# Put a bond pad on every pad cell. The cells go in as objects: by name, the escaped brackets of the bus pads
# matched nothing, and the 48 bus-bit pads were left without bond pads.
set pad_cells [get_cells * -filter "ref_name =~ sg13g2_IOPad*"]
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bond_pad}]] $pad_cells
set bond_pads 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "bondpad_70x70"} {
        incr bond_pads
    }
}
if {$bond_pads != [llength $pad_cells]} {
    error "bond pads: $bond_pads placed for [llength $pad_cells] pad cells"
}
puts "bond pads: $bond_pads, one on each pad cell"
remove_io_rows

# Put each chip port on its bond pad
place_io_terminals [get_pins -of_objects [get_cells * -filter "ref_name =~ sg13g2_IOPad*"] -filter "lib_pin_name == pad"]

global_connect
write_db $out_dir/2_1_floorplan.odb
