source [file join [file dirname [info script]] load.tcl]
if {$abstract} {
  error "clock figures need the partitions' netlists"
}

set out [open [need CHECK_OUT].new w]
proc figure {port name value} {
  puts $::out [format "%s\t%s\t%.2f" $port $name $value]
}
proc count {port name value} {
  puts $::out [format "%s\t%s\t%d" $port $name $value]
}

# late and early rising-edge arrival at clock pins
proc clock_arrivals {pins side} {
  set times {}
  foreach pin $pins {
    set time [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} {
      error "no clock arrival at [get_full_name $pin]"
    }
    lappend times $time
  }
  return $times
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# Sinks of a tree are the clock pins of registers and memories. Clock gates feed the tree and are left out.
proc sinks {clock} {
  set pins {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc tree_figures {port name pins} {
  set late [clock_arrivals $pins max]
  set early [clock_arrivals $pins min]
  count $port ${name}_sinks [llength $pins]
  figure $port ${name}_insertion [tcl::mathfunc::max {*}$late]
  figure $port ${name}_early_insertion [tcl::mathfunc::min {*}$early]
  figure $port ${name}_skew [spread $late]
  figure $port ${name}_early_skew [spread $early]
  return [mean $late]
}

proc clock_pin_of {pin} {
  get_pins [get_full_name [get_cells -of_objects $pin]]/CLK
}

set period [get_property [get_clocks [expr {$level eq "gateway_frq" ? "cclk" : "rxclk"}]] period]
set window 300.0

# the link ports of each partition, by their name at this level
set links {}
if {$level eq "frq_port"} {
  lappend links partition {} rxclk txclk
} else {
  for {set port 0} {$port < 8} {incr port} {
    lappend links $port h${port}_ h${port}_rxclk h${port}_txclk
  }
}

if {$mode eq "func"} {
  foreach {port prefix receive_clock transmit_clock} $links {
    set receive [get_ports ${prefix}rx_*]
    set transmit [get_ports ${prefix}tx_*]

    # receive window at the pins, with the constraints' uncertainty and derates
    set_input_delay -clock $receive_clock -max [expr {$period - $window}] $receive
    set_input_delay -clock $receive_clock -min $window $receive
    foreach side {max min} name {receive_setup_margin receive_hold_margin} {
      set ends [find_timing_paths -from $receive -path_delay $side -group_path_count 1 -sort_by_slack]
      if {![llength $ends]} {
        error "port $port: no $side path from the receive pins"
      }
      figure $port $name [get_property [lindex $ends 0] slack]
    }

    # data minus clock at every capture flop, from the same edge at the pins, both transitions
    set capture [get_fanout -from $receive -flat -endpoints_only]
    count $port capture_flops [llength $capture]
    foreach side {max min} delay [list [expr {$period - $window}] $window] {
      # Path ends do not survive a later query, so their pins and arrivals are taken first.
      set arrivals {}
      foreach transition {rise fall} {
        foreach end [find_timing_paths -from $receive -path_delay ${side}_$transition \
                       -group_path_count 100000 -endpoint_path_count 1] {
          lappend arrivals [$end pin] [expr {[$end data_arrival_time] * 1e12 - $delay}]
        }
      }
      set offsets {}
      foreach {pin data} $arrivals {
        lappend offsets [expr {$data - [get_property [clock_pin_of $pin] arrival_${side}_rise]}]
      }
      if {[llength $offsets] < 2 * [llength $capture]} {
        error "port $port: [llength $offsets] receive paths for [llength $capture] capture flops"
      }
      figure $port receive_spread_$side [spread $offsets]
    }

    # the link clock's tree, its capture and launch branches, and the forwarding gate
    tree_figures $port rxclk [sinks $receive_clock]
    tree_figures $port capture [lmap pin $capture {clock_pin_of $pin}]
    set launch {}
    foreach pin [get_fanin -to $transmit -flat -startpoints_only] {
      if {[string match */CLK [get_full_name $pin]]} {
        lappend launch $pin
      }
    }
    set launch_mean [tree_figures $port launch $launch]
    set gate [dict get $forwarding_cells [get_full_name [get_ports ${prefix}txclk]]]
    set forward [get_pins [get_full_name $gate]/CLK]
    figure $port forward_offset [expr {[get_property $forward arrival_max_rise] - $launch_mean}]
  }

  # transmit: each bit's change against the falling txclk edge at the pins, with derates and common-path
  # credit but no uncertainty. An output delay of zero makes the setup slack the latest change, negated,
  # and the hold slack the earliest.
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  foreach {port prefix receive_clock transmit_clock} $links {
    set transmit [get_ports ${prefix}tx_*]
    set_output_delay -clock $transmit_clock -clock_fall -max 0 $transmit
    set_output_delay -clock $transmit_clock -clock_fall -min 0 $transmit
    foreach side {max min} {
      set offsets {}
      foreach end [find_timing_paths -to $transmit -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
        set slack [expr {[$end slack] * 1e12}]
        lappend offsets [expr {$side eq "max" ? -$slack : $slack}]
      }
      if {[llength $offsets] != [llength $transmit]} {
        error "port $port: [llength $offsets] timed transmit bits of [llength $transmit]"
      }
      if {$side eq "max"} {
        figure $port transmit_late [tcl::mathfunc::max {*}$offsets]
      } else {
        figure $port transmit_early [tcl::mathfunc::min {*}$offsets]
      }
    }
    count $port transmit_bits [llength $transmit]
  }
}

# core clock over every sink of the level, memories included
set memory_clock_pins {}
foreach cell [get_cells -quiet -filter "ref_name =~ fake*" *] {
  foreach pin [get_pins -quiet [get_full_name $cell]/*clk] {
    lappend memory_clock_pins $pin
  }
}
tree_figures all cclk [concat [sinks [get_clocks cclk]] $memory_clock_pins]

# slew at every pin of every clock tree, where the constraints limit it on clock paths
if {[llength $clock_slew_limits]} {
  set limit [tcl::mathfunc::min {*}$clock_slew_limits]
  set clock_pins [concat [all_registers -clock_pins] $memory_clock_pins]
  set tree [concat $clock_pins [get_fanin -to $clock_pins -flat]]
  set worst 0.0
  set over 0
  foreach pin $tree {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} continue
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
      incr over
    }
  }
  figure all clock_slew_limit $limit
  figure all clock_slew_max $worst
  count all clock_slew_pins [llength $tree]
  count all clock_slew_over $over
  puts "worst clock slew $worst ps at $worst_pin"
}

close $out
file rename -force [need CHECK_OUT].new [need CHECK_OUT]
puts "figures in [need CHECK_OUT]"
