# MBIST mode
set mode mbist

# Hold the test pins at their functional values, as the board does
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
