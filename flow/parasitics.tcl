# Parasitics of a routed database at the slow, typical and fast corners, as sign-off extracts them
# The kit's extraction rules are nominal. Sign-off takes their capacitance at the slow corner 1.12 times and at
# the fast one 0.88 times, with each cut's resistance from the kit's technology LEF ("signoff help timing" and
# "signoff help layout"). The flow's own rules gave about 10% more capacitance than sign-off's typical corner,
# and the ECO of the second routed chip, timed on them with no spread, saw 2 of the 78 setup misses and 33 of the
# 123 slew misses that sign-off then found at the slow corner.
set kit_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set kit_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set corner_scale {slow 1.12 typ 1.0 fast 0.88}

# Set every cut layer's resistance to the kit LEF's figure
proc set_cut_resistances {} {
    set file [open $::kit_lef]
    set text [read $file]
    close $file
    set tech [ord::get_db_tech]
    set count 0
    set layer_name ""
    foreach line [split $text \n] {
        if {[regexp {^LAYER\s+(\w+)} $line -> name]} {
            set layer_name $name
            set cut 0
        } elseif {$layer_name ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$layer_name ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            set layer [$tech findLayer $layer_name]
            if {$layer eq "NULL"} {
                error "parasitics: cut layer $layer_name of the kit LEF is not in the database"
            }
            $layer setResistance $ohms
            puts "parasitics: $layer_name $ohms ohm a cut"
            incr count
        } elseif {[regexp {^END\s+(\w+)} $line -> name] && $name eq $layer_name} {
            set layer_name ""
        }
    }
    if {$count < 6} {
        error "parasitics: only $count cut resistances read from $::kit_lef"
    }
    puts "parasitics: $count cut resistances from the kit LEF"
}

# Extract the loaded database and write PREFIX_slow.spef, PREFIX_typ.spef and PREFIX_fast.spef
proc write_corner_spefs {prefix} {
    set_cut_resistances
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::kit_rules
    write_spef $prefix.spef
    set file [open $prefix.spef]
    set text [read $file]
    close $file
    if {[string first "*C_UNIT 1 PF" $text] < 0 || [string first "*D_NET" $text] < 0} {
        error "parasitics: $prefix.spef has no nets or no *C_UNIT 1 PF line"
    }
    dict for {corner scale} $::corner_scale {
        set out [open ${prefix}_$corner.spef w]
        puts -nonewline $out [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
        close $out
    }
    file delete $prefix.spef
    puts "parasitics: [file tail $prefix]_slow, _typ and _fast written, capacitance scaled by\
        [dict values $::corner_scale]"
}
