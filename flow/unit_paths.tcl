# Worst setup path into each unit
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/checks.tcl
read_db $out_dir/3_3_placed.odb
read_constraints $::env(SDC_DIR)/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
estimate_parasitics -placement

# Find the worst endpoint of each unit and of each unit's own submodules
set worst {}
foreach path_end [sta::find_timing_paths -path_delay max -corner slow -group_path_count 200000 -endpoint_path_count 1] {
    set pin [[$path_end path] pin]
    set name [get_full_name $pin]
    if {![regexp {^u_core\.([a-z_]+[^.]*)(\.(u_[a-z_]+|g_[a-z_]+\[\d+\]))?} $name -> unit - submodule]} {
        set unit "(top)"
        set submodule ""
    }
    set key [string trimright "$unit.$submodule" .]
    regsub -all {\[\d+\]} $key {} key
    set slack [expr {[$path_end slack] * 1e9}]
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slack $pin]
    }
}

# Report them, worst first
set file [open $out_dir/unit_paths.txt w]
puts $file "Worst setup path into each unit, slow corner, func, placement parasitics\n"
set order [lsort -real -index 1 [lmap {key entry} $worst {list $key [lindex $entry 0] [lindex $entry 1]}]]
foreach entry $order {
    puts $file [format "%-32s %8.3f ns  %s" [lindex $entry 0] [lindex $entry 1] [get_full_name [lindex $entry 2]]]
}
close $file
foreach entry $order {
    lassign $entry key slack pin
    puts "unit $key: [format %.3f $slack] ns"
    tee -file $out_dir/unit_paths.txt -append -quiet [list report_checks -path_delay max -corner slow -to $pin \
        -format full -fields {slew cap fanout} -digits 3]
}
