# Simulation netlist from a placed or routed database
set sim_db $::env(SIM_DB)
set sim_dir $::env(SIM_DIR)
if {![file exists $sim_db]} {
    error "no database $sim_db"
}
file mkdir $sim_dir
read_db $sim_db
set block [ord::get_db_block]

# Write a database name as a Verilog identifier, the way write_verilog does
proc verilog_name {name} {
    set plain [string map {\\ ""} $name]
    if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $plain]} {
        return $plain
    }
    return "\\$plain "
}

# Drop bond pads, pad fillers, corners, supply pads and fill, which have no logic
set removed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set logic 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set logic 1
            break
        }
    }
    if {!$logic || [string match COVER* [$master getType]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
write_verilog $sim_dir/netlist.v
puts "netlist: [llength [$block getInsts]] instances written to $sim_dir/netlist.v, $removed without logic left out"

# Connect every signal port of the chip to the testbench signal of the same name
# A bus bit named plainly (scan_in[0], as in the final database) belongs to a bus port of the netlist, while an
# escaped one (scan_in\[0\]) is a port of its own
set connections {}
set buses {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [string map {\\ ""} [$bterm getName]]
    if {$name eq [$bterm getName] && [regexp {^(\w+)\[\d+\]$} $name -> bus]} {
        if {$bus ni $buses} {
            lappend buses $bus
            lappend connections "    .$bus ($bus)"
        }
        continue
    }
    lappend connections "    .[verilog_name $name] ($name)"
}
set file [open $sim_dir/ports.svh w]
puts $file [join $connections ",\n"]
close $file

# Name the output enable of each tri-state pad, for the reset simulation
set file [open $sim_dir/pads.svh w]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set enable [[$iterm getInst] findITerm c2p_en]
        if {$enable ne "NULL"} {
            set port [string map {\\ ""} [$bterm getName]]
            puts $file "`define ENABLE_$port dut.[verilog_name [[$iterm getInst] getName]].c2p_en"
        }
    }
}
close $file
