# Final database, DEF and netlist
source [file dirname [info script]]/load.tcl
read_db $out_dir/6_1_fill.odb
set block [ord::get_db_block]

# Give the bus ports their bits' names again. Synthesis splits them into single-bit ports with escaped names
# (scan_in\[0\]), which the flow's scripts use up to here, while the final views must keep the RTL's ports.
set renamed 0
foreach port [$block getBTerms] {
    set name [$port getName]
    if {![string match {*\\\[*} $name]} continue
    set plain [string map {"\\\[" "\[" "\\\]" "\]"} $name]
    if {[[$port getNet] getName] eq $name} {
        [$port getNet] rename $plain
    }
    $port rename $plain
    incr renamed
}
puts "final: $renamed bus bits renamed"

# Give a net that shares its name with a cell a name of its own, since a netlist cannot hold both
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
puts "final: $renamed nets renamed apart from their cells"

# Write the final views
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
# Leave the fill, the I/O fill and corners, and the bond pads out of the netlist
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER PAD_SPACER COVER}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $out_dir/6_final.v

