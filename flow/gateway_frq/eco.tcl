source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/timing.tcl
source $flow_dir/lib/reports.tcl
source [file dirname [info script]]/eco_lib.tcl

read_db $build_dir/route.odb
read_timing
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [get_lib_cells $kit_dont_use]

# routed wires
read_extraction_and_constraints $build_dir/route.spef
report_slack_figures $build_dir/eco_slack_before.txt {slow fast}
report_check_types -max_slew -max_capacitance -violators > $build_dir/eco_electrical_before.txt

# the clock nets' guides from the route stage, given back after the global route below
set clock_guides [clock_net_guides]

# Nets that the repairs add or change have no extraction, and with no estimate the resizer takes them as
# bare pins (EST-0027): repair_design then drove up to 80 fF with HB1xp67 repeaters, 650 ps a stage once
# routed (top-eco-8). Placement estimates are made first and the extraction read over them, so that the
# routed nets keep their extraction and the changed ones are estimated from placement, as in top-eco-9.
# (With the route stage's global routes loaded instead, so that the resizer would route each net that it
# changes, repair_design stopped: those routes do not join every pin, RSZ-0074, top-eco-10.)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/route.spef
}

# cells as routed
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repairs
# Hold keeps 10 ps at FF, as in the earlier stages, for the difference between the partitions' views and
# flat timing.

# test_mode reaches a dozen gates and the eight partitions across the die straight from its pin, with
# 1.6 ns of slew at SS in top-groute-7, and repair_design leaves that net alone, even with a wire length
# limit. It is buffered here: a buffer by the pin, one at each group of loads within 40 um, the groups
# chained nearest first, and repeaters at most 100 um apart on each link. Its delay is of no concern, since
# test_mode is static in every mode.
proc chain_port_net {port_name} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set port [$block findBTerm $port_name]
  set box [$port getBBox]
  set here [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set loads {}
  foreach iterm [[$port getNet] getITerms] {
    set box [$iterm getBBox]
    lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  set head [insert_buffer -buffer_cell [kit_cell BUFx4] -load_pins [lmap load $loads {iterm_pin [lindex $load 0]}] \
    -location $here -buffer_name ${port_name}_port -net_name ${port_name}_port_net]
  set driver [sta::sta_to_db_inst $head]
  while {[llength $loads]} {
    set nearest {}
    foreach load $loads {
      set distance [expr {abs([lindex $load 1] - [lindex $here 0]) + abs([lindex $load 2] - [lindex $here 1])}]
      if {$nearest eq {} || $distance < $best} {
        set best $distance
        set nearest $load
      }
    }
    set group {}
    set rest {}
    foreach load $loads {
      if {abs([lindex $load 1] - [lindex $nearest 1]) + abs([lindex $load 2] - [lindex $nearest 2]) <= 40.0} {
        lappend group $load
      } else {
        lappend rest $load
      }
    }
    set loads $rest
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell [kit_cell BUFx4] \
      -load_pins [lmap load $group {iterm_pin [lindex $load 0]}] -location [list $x $y] \
      -buffer_name ${port_name}_group -net_name ${port_name}_group_net]]
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [[$driver findITerm Y] getNet]
    lassign $here from_x from_y
    set repeaters [expr {int(ceil((abs($x - $from_x) + abs($y - $from_y)) / 100.0)) - 1}]
    set pin [iterm_pin $input]
    for {set index 1} {$index <= $repeaters} {incr index} {
      set share [expr {double($index) / ($repeaters + 1)}]
      set repeater [insert_buffer -buffer_cell [kit_cell BUFx4] -load_pins $pin \
        -location [list [expr {$x + ($from_x - $x) * $share}] [expr {$y + ($from_y - $y) * $share}]] \
        -buffer_name ${port_name}_repeat -net_name ${port_name}_repeat_net]
      set pin [get_pins [get_full_name $repeater]/A]
    }
    set driver $buffer
    set here [list $x $y]
  }
}
chain_port_net test_mode

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -max_passes 10

# the delay cells serve hold only
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin 10 -max_buffer_percent 2

# Endpoints that repair_timing leaves short of hold at FF (RSZ-0064: u_port4/rs0_data[235] at -44.9 ps in
# top-eco-4) get hold cells in front of the endpoint, one at a time, while the endpoint's setup slack at SS
# covers the shortfall with 20 ps to spare; at most six an endpoint. An endpoint without that setup slack is
# left, and stays in the reports.
proc mend_hold {scene cell} {
  set mended 0
  set left 0
  # paths are read to names first: a path found before an insertion is not valid after it
  set names [lmap path [find_timing_paths -path_delay min -scenes $scene -slack_max 0 -group_path_count 500 \
      -endpoint_path_count 1] {get_full_name [get_property $path endpoint]}]
  foreach name [lsort -unique $names] {
    set pin [get_pins $name]
    for {set count 0} {$count < 6} {incr count} {
      set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min -scenes $scene] 0] slack]
      if {$hold >= 0} {
        break
      }
      set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack]
      if {$setup < -$hold + 20} {
        puts [format "eco: hold at %s left at %.1f ps, setup slack %.1f ps" $name $hold $setup]
        incr left
        break
      }
      set iterm [sta::sta_to_db_pin $pin]
      set box [$iterm getBBox]
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name hold_mend -net_name hold_mend_net \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
      incr mended
    }
  }
  puts "eco: $mended hold cells put in front of endpoints that repair_timing left, $left endpoints left"
}
mend_hold fast HB4xp67_ASAP7_75t_R

