source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/timing.tcl

read_corners
read_db $build_dir/route.odb
set block [ord::get_db_block]

# The forwarding gate's tied enable is cut before the first timing update, so that the rising rxclk edge reaches
# txclk for the transmit window below, and restored after it.
set forward [$block findInst u_txclk.u_txclk_fwd.u_cell]
set enable [$forward findITerm ENA]
set tie_net [$enable getNet]
$enable disconnect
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

# transmit window
# The delay cell ahead of the forwarding gate was chosen at the tree on placement estimates, for a mean late
# offset of -11 ps at both corners. Sign-off timing, one corner a session, then put the bits late in the window
# at SS (tx_data[79], setup -2.7 ps and hold +9.1 ps), where the routed wires read a mean of -8.0 ps for that
# cell. The window's centre therefore lies near -14 ps in these offsets, and the cell is chosen again for that
# mean at SS. FF has over 50 ps of room and does not decide. Swapping the master keeps the extracted nets.
delete_generated_clock [get_clocks txclk]
foreach iterm [[[$forward findITerm CLK] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set delay_inst [$iterm getInst]
  }
}
if {![regexp {^(BUF|HB)} [[$delay_inst getMaster] getName]]} {
  error "no delay cell ahead of the forwarding gate, found [$delay_inst getName]"
}
set db [ord::get_db]
set target -14.0
set trials [open $report_dir/eco_forward_delay.txt w]
set chosen {}
foreach cell {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 HB1xp67} {
  foreach flavour {SL L R} {
    set master ${cell}_ASAP7_75t_$flavour
    $delay_inst swapMaster [$db findMaster $master]
    set error 0.0
    set line [format "%-22s" $master]
    foreach corner {slow fast} {
      lassign [transmit_offsets $corner] mean low high
      if {$corner eq "slow"} {
        set error [expr {abs($mean - $target)}]
      }
      append line [format "  %s mean %+6.1f from %+6.1f to %+6.1f ps" $corner $mean $low $high]
    }
    puts $trials $line
    if {$chosen eq {} || $error < $best_error} {
      set chosen $master
      set best_error $error
    }
  }
}
puts $trials "chosen: $chosen"
close $trials
$delay_inst swapMaster [$db findMaster $chosen]
$enable connect $tie_net
create_generated_clock -name txclk -source [get_ports rxclk] -divide_by 1 -invert [get_ports txclk]
set_propagated_clock [get_clocks txclk]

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
      -buffer_name far_slew_buffer -net_name far_slew_net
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
