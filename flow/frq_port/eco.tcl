source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/timing.tcl

read_corners
read_db $build_dir/route.odb
set block [ord::get_db_block]
set_dont_use $kit_dont_use
unset_dont_use [get_lib_cells HB*]
set_routing_layers -signal M2-M6 -clock M4-M6

# routed wires
# The extraction is read before the constraints, so that the port budgets count from the mean of the routed
# tree, and again after them, since the constraints' output loads are timed wrongly until it is.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/route.spef
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/route.spef
}
report_slack_figures $report_dir/eco_slack_before.txt {slow fast}
report_check_types -max_slew -max_capacitance -violators > $report_dir/eco_electrical_before.txt

# cells as routed
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# far-pin slew
# A net with many loads spread over a region can miss the slew limit at its far pins, on the resistance of the
# routed wires alone, while its driver's pin is fast (the write-data select, 85 loads over 16 x 12 um, read
# 375 ps at SS at its farthest input). Such a net's loads are taken in groups along x, each group behind a
# buffer at its centre, and the buffers are repaired with the rest below. A net on a failing setup path is
# split from half the limit, since its slow far pins also slow the gates behind them (the same select,
# 62 loads behind one buffer, 213 ps at its farthest input and -23 ps on wd_data[123] after routing).
global_route -start_incremental
set slew_limit 300
set group_size 16
set units [$block getDefUnits]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= 2 * $group_size} continue
  set loads {}
  set worst 0.0
  set limit $slew_limit
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set slack [get_property [get_pins [$iterm getName]] slack_max]
      if {[string is double -strict $slack] && $slack < 0} {
        set limit [expr {$slew_limit / 2}]
      }
    }
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [$iterm getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    set box [[$iterm getInst] getBBox]
    lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}] $pin]
  }
  if {$worst <= $limit} continue
  set loads [lsort -real -index 0 $loads]
  set groups [expr {([llength $loads] + $group_size - 1) / $group_size}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set x 0.0
    set y 0.0
    set pins {}
    foreach load $group {
      set x [expr {$x + [lindex $load 0] / [llength $group]}]
      set y [expr {$y + [lindex $load 1] / [llength $group]}]
      lappend pins [lindex $load 2]
    }
    insert_buffer -buffer_cell [kit_cell BUFx4f] -load_pins $pins -location [list $x $y] \
      -buffer_name far_slew -net_name far_slew
    incr split
  }
  puts [format "eco: %s, %d loads at up to %.0f ps, split over %d buffers" [$net getName] [llength $loads] \
    $worst $groups]
}

# repairs
# Hold keeps 10 ps at FF because flat timing at the top reads a few picoseconds less than the partition alone.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -max_passes 10
speed_up_clock_gates
repair_timing -hold -hold_margin 10 -max_buffer_percent 2

# only new and resized cells move
set kept {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name]
      && [dict get $routed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# guides of the new and changed nets
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
}
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts [format "eco: %d cells new or changed, %d nets on them" [llength $changed] [llength $nets]]
global_route -end_incremental -verbose

# Every wire is routed again on the guides. Routed incrementally, with only the touched nets cleared, the
# router stopped four times on a scan enable pin without an access point (DRT-1231, on nets that the ECO had
# not touched) and ended 64 iterations later with 2,074 violations.
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] ni {POWER GROUND} && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
detailed_route -output_drc $report_dir/eco_drc.rpt -drc_report_iter_step 10 -verbose 1
check_antennas -report_file $report_dir/eco_antennas.txt
write_db $build_dir/eco.odb

# timing on the new extraction
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/eco.spef
}
report_slack_figures $report_dir/eco_slack.txt {slow fast}
report_worst_paths 50 $report_dir/eco_worst_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical.txt
