source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/timing.tcl
source $flow_dir/lib/reports.tcl

set ::clock_tree_built 1
open_stage clock
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set_dont_use [get_lib_cells $kit_dont_use]
unset_dont_use [get_lib_cells HB*]

source [file dirname [info script]]/groute_lib.tcl
adjust_routing_layers

# The partition trunk's nets take three times the minimum width and double spacing on M4 to M7, and the
# corridor region then ends 1.5 um below the trunk's row (corridor_top). With the region up to 6 um below the
# partitions, the trunk's branches were detoured onto M2 and M3 (cclk_trunk_b_net: 432 um of guides for 158 um
# in top-groute-7) and the partition pins came 73 ps apart at the first global route and 106 ps after repair.
# The DRC deck forbids widths that are an even multiple of the minimum on M4 to M7 (W.3), which the double
# width drew on the fourth pass (top-signoff-7). On the clock database of top-clock-6, trial global routes
# put the partition pins 45.8 ps apart with three times the width (273.6 to 319.4 ps at SS), 49.6 ps with
# twice and 70.0 ps with the default width, all without overflow (top-gr-f to top-gr-h).
# The last nets, which end on the partitions' cclk pins, take the default rule: a wide wire ending on the
# 24 nm pin makes a shape that is not a rectangle, against M5's RECTONLY rule (top-route-14).
create_ndr -name trunk_3w2s -width {M4:M7 *3} -spacing {M4:M7 *2}
set pin_nets {}
foreach inst [instances_of_master frq_port] {
  lappend pin_nets [[[$inst findITerm cclk] getNet] getName]
}
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[string match cclk_trunk* $name] && $name ni $pin_nets} {
    assign_ndr -ndr trunk_3w2s -net $name
  }
}
adjust_corridor [corridor_top]
# The regfile corner regions (adjust_regfile_corners), which keep a third of M2 to M6 free at the top corner of
# each inner regfile column, are left out: on the first global route of top-clock-5 they pushed the
# passthrough and channel 1's fabric request bits, which cross the east macros at those heights, into
# detours (pt_out[318]: 840 um of guides for 160 um in top-groute-12). With them, 77 passthrough outputs
# missed setup at SS before repair (worst -81.8 ps) and 10 fabric outputs (worst -111.1 ps), TNS -88,268.7 ps;
# with them on M2 to M5 only, 38 and 6 (-58.8 ps, -99.0 ps), TNS -28,703.0 ps; without them 1 and 3
# (-20.5 ps, -36.8 ps), TNS -13,628.6 ps (trials top-gr-c, top-gr-a and top-gr-b). The corner where the route stage
# stalled (top-route-5) was routed clean by the ECO stage's full reroutes without them (top-eco-8, top-eco-9).
global_route -verbose -congestion_report_file $build_dir/global_congestion.rpt
estimate_parasitics -global_routing
report_slack_figures $build_dir/global_slack_before_repair.txt {slow fast}

