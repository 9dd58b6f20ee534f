# the partition's shift constraints with a clock-path slew limit that its routed tree misses
source [file join [file dirname [info script]] ../../../constraints/frq_port_shift.sdc]
set_max_transition -clock_path 30 [all_clocks]
