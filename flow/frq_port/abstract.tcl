source [file dirname [info script]]/setup.tcl

set view $::env(VIEW)
set view_dir $build_dir/views
if {[info exists ::env(VIEW_DIR)]} {
  set view_dir $::env(VIEW_DIR)
}
file mkdir $view_dir

# the partition blocks M1 to M6 wherever it has shapes, and the top passes over it on M7
if {$view eq "lef"} {
  read_db $::env(VIEW_SOURCE)
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  exit
}

# one corner a session, since a session with several gives every view the slow clock-to-output
set corners {slow SS typical TT fast FF}
if {![dict exists $corners $view]} {
  error "unknown view $view, expected one of [dict keys $corners]"
}
read_kit_liberty [dict get $corners $view]
read_db $::env(VIEW_SOURCE)

# The forwarding ICG's enable is tied high, and OpenSTA passes no rising edge through an ICG whose enable
# is held, so the tie is cut for this session. The database is not written back.
set block [ord::get_db_block]
[[$block findInst u_txclk.u_txclk_fwd.u_cell] findITerm ENA] disconnect

# partition with its own tree, on its extraction, or on estimated wires where there is none yet
# the views SDC has no driving cells, which write_timing_model would count into every arc
set ::clock_tree_built 1
read_sdc $::env(PORT_VIEWS_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  source $kit_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# The model is written under a scratch name and renamed once its txclk pin is rewritten, so that a reader
# waiting for the view never finds the unrewritten arc.
set library $view_dir/${design}_$view.lib
set scratch $library.part

# setup and hold of the inputs over their transition, and the cells' transition limit at each input
source $flow_dir/lib/views/timing_model.tcl
write_transition_model ${design}_$view $design $scratch [dict get $corners $view]

# txclk arc
# The model gives txclk, which the clock network drives, a clock-to-output arc from each rxclk edge, one of
# them with a negative delay, and the top then sees the falling txclk edge half a period early. The pin is
# rewritten as the inverting combinational arc that the forwarding path is, measured from each rxclk edge at
# every load of the model's table. The model's other arcs are late arrivals, and so is this one.
proc edge_arrival {pin clock_transition transition} {
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  set found {}
  set paths [$vertex path_iterator $transition max]
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [$path tag]
    if {[lindex $tag 3] ne "rxclk" || [lindex $tag 4] ne $clock_transition} continue
    set time [expr {[$path arrival] * 1e12}]
    set found [expr {$found eq {} ? $time : max($found, $time)}]
  }
  $paths finish
  return $found
}

set handle [open $scratch]
set text [read $handle]
close $handle
if {![regexp -indices {\n    pin\("txclk"\) \{\n.*?\n    \}\n} $text span]} {
  error "no txclk pin in $library"
}
set old_pin [string range $text {*}$span]
if {![regexp {cell_rise\((\w+)\) \{\s*index_1\("([^"]+)"\)} $old_pin -> template axis]} {
  error "no load table on txclk in $library"
}

set half_period [expr {[get_property [get_clocks rxclk] period] / 2.0}]
set txclk [get_ports txclk]
set tables [dict create cell_rise {} rise_transition {} cell_fall {} fall_transition {}]
foreach load [split [string map {" " ""} $axis] ,] {
  set_load $load $txclk
  sta::worst_slack_cmd max
  dict lappend tables cell_fall [format %.5f [edge_arrival $txclk ^ fall]]
  dict lappend tables cell_rise [format %.5f [expr {[edge_arrival $txclk v rise] - $half_period}]]
  dict lappend tables fall_transition [format %.5f [get_property $txclk slew_max_fall]]
  dict lappend tables rise_transition [format %.5f [get_property $txclk slew_max_rise]]
}
set_load 0 $txclk

set new_pin "\n    pin(\"txclk\") \{\n      direction : output;\n      capacitance : 0.0000;\n      timing() \{\n"
append new_pin "        related_pin : \"rxclk\";\n        timing_sense : negative_unate;\n        timing_type : combinational;\n"
dict for {name values} $tables {
  append new_pin "        $name\($template\) \{\n          index_1(\"$axis\");\n"
  append new_pin "          values(\"[join $values ,]\");\n        \}\n"
}
append new_pin "      \}\n    \}\n"
set handle [open $scratch w]
puts -nonewline $handle [string replace $text {*}$span $new_pin]
close $handle
file rename -force $scratch $library
puts "txclk: rise [dict get $tables cell_rise]"
puts "txclk: fall [dict get $tables cell_fall]"
