source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/timing.tcl

read_corners
read_db $::env(CTS_SOURCE)

# The forwarding ICG's enable is tied high, and OpenSTA passes no rising edge through an ICG whose enable is
# held, so txclk would get no latency. The tie is cut before the first timing update and restored before the
# database is written.
set block [ord::get_db_block]
set forward [$block findInst u_txclk.u_txclk_fwd.u_cell]
set enable [$forward findITerm ENA]
set tie_net [$enable getNet]
$enable disconnect

read_constraints
set_dont_use $kit_dont_use
set_routing_layers -signal M2-M6 -clock M4-M6

# launch row
# Every transmit bit leaves by the same stages, its flop and an inverter straight below its pin, so that the
# bits change together. The buffers that placement put between the inverters and the pins are taken out,
# and the next scan input in the chain gets its own buffer beside the flop, off QN.
set output_buffers {}
foreach port [get_ports {tx_valid tx_data* tx_crd*}] {
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets [get_full_name $port]] -filter "direction == output"]]
  if {[string match BUF* [get_property $driver ref_name]]} {
    lappend output_buffers [get_full_name $driver]
  }
}
if {$output_buffers ne {}} {
  remove_buffers {*}$output_buffers
}

set units [$block getDefUnits]
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
}
foreach port [get_ports {tx_valid tx_data* tx_crd*}] {
  set bterm [$block findBTerm [get_full_name $port]]
  set x [[$bterm getBBox] xCenter]
  set inverter [driver_of [$bterm getNet]]
  set flop [driver_of [[$inverter findITerm A] getNet]]
  set y [lindex [$flop getLocation] 1]
  foreach inst [list $inverter $flop] {
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  }
  set output [get_pins [$flop getName]/QN]
  set scan_inputs [get_pins -of_objects [get_nets -of_objects $output] -filter "lib_pin_name == SI"]
  if {$scan_inputs ne {}} {
    insert_buffer -buffer_cell [kit_cell BUFx2] -load_pins $scan_inputs -buffer_name tx_scan_buffer \
      -net_name tx_scan -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
  }
}
detailed_placement

# a buffer at every port, the clocks aside
buffer_ports -inputs -outputs -buffer_cell [kit_cell BUFx4]
detailed_placement

# The tree builder stops on the forwarding cell, whose clock leaves the partition at the txclk port, so the
# cell is taken off rxclk while the tree is built and hung on the launch branch afterwards.
set forward_clock [$forward findITerm CLK]
$forward_clock disconnect

# tree
set clock_buffers [list [kit_cell BUFx4] [kit_cell BUFx8] [kit_cell BUFx12]]
clock_tree_synthesis -root_buf [kit_cell BUFx12] -buf_list $clock_buffers -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement
detailed_placement

# forwarding cell on the launch leaf whose flops arrive nearest the row's mean
sta::worst_slack_cmd max
set leaves [dict create]
foreach pin [row_clock_pins tx_launch] {
  set net [get_full_name [get_nets -of_objects $pin]]
  dict lappend leaves $net [clock_arrival $pin slow]
}
set launch_mean [lindex [arrival_spread [row_clock_pins tx_launch] slow] 0]
set forward_net {}
dict for {net times} $leaves {
  set offset [expr {abs([tcl::mathop::+ {*}$times] / [llength $times] - $launch_mean)}]
  if {$forward_net eq {} || $offset < $best} {
    set forward_net $net
    set best $offset
  }
}
$forward_clock connect [$block findNet $forward_net]
puts [format "forwarding cell on %s, whose flops are %.1f ps from the launch mean" $forward_net $best]

# The forwarding cell and its inverter are faster than a flop and its inverter, so txclk is delayed by the
# cell that best centres the bits in the transmit window (-62 to +40 ps of the falling edge after
# uncertainty) at both corners. txclk is deleted while it is measured, for the reason given with the
# procedure, and read again below.
delete_generated_clock [get_clocks txclk]
set location [$forward getLocation]
set location [list [expr {[lindex $location 0] / double([$block getDefUnits])}] \
  [expr {[lindex $location 1] / double([$block getDefUnits])}]]
set target -11.0
set trials [open $report_dir/clock_forward_delay.txt w]
set forward_delay {}
foreach cell {{} BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
  if {$cell ne {}} {
    set trial [insert_buffer -buffer_cell [kit_cell $cell] -load_pins [get_pins u_txclk.u_txclk_fwd.u_cell/CLK] \
      -location $location -buffer_name txclk_delay -net_name txclk_delayed]
  }
  estimate_parasitics -placement
  set error 0.0
  set line [format "%-8s" [expr {$cell eq {} ? "none" : $cell}]]
  foreach corner {slow fast} {
    lassign [transmit_offsets $corner] mean low high
    set error [expr {max($error, abs($mean - $target))}]
    append line [format "  %s mean %+6.1f from %+6.1f to %+6.1f ps" $corner $mean $low $high]
  }
  puts $trials $line
  if {$forward_delay eq {} || $error < $best_error} {
    set forward_delay [expr {$cell eq {} ? "none" : $cell}]
    set best_error $error
  }
  if {$cell ne {}} {
    remove_buffers [get_full_name $trial]
  }
}
puts $trials "chosen: $forward_delay"
close $trials
if {$forward_delay ne "none"} {
  insert_buffer -buffer_cell [kit_cell $forward_delay] -load_pins [get_pins u_txclk.u_txclk_fwd.u_cell/CLK] \
    -location $location -buffer_name txclk_delay -net_name txclk_delayed
}
detailed_placement

# timing from here on counts port budgets from the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_figures $report_dir/clock_tree_built.txt {slow fast}
report_slack_figures $report_dir/clock_slack_built.txt {slow fast}

# repair at both corners
# Hold is mostly the broadcast inputs, timed from the mean arrival into late gated groups, and scan links
# between groups, one buffer each. The platform's HB delay cells are freed for it.
unset_dont_use [get_lib_cells HB*]
repair_timing -setup -repair_tns 100 -max_passes 10
speed_up_clock_gates
repair_timing -hold -hold_margin 5 -max_buffer_percent 30
detailed_placement
check_placement -verbose

$enable connect $tie_net
write_db $build_dir/clock.odb

# reports
estimate_parasitics -placement
report_slack_figures $report_dir/clock_slack.txt {slow fast}
report_clock_figures $report_dir/clock_tree.txt {slow fast}
report_placement $report_dir/clock_area.txt
report_threshold_share $report_dir/clock_threshold.txt
report_worst_paths 50 $report_dir/clock_worst_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/clock_electrical.txt
save_layout_image $build_dir/clock.png
