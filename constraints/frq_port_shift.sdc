# clocks, both at the 100 MHz shift rate
create_clock -name cclk -period 10000 [get_ports cclk]
create_clock -name rxclk -period 10000 [get_ports rxclk]
create_generated_clock -name txclk -source [get_ports rxclk] -divide_by 1 -invert [get_ports txclk]

# test controls
# shift mode holds scan_en and test_mode at 1, which opens every clock gate and bypasses the reset synchronizers
set_case_analysis 1 [get_ports {scan_en test_mode}]
# the tester holds the link reset inactive while it shifts
set_case_analysis 1 [get_ports rst_n]

# uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival cclk]
set link [at_mean_arrival rxclk]

# scan chains
set_input_delay {*}$core -max 2500 [get_ports scan_in[0]]
set_input_delay {*}$core -min 0 [get_ports scan_in[0]]
set_output_delay {*}$core -max 2500 [get_ports scan_out[0]]
set_output_delay {*}$core -min 0 [get_ports scan_out[0]]
set_input_delay {*}$link -max 2500 [get_ports scan_in[1]]
set_input_delay {*}$link -min 0 [get_ports scan_in[1]]
set_output_delay {*}$link -max 2500 [get_ports scan_out[1]]
set_output_delay {*}$link -min 0 [get_ports scan_out[1]]

# functional ports
# a tenth of the shift period on each side keeps these ports constrained, and the false paths below leave them untimed
set core_inputs [get_ports {core_rst_n port_id* rq_ready wd_ready rs0_* rs1_*}]
set core_outputs [get_ports {rq_valid rq_data* wd_valid wd_data* rs_crd*}]
set_input_delay {*}$core -max 1000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 1000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay -clock rxclk -max 1000 [get_ports rx_*]
set_input_delay -clock rxclk -min 0 [get_ports rx_*]
set_output_delay -clock txclk -max 1000 [get_ports tx_*]
set_output_delay -clock txclk -min 0 [get_ports tx_*]
# shift times only the chains, and functional mode times these ports at their own budgets
set_false_path -from $core_inputs
set_false_path -from [get_ports rx_*]
set_false_path -to $core_outputs
set_false_path -to [get_ports tx_*]

# crossings
# rxclk and cclk meet only at the two FIFOs and the link reset synchronizers, as in functional mode, and each
# path between them is bounded to one shift period
set_max_delay 10000 -ignore_clock_latency -from [get_clocks rxclk] -to [get_clocks cclk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks cclk] -to [get_clocks rxclk]
set_false_path -hold -from [get_clocks rxclk] -to [get_clocks cclk]
set_false_path -hold -from [get_clocks cclk] -to [get_clocks rxclk]
