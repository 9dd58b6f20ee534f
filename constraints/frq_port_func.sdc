# core clock
create_clock -name cclk -period 1000 [get_ports cclk]

# link clock, asynchronous to cclk
create_clock -name rxclk -period 1000 [get_ports rxclk]
# the timing views leave txclk as an arc from rxclk, so that the top's generated clock finds its master
if {![info exists ::frq_port_views]} {
  create_generated_clock -name txclk -source [get_ports rxclk] -divide_by 1 -invert [get_ports txclk]
}

# test controls
# scan_en and test_mode are held at 0 here. The flow sets FRQ_SCAN_FREE to leave them free, so that placement
# and repair also see the shift paths and fix their hold.
if {![info exists ::env(FRQ_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# margins and surroundings, left out of the timing views because the top applies its own to the instance
if {![info exists ::frq_port_views]} {
  set_clock_uncertainty -setup 30 [all_clocks]
  set_clock_uncertainty -hold 8 [all_clocks]
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
  set_load 4 [all_outputs]
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival cclk]

# receive, centre-aligned on the rising rxclk edge. The window is 10 ps narrower on each side than at the top's
# pins, for the difference between the top's clock and data stubs.
set_input_delay -clock rxclk -max 710 [get_ports rx_*]
set_input_delay -clock rxclk -min 290 [get_ports rx_*]

# transmit, within 70 ps of the falling txclk edge, 10 ps inside the top's window for the same reason
if {![info exists ::frq_port_views]} {
  set_output_delay -clock txclk -clock_fall -max -70 [get_ports tx_*]
  set_output_delay -clock txclk -clock_fall -min 70 [get_ports tx_*]
  # Data leaves on the rxclk edge that makes the falling txclk edge, so setup and hold are both checked on that
  # edge. The testbench's host model (frq_tb_host) asserts that the transmit pins change only at the falling
  # txclk edge ("transmit pins change away from the falling txclk edge").
  set_multicycle_path -setup 0 -to [get_ports tx_*]
  set_multicycle_path -hold -1 -to [get_ports tx_*]
}

# core pins
# every core pin is registered on both sides, the partition's register at its south edge and the top's in the
# corridor or the hub. The top takes 600 ps because its side includes up to 300 um of the corridor, and the
# partition keeps 400 ps for a register and its stub to the pin.
set core_inputs [get_ports {core_rst_n port_id* rq_ready wd_ready rs0_* rs1_*}]
set core_outputs [get_ports {rq_valid rq_data* wd_valid wd_data* rs_crd*}]
set_input_delay {*}$core -max 600 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 600 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# link reset
set_input_delay -clock rxclk 0 [get_ports rst_n]
# rst_n is asynchronous and enters through two-stage synchronizers on rxclk and on cclk, so it is bounded to one
# period instead of being timed against a clock edge
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# crossings
# rxclk and cclk meet only at the two FIFOs (Gray pointers into synchronizers, storage read under a synchronized
# pointer) and at the synchronizers of the link reset. A bound of one period keeps the pointer bits within a cycle
# of each other and the storage settled before its pointer arrives.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rxclk] -to [get_clocks cclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cclk] -to [get_clocks rxclk]
set_false_path -hold -from [get_clocks rxclk] -to [get_clocks cclk]
set_false_path -hold -from [get_clocks cclk] -to [get_clocks rxclk]

# scan
# both chains count from their clock's mean arrival, as the core pins do
set link [at_mean_arrival rxclk]
set_input_delay {*}$core -max 100 [get_ports scan_in[0]]
set_input_delay {*}$core -min 0 [get_ports scan_in[0]]
set_output_delay {*}$core -max 100 [get_ports scan_out[0]]
set_output_delay {*}$core -min 0 [get_ports scan_out[0]]
set_input_delay {*}$link -max 100 [get_ports scan_in[1]]
set_input_delay {*}$link -min 0 [get_ports scan_in[1]]
set_output_delay {*}$link -max 100 [get_ports scan_out[1]]
set_output_delay {*}$link -min 0 [get_ports scan_out[1]]
if {[info exists ::env(FRQ_SCAN_FREE)]} {
  set_input_delay {*}$core -max 500 [get_ports {scan_en test_mode}]
  set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
}
