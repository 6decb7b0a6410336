# Functional constraints with a name that matches nothing
source constraints/func.sdc

# Cut the paths to a port that the chip does not have
set_false_path -to [get_ports stat_alarm]