# The passthrough flops keep the cells and places that the floorplan gave them in their fence, each in the row
# of its pins; a resized one is given its cell back here. (Marking them dont_touch stops repair_design when it
# buffers a net that one of them loads, RSZ-3006.)
set reverted 0
foreach inst [[$block findGroup passthrough] getInsts] {
  set was [lindex [dict get $routed [$inst getName]] 0]
  if {[[$inst getMaster] getName] ne $was} {
    $inst swapMaster [[ord::get_db] findMaster $was]
    incr reverted
  }
}
puts "eco: $reverted passthrough flops given their routed cells back"

# only new cells and cells that changed width move
# A cell swapped to another threshold keeps its width, its place and its pins' places, and is held where it
# was; its nets are still rerouted below.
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
  } elseif {[dict exists $routed $name]
      && [lindex [dict get $routed $name] 1] eq [$inst getLocation]
      && [[[ord::get_db] findMaster [lindex [dict get $routed $name] 0]] getWidth] == [[$inst getMaster] getWidth]} {
    lappend changed $inst
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  } else {
    lappend changed $inst
  }
}

# Every net on a new, resized or moved cell loses its wires and is routed again.
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
}

detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# new or changed cells that abut a passthrough flop, for the router's access to the flops' pins
set fence [[$block findGroup passthrough] getInsts]
set abutting 0
foreach inst $changed {
  set box [$inst getBBox]
  foreach flop $fence {
    set flop_box [$flop getBBox]
    if {[$box yMin] == [$flop_box yMin] && ([$box xMax] == [$flop_box xMin] || [$box xMin] == [$flop_box xMax])} {
      puts "eco: [$inst getName] abuts [$flop getName]"
      incr abutting
    }
  }
}
puts "eco: $abutting new or changed cells abut a passthrough flop"
global_connect

puts [format "eco: %d cells new or changed, %d nets on them" [llength $changed] [llength $nets]]

# Every signal and clock net loses its wires and the whole top is routed globally again, with the route
# stage's capacity settings, and the detailed router then routes it all from these guides (eco_route.tcl).
# Routing only the changed nets globally, with the others' routed wires as used capacity, detoured them:
# net28808, from the BUFx3 place28808 to seven loads, had 198 um of guides on top-route-5 and 539 um after
# top-eco-11's route, 75.5 fF in place of 27.7 fF once routed, and top-final-3g missed setup by 444.1 ps at SS
# on such nets, where the repairs had left +0.03 ps on placement estimates. An incremental global route,
# started after the repairs, gave no guide to 433 of the nets that they made or changed (top-eco-9).
# The corridor region ends where the route stage's did, by the trunk's rule: on the third pass (top-groute-7)
# 6 um below the partitions; the route stage's regfile corner regions are left out, as in that stage.
# The repaired database is written first, so that the global route can be run again from it alone.
write_db $build_dir/eco_repaired.odb
remove_all_wires

# The trunk keeps the global route stage's rules: trunk_3w2s above, and the default rule on the nets that end
# on the partitions' cclk pins. With double width and spacing on those last nets, the global route of the
# whole top was still removing overflow after 19 to 30 rounds and then dropped the rule of one of them by
# itself (GRT-0273; top-eco-14), so that its guides no longer matched the rule that the detailed router applies.
source [file dirname [info script]]/groute_lib.tcl
adjust_routing_layers
adjust_corridor [corridor_top]
# The global route is given 20 rounds to remove overflow, where the route stage needed 11 and top-eco-12 12:
# top-eco-13 was still removing overflow after 37 rounds and 70 minutes, and its congestion report is written
# only when the route ends. With overflow left, the database is written for reading and the stage stops.
global_route -verbose -congestion_iterations 20 -allow_congestion \
  -congestion_report_file $build_dir/eco_congestion.rpt
set overflow [log_overflow [setting TOP_ECO_STAGE_LOG $build_dir/eco.log]]
puts "eco: overflow after the global route: $overflow"
if {$overflow > 0} {
  write_db $build_dir/eco_groute_overflow.odb
  error "eco: the global route left $overflow overflow; see eco_congestion.rpt"
}

# The clock nets keep the route stage's guides. Routed afresh with the rest, the tree took other ways: after
# top-eco-12 the partitions' cclk pins came 286 to 347 ps at SS, against 370 to 490 ps on top-route-5, and their
# flops' mean 114 ps before the registers' mean, where top-route-5 had them 12 ps after it; the paths from the
# response registers into the partitions then missed setup by 268.5 ps at SS (top-final-3h). The repairs add
# no cell on a clock net, and a clock net whose pins changed all the same keeps the new guides and is named
# in the log.
restore_clock_guides $clock_guides

# every net with two or more pins needs a guide, since the detailed router leaves a net without one open
set unguided {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  if {[llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  error "eco: [llength $unguided] nets without a global route guide, among them [lrange $unguided 0 4]"
}

# The detailed router runs in a process of its own (eco_route.tcl) on this database, so that it can be run
# again from the same start.
write_db $build_dir/eco_groute.odb
