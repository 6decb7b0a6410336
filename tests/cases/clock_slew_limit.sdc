# Clock-path transition limit for the clock slew test
set_max_transition -clock_path 0.5 [all_clocks]
