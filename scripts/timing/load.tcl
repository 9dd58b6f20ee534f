set script_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname [file dirname $script_dir]]
source $root_dir/flow/lib/asap7.tcl

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc need_file {name} {
  set path [need $name]
  if {![file readable $path]} {
    error "$name: cannot read $path"
  }
  return $path
}

set level [need CHECK_LEVEL]
set corner [need CHECK_CORNER]
set mode [need CHECK_MODE]
if {$level ni {frq_port gateway_frq}} {
  error "unknown level $level"
}
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$root_dir/constraints/${level}_$mode.sdc"}]
if {![file readable $sdc_file]} {
  error "cannot read $sdc_file"
}

# libraries
catch {suppress_msg 1212}
foreach file [kit_liberty_files $corner] {
  read_liberty $file
}
if {$level eq "gateway_frq"} {
  foreach macro {fakeram7_256x256 fakeregfile_128x64} {
    read_liberty $kit_lib_dir/$macro.lib
  }
}

# netlists and parasitics
# With PORT_VIEW_LIB the partitions are their timing view, as the top is timed in its own flow and in sign-off.
set abstract [expr {$level eq "gateway_frq" && [info exists ::env(PORT_VIEW_LIB)] && $::env(PORT_VIEW_LIB) ne ""}]
if {$abstract} {
  read_liberty [need_file PORT_VIEW_LIB]
} else {
  read_verilog [need_file PORT_NETLIST]
}
if {$level eq "gateway_frq"} {
  read_verilog [need_file TOP_NETLIST]
}
link_design $level

set partitions {}
if {$level eq "gateway_frq"} {
  set partitions [get_cells -quiet -filter "ref_name == frq_port" *]
  if {[llength $partitions] != 8} {
    error "[llength $partitions] frq_port instances in the top netlist, expected 8"
  }
  read_spef [need_file TOP_SPEF]
  if {!$abstract} {
    foreach partition $partitions {
      read_spef -path [get_full_name $partition] [need_file PORT_SPEF]
    }
  }
} else {
  read_spef [need_file PORT_SPEF]
}

# the forwarding clock gate of each txclk pin
set forwarding_cells {}
if {!$abstract} {
  foreach port [get_ports -quiet {txclk h*_txclk}] {
    set gates {}
    foreach cell [get_fanin -to $port -flat -only_cells] {
      if {[string match ICG* [get_property $cell ref_name]]} {
        lappend gates $cell
      }
    }
    if {[llength $gates] != 1} {
      error "[get_full_name $port]: [llength $gates] clock gates in its fanin, expected the forwarding gate alone"
    }
    lappend forwarding_cells [get_full_name $port] [lindex $gates 0]
  }
}

# OpenSTA passes no rising edge through a clock gate whose enable or test enable is held at 1, as the
# forwarding gate's enable is in every mode and every test enable is in shift mode. Such a pin is cut in this
# session only, before anything is timed, so that the gate passes its clock as sign-off times it.
set held_open 0
foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *] {
  foreach name {ENA SE} {
    set pin [get_pins -quiet [get_full_name $cell]/$name]
    if {$pin eq "" || [set net [get_nets -quiet -of_objects $pin]] eq ""} continue
    set tied 0
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      if {[string match TIEHI* [get_property [get_cells -of_objects $driver] ref_name]]} {
        set tied 1
      }
    }
    if {$tied || ($name eq "SE" && $mode eq "shift")} {
      disconnect_pin $net $pin
      incr held_open
    }
  }
}

# constraints, on the built tree
# Slew limits on clock paths are recorded as they are set, because OpenSTA has no command that reports them.
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set values [lsearch -all -inline -regexp $args {^[0-9.]+$}]
    lappend ::clock_slew_limits [lindex $values 0]
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# No clock gate may be left held open at 1.
foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *] {
  foreach name {ENA SE} {
    set pin [get_pins -quiet [get_full_name $cell]/$name]
    if {$pin ne "" && [sta::pin_sim_logic_value $pin] eq "1"} {
      error "[get_full_name $pin] is held at 1 and passes no rising edge in OpenSTA"
    }
  }
}

# The top's constraints see each partition as its timing view and leave the crossings inside it to the
# partition's constraints. Flat, each port's link clock and cclk get the partition's own bounds again: one
# period, with no hold check, as in the partition's constraints.
if {$level eq "gateway_frq" && !$abstract} {
  set period [get_property [get_clocks cclk] period]
  for {set port 0} {$port < 8} {incr port} {
    set link [get_clocks h${port}_rxclk]
    set_max_delay $period -ignore_clock_latency -from $link -to [get_clocks cclk]
    set_max_delay $period -ignore_clock_latency -from [get_clocks cclk] -to $link
    set_false_path -hold -from $link -to [get_clocks cclk]
    set_false_path -hold -from [get_clocks cclk] -to $link
  }
}
puts "loaded $level, $mode at $corner[expr {$abstract ? ", partitions as timing views" : ""}], $held_open clock gate enables held at 1 cut"
