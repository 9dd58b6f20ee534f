# slow and fast corners in one session
proc read_corners {} {
  suppress_message STA 1212
  suppress_message STA 1111
  define_corners slow fast
  foreach {corner kit} {slow SS fast FF} {
    foreach file [kit_liberty_files $kit] {
      read_liberty -corner $corner $file
    }
  }
}

# The flow leaves scan_en free so that hold repair sees the shift paths into the scan inputs, but no path
# from the scan_en port itself is timed. It is 0 in functional mode and shifts at 10 ns, and at 1 GHz its
# 500 ps input delay and enable tree failed 5,000 endpoints. test_mode is held at 0. It is constant in both
# modes, and left free it opens paths through the reset synchronizers' bypass muxes (test_mode and
# core_rst_n to every flop's synchronous reset, about -310 ps) that no mode has.
#
# OpenSTA passes no rising edge through the forwarding ICG, whose enable is tied high, so txclk gets no
# latency and its outputs read a nanosecond late. They are left out of repair and of these figures, and
# report.tcl times them one corner a session with the enable cut, as sign-off judges them.
#
# The platform's clock wire estimate is 51 ohm/um, about M2. Clock nets are routed on M4 to M6, so they are
# estimated with M5's 19 ohm/um.
proc read_constraints {} {
  global kit_dir
  read_sdc $::env(PORT_SDC)
  set_case_analysis 0 [get_ports test_mode]
  set_false_path -from [get_ports scan_en]
  set_false_path -to [get_ports {tx_valid tx_data* tx_crd*}]
  source $kit_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# clock pins of the link rows, by the fences that the floorplan made
proc row_clock_pins {group_name} {
  set block [ord::get_db_block]
  set pins {}
  foreach inst [[$block findGroup $group_name] getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend pins [get_pins [$inst getName]/CLK]
    }
  }
  return $pins
}

proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# rising-edge arrival at a clock pin in one corner, midway between its early and late paths
proc clock_arrival {pin corner} {
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] eq $corner} {
        lappend times [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  if {$times eq {}} {
    return {}
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# mean, minimum and maximum arrival over a set of clock pins
proc arrival_spread {pins corner} {
  set sum 0.0
  set count 0
  set low {}
  set high {}
  foreach pin $pins {
    set time [clock_arrival $pin $corner]
    if {$time eq {}} continue
    set sum [expr {$sum + $time}]
    incr count
    set low [expr {$low eq {} ? $time : min($low, $time)}]
    set high [expr {$high eq {} ? $time : max($high, $time)}]
  }
  if {$count == 0} {
    return {0 0 0 0}
  }
  return [list [expr {$sum / $count}] $low $high $count]
}

proc report_clock_figures {file corners} {
  sta::worst_slack_cmd max
  set groups [list \
    cclk [register_clock_pins cclk] \
    rxclk [register_clock_pins rxclk] \
    capture [row_clock_pins rx_capture] \
    launch [row_clock_pins tx_launch]]
  set forward [get_pins u_txclk.u_txclk_fwd.u_cell/CLK]

  set handle [open $file w]
  puts $handle [format "%-8s %-6s %6s %9s %9s %9s %8s" corner group sinks mean_ps min_ps max_ps skew_ps]
  foreach corner $corners {
    foreach {name pins} $groups {
      lassign [arrival_spread $pins $corner] mean low high count
      puts $handle [format "%-8s %-8s %6d %9.1f %9.1f %9.1f %8.1f" $corner $name $count $mean $low $high \
        [expr {$high - $low}]]
      if {$name eq "launch"} {
        set launch_mean $mean
      }
    }
    set time [clock_arrival $forward $corner]
    puts $handle [format "%-8s %-8s %6d %9.1f %29s %+.1f from the launch mean" $corner forward 1 $time "" \
      [expr {$time - $launch_mean}]]
  }
  close $handle
}

proc report_slack_figures {file corners} {
  sta::worst_slack_cmd max
  set handle [open $file w]
  puts $handle [format "%-8s %10s %12s %10s %12s" corner setup_wns setup_tns hold_wns hold_tns]
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts $handle [format "%-8s %10.1f %12.1f %10.1f %12.1f" $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
  close $handle
}

# latest or earliest arrival at a pin in one corner, over both transitions, from the rising edge of a clock
proc pin_arrival {pin corner side {clock rxclk}} {
  set vertices [[sta::get_port_pin_error pin $pin] vertices]
  set found {}
  foreach vertex $vertices {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {[lindex $tag 1] ne $corner || [lindex $tag 3] ne $clock || [lindex $tag 4] ne "^"} continue
        set time [expr {[$path arrival] * 1e12}]
        set found [expr {$found eq {} ? $time : ($side eq "max" ? max($found, $time) : min($found, $time))}]
      }
      $paths finish
    }
  }
  return $found
}

# Arrival of the forwarded clock at the txclk pin from the rising rxclk edge. OpenSTA gives the tags on that
# path to the generated clock, so txclk must be deleted first.
proc forwarded_clock_arrival {corner side} {
  sta::worst_slack_cmd max
  return [pin_arrival [get_ports txclk] $corner $side]
}

# transmit bits against txclk at the pins, both late: mean, lowest and highest offset
proc transmit_offsets {corner} {
  sta::worst_slack_cmd max
  set clock [forwarded_clock_arrival $corner max]
  set offsets {}
  foreach port [get_ports {tx_valid tx_data* tx_crd*}] {
    lappend offsets [expr {[pin_arrival $port $corner max] - $clock}]
  }
  return [list [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] [tcl::mathfunc::min {*}$offsets] \
    [tcl::mathfunc::max {*}$offsets]]
}

proc worst_port_slack {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  if {$ends eq {}} {
    return {}
  }
  return [get_property [lindex $ends 0] slack]
}

# Repair leaves clock gates alone, so a gate that misses its gating check takes a faster flavour of the same
# size and footprint, LVT and then SLVT, until the check is met or the flavours run out.
proc speed_up_clock_gates {} {
  set db [ord::get_db]
  set swapped {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(ICG\w+_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> base flavour]} continue
    set enable [get_pins [$inst getName]/ENA]
    foreach faster [lrange {R L SL} [expr {[lsearch {R L SL} $flavour] + 1}] end] {
      if {[get_property $enable slack_max] >= 0} break
      $inst swapMaster [$db findMaster $base$faster]
      lappend swapped "[$inst getName] $base$faster"
    }
  }
  foreach line $swapped {
    puts "clock gate: $line"
  }
  return [llength $swapped]
}
