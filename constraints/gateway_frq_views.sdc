# the timing models leave out the input drivers, which write_timing_model would count into every arc
rename set_driving_cell func_set_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] gateway_frq_func.sdc]
rename set_driving_cell {}
rename func_set_driving_cell set_driving_cell

# each hN_txclk stays an arc from hN_rxclk, so that the integrator's generated clock finds its master
delete_generated_clock [get_clocks h*_txclk]
