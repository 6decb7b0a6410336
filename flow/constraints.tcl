# Constraint check of one mode
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/checks.tcl
read_db $::env(CHECK_DB)

read_constraints $::env(SDC_FILE)
check_constrained
