# Illegal macro placements for the flow's macro check
source flow/load.tcl
source flow/checks.tcl
read_db $out_dir/2_2_macros.odb
set block [ord::get_db_block]

proc move {inst x y} {
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

proc macro {pattern} {
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
            return $inst
        }
    }
    error "no macro matches $pattern"
}

# Push u_coef0 past the die's west edge
set inst [macro *u_coef0*]
lassign [$inst getLocation] x y
move $inst [expr {$x - 1680 * 480}] $y
puts "damage: [$inst getName] moved outside the die"

# Lay u_err[1] over u_ff[1]
set ff [macro {*u_ff\[1\]*}]
set err [macro {*u_err\[1\]*}]
lassign [$ff getLocation] x y
move $err $x [expr {$y - 13 * 3780}]
puts "damage: [$err getName] moved over [$ff getName]"

# Move u_ff[4] by a fraction of a site
set inst [macro {*u_ff\[4\]*}]
lassign [$inst getLocation] x y
move $inst [expr {$x + 100}] $y
puts "damage: [$inst getName] moved off the site grid"

# Leave u_coef1 free to move
set inst [macro *u_coef1*]
$inst setPlacementStatus PLACED
puts "damage: [$inst getName] left PLACED"

check_macros
