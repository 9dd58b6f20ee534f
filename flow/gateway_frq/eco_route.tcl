source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/timing.tcl
source $flow_dir/lib/reports.tcl
source [file dirname [info script]]/eco_lib.tcl

# The ECO's detailed route, on the database that eco.tcl leaves after its repairs and incremental global route.
#
# On a routed database the router can find no access point on a pin whose net the ECO did not touch
# (DRT-1231) and stop. In top-eco-1 to top-eco-4 it named the scan-enable pins of pt_out[276]_reg and
# pt_out[508]_reg in its first pass, and it does so on top-route-5's database with nothing changed
# (top-drt-d). Run again in the same session with those nets' wires removed, it went on past them but named
# further scan-enable pins each time while its violations grew (top-eco-5), so a retry starts a new session
# from the same database. This script then stops with exit code 3 after adding the pins that the router named
# to eco_access.txt, and the make rule starts it again: a pin listed once has its net's wires removed before
# the router starts, a pin listed twice every signal net of its cell, and a pin named a third time fails the
# stage.
set access_file $build_dir/eco_access.txt
set log_file [setting TOP_ECO_LOG $build_dir/eco_route.log]

read_db $build_dir/eco_groute.odb
read_timing
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

proc find_pin_inst {pin} {
  global block
  # the router prints names with their brackets escaped, as the database holds them
  set split [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "eco: no instance for the pin $pin that the router named"
  }
  return [list $inst [string range $pin [expr {$split + 1}] end]]
}

set listed [dict create]
if {[file exists $access_file]} {
  set handle [open $access_file]
  foreach pin [split [string trim [read $handle]] \n] {
    dict incr listed $pin
  }
  close $handle
}
dict for {pin times} $listed {
  lassign [find_pin_inst $pin] inst term
  if {$times >= 3} {
    error "eco: the router found no access point on $pin three times"
  }
  if {$times == 1} {
    set iterms [list [$inst findITerm $term]]
  } else {
    set iterms [lsearch -all -inline -not -exact [$inst getITerms] [$inst findITerm CLK]]
  }
  foreach iterm $iterms {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "eco: wires of [$net getName] removed for the router's access to $pin"
    }
  }
}

# With TOP_ECO_REROUTE_ALL=1 every signal and clock net loses its wires and the router routes the whole top
# again from the global route's guides, as the route stage does, instead of rerouting the ECO's nets on the
# routed database; it then runs as many passes as the route stage (TOP_ECO_FULL_PASSES).
set passes [setting TOP_ECO_PASSES 8]
if {[setting TOP_ECO_REROUTE_ALL 0]} {
  set passes [setting TOP_ECO_FULL_PASSES 16]
  remove_all_wires
}

# The passes are capped: violations that the routing stage left where it stalled (top-route-4 held 154 for
# its last passes) are not cleared by more passes here, and each pass over them costs minutes.
if {[catch {detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1 -droute_end_iter $passes} \
    message]} {
  if {![string match *DRT-1231* $message] || ![file exists $log_file]} {
    error "eco: the router stopped: $message"
  }
  set handle [open $log_file]
  set pins [lsort -unique [lmap {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} \
    [read $handle]] {set pin}]]
  close $handle
  if {![llength $pins]} {
    error "eco: the router stopped with DRT-1231 and its log $log_file names no pin"
  }
  set handle [open $access_file a]
  foreach pin $pins {
    puts $handle $pin
    puts "eco: no access point on $pin; listed for the next attempt"
  }
  close $handle
  exit 3
}
check_antennas -report_file $build_dir/eco_antennas.txt
write_db $build_dir/eco.odb

# timing on the new extraction
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
read_extraction_and_constraints $build_dir/eco.spef
report_slack_figures $build_dir/eco_slack.txt {slow fast}
report_clock_figures $build_dir/eco_clock.txt {slow fast}
report_worst_paths 50 $build_dir/eco_worst_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/eco_electrical.txt

set report [open $build_dir/eco.rpt w]
foreach file {eco_slack_before eco_slack eco_clock} {
  set handle [open $build_dir/$file.txt]
  puts $report "$file\n[read $handle]"
  close $handle
}
close $report

