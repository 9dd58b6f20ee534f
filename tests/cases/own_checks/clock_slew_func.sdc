# the partition's func constraints with a clock-path slew limit that its routed tree misses
source [file join [file dirname [info script]] ../../../constraints/frq_port_func.sdc]
set_max_transition -clock_path 30 [all_clocks]