# register root on the routed wires
# The router detours the trunk's horizontal branches around the corridor's buses (cclk_trunk_b took 296 um
# of guides, half of them on M5, for 158 um), so the partition pins come some 70 ps later than on estimated
# wires and about 35 ps apart at SS. The register tree's root is delayed until the registers' mean meets
# the partitions' flops, counted at their pins plus the middle of the view's insertion, ahead of repair so
# that repair sees the clocks as they stay. Delay buffers at the early partition pins were tried in two
# trials and left the pins 31 and 42 ps apart and 50 ps later once the incremental route had taken them.
# The placer is run first, since inserting a buffer by a macro crashed in a session whose placer had not
# yet read the rows.
global_route -start_incremental
detailed_placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Delays the register tree's root until the registers' mean meets the partitions' flops, then the aclk
# registers' root until they meet the cclk registers.
proc balance_register_root {} {
  global block dbu
  set port_pins [lmap inst [instances_of_master frq_port] {get_pins [$inst getName]/cclk}]
  set view_offset [expr {([view_insertion slow min] + [view_insertion slow max]) / 2}]
  set port_mean [expr {[lindex [spread [arrivals $port_pins slow]] 0] + $view_offset}]
  set register_mean [lindex [spread [arrivals [register_clock_pins cclk] slow]] 0]
  set count [expr {max(0, int(round(($port_mean - $register_mean) / 22.0)))}]
  foreach iterm [[[$block findBTerm cclk] getNet] getITerms] {
    if {[[$iterm getInst] getName] eq "cclk_trunk_root"} continue
    set location [lmap value [[$iterm getInst] getLocation] {expr {$value / double($dbu)}}]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell [kit_cell BUFx4] -load_pins [iterm_pin $iterm] -location $location \
        -buffer_name cclk_register_delay -net_name cclk_register_delay_net
    }
  }
  puts [format "registers at %.1f ps and partition flops at %.1f ps: %d delay buffers at the register root" \
    $register_mean $port_mean $count]
  # The partition trunk is delayed at its root when the partitions come first: with the corridor region
  # ending below the trunk and the trunk's wider rule (top-groute-8), the partitions' flops came 46 ps before
  # the registers at SS at the first global route.
  set count [expr {max(0, int(round(($register_mean - $port_mean) / 22.0)))}]
  set trunk_root [$block findInst cclk_trunk_root]
  set location [lmap value [$trunk_root getLocation] {expr {$value / double($dbu)}}]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell [kit_cell BUFx4] -load_pins [iterm_pin [$trunk_root findITerm A]] -location $location \
      -buffer_name cclk_trunk_delay -net_name cclk_trunk_delay_net
  }
  puts [format "%d delay buffers at the partition trunk's root" $count]
  estimate_parasitics -global_routing

  set register_mean [lindex [spread [arrivals [register_clock_pins cclk] slow]] 0]
  set aclk_mean [lindex [spread [arrivals [register_clock_pins aclk] slow]] 0]
  set count [expr {max(0, int(round(($register_mean - $aclk_mean) / 22.0)))}]
  foreach iterm [[[$block findBTerm aclk] getNet] getITerms] {
    set location [lmap value [[$iterm getInst] getLocation] {expr {$value / double($dbu)}}]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell [kit_cell BUFx4] -load_pins [iterm_pin $iterm] -location $location \
        -buffer_name aclk_delay -net_name aclk_delay_net
    }
  }
  puts [format "aclk registers at %.1f ps against %.1f ps: %d delay buffers at their root" $aclk_mean \
    $register_mean $count]
  detailed_placement
  estimate_parasitics -global_routing
}
balance_register_root

# An incremental route may leave a little overflow where repair put cells: one M2 gcell beside the partition
# trunk stopped top-groute-9 here, and with the overflow allowed, the parasitics of the next step could not be
# estimated (EST-0005, top-groute-10). Overflow is therefore allowed in the incremental route only to read it,
# and any overflow is cleared at once by routing the whole top again, as at the start of the stage, which
# stops the stage if the overflow stays.
proc end_incremental_route {report} {
  global build_dir
  global_route -end_incremental -allow_congestion -verbose -congestion_report_file $build_dir/$report.rpt
  set overflow [log_overflow [setting TOP_GROUTE_LOG $build_dir/global_route.log]]
  puts "overflow after the incremental route: $overflow"
  if {$overflow > 0} {
    global_route -verbose -congestion_report_file $build_dir/${report}_full.rpt
  }
}

# repair on the global route's wires
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
detailed_placement
end_incremental_route global_congestion_repair

# second balance on the rerouted trunk
# The incremental route reroutes the trunk's nets around the repaired cells, and in top-groute-6 the
# partition pins came 53 ps later than when the root was balanced, so that the partitions' flops were
# 59 ps after the registers at SS and 85 ps at FF. The registers' paths into the partitions then missed
# hold by up to 61 ps, which hold repair left, and the partitions' outputs missed setup by up to 101 ps.
estimate_parasitics -global_routing
global_route -start_incremental
detailed_placement
balance_register_root
# Setup repair gets up to 100 passes here, in two calls, the first without the last gasp: with 10 passes the
# stage stopped at -116.9 ps at SS, on the enable of u_order.g_candidate[0]'s clock gate (top-groute-15),
# and the same two calls on that stage's database reached +0.2 ps on its global route's wires (top-gr-rep-1).
repair_timing -setup -repair_tns 100 -max_passes 100 -skip_last_gasp
repair_timing -setup -repair_tns 100 -max_passes 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
detailed_placement
end_incremental_route global_congestion_balance

check_placement -verbose
global_connect

write_db $build_dir/global.odb

# reports
estimate_parasitics -global_routing
report_slack_figures $build_dir/global_slack.txt {slow fast}
report_clock_figures $build_dir/global_clock.txt {slow fast}
report_area_figures $build_dir/global_area.txt
report_worst_paths 50 $build_dir/global_worst_paths.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
  -corner slow > $build_dir/global_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 -corner fast \
  >> $build_dir/global_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/global_electrical.txt

# Detailed routing starts only from a global route without overflow, which global_route has enforced, and
# with setup nearly met, which the route stage reads from here.
set report [open $build_dir/global.rpt w]
puts $report [format "setup wns at SS %.1f ps" [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]]
foreach file {global_slack_before_repair global_slack global_clock global_area} {
  set handle [open $build_dir/$file.txt]
  puts $report "$file\n[read $handle]"
  close $handle
}
close $report
