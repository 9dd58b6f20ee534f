source [file dirname [info script]]/../lib/asap7.tcl

set design gateway_frq
set view $::env(VIEW)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# an occupied layer is blocked over the whole outline
if {$view eq "lef"} {
  read_db $::env(VIEW_SOURCE)
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  exit
}

# one corner a session, since a session with several gives the fast model the slow delays
set corners {slow SS typical TT fast FF}
if {![dict exists $corners $view]} {
  error "unknown view $view, expected one of [dict keys $corners]"
}
read_kit_liberty [dict get $corners $view]
foreach master {fakeram7_256x256 fakeregfile_128x64} {
  read_liberty $kit_lib_dir/$master.lib
}
read_liberty $::env(PORT_VIEWS)/frq_port_$view.lib
read_db $::env(VIEW_SOURCE)

# partitions as their timing views, on the top's extraction
set ::clock_tree_built 1
read_sdc $::env(TOP_VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

set library $view_dir/${design}_$view.lib
set scratch $library.part

# setup and hold of the inputs over their transition, and the cells' transition limit at each input
source [file dirname [info script]]/../lib/views/timing_model.tcl
write_transition_model ${design}_$view $design $scratch [dict get $corners $view]

# forwarded clocks
# The model gives each hN_txclk, which the clock network drives through the partition's view, a
# clock-to-output arc from each hN_rxclk edge, one of them with a negative delay, as in the partition's own
# view. Each pin is rewritten as the inverting combinational arc that the forwarding path is, measured from
# each rxclk edge at every load of the model's table. Like the model's other arcs, it is the late arrival.
proc edge_arrival {pin clock clock_transition transition} {
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  set found {}
  set paths [$vertex path_iterator $transition max]
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [$path tag]
    if {[lindex $tag 3] ne $clock || [lindex $tag 4] ne $clock_transition} continue
    set time [expr {[$path arrival] * 1e12}]
    set found [expr {$found eq {} ? $time : max($found, $time)}]
  }
  $paths finish
  if {$found eq {}} {
    error "no $transition edge at [get_full_name $pin] from $clock $clock_transition"
  }
  return $found
}

set handle [open $scratch]
set text [read $handle]
close $handle

# write_timing_model sets the derates aside for the model, so they are dropped for these arcs too
unset_timing_derate

for {set port 0} {$port < 8} {incr port} {
  set name h${port}_txclk
  set clock h${port}_rxclk
  if {![regexp -indices "\n    pin\\(\"$name\"\\) \\{\n.*?\n    \\}\n" $text span]} {
    error "no $name pin in $library"
  }
  set old_pin [string range $text {*}$span]
  if {![regexp {cell_rise\((\w+)\) \{\s*index_1\("([^"]+)"\)} $old_pin -> template axis]} {
    error "no load table on $name in $library"
  }

  set half_period [expr {[get_property [get_clocks $clock] period] / 2.0}]
  set txclk [get_ports $name]
  set tables [dict create cell_rise {} rise_transition {} cell_fall {} fall_transition {}]
  foreach load [split [string map {" " ""} $axis] ,] {
    set_load $load $txclk
    sta::worst_slack_cmd max
    dict lappend tables cell_fall [format %.5f [edge_arrival $txclk $clock ^ fall]]
    dict lappend tables cell_rise [format %.5f [expr {[edge_arrival $txclk $clock v rise] - $half_period}]]
    dict lappend tables fall_transition [format %.5f [get_property $txclk slew_max_fall]]
    dict lappend tables rise_transition [format %.5f [get_property $txclk slew_max_rise]]
  }
  set_load 0 $txclk

  set new_pin "\n    pin(\"$name\") \{\n      direction : output;\n      capacitance : 0.0000;\n      timing() \{\n"
  append new_pin "        related_pin : \"$clock\";\n        timing_sense : negative_unate;\n        timing_type : combinational;\n"
  dict for {table values} $tables {
    append new_pin "        $table\($template\) \{\n          index_1(\"$axis\");\n"
    append new_pin "          values(\"[join $values ,]\");\n        \}\n"
  }
  append new_pin "      \}\n    \}\n"
  set text [string replace $text {*}$span $new_pin]
  puts "$name: fall [dict get $tables cell_fall]"
}

# written under a scratch name and renamed once every txclk pin is rewritten, so that a reader never finds
# the raw arcs
set handle [open $scratch w]
puts -nonewline $handle $text
close $handle
file rename -force $scratch $library
