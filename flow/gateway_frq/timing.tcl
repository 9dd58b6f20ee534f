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
  expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}
}

# arrivals at a set of clock pins, after a timing update
proc arrivals {pins corner} {
  sta::worst_slack_cmd max
  lmap pin $pins {clock_arrival $pin $corner}
}

# Insertion delay of a partition's cclk pin in one view, as the clock tree paths of its Liberty give it
proc view_insertion {corner side} {
  global port_views
  set view [dict get {slow slow fast fast} $corner]
  set handle [open $port_views/frq_port_$view.lib]
  set text [read $handle]
  close $handle
  set start [string first {pin("cclk")} $text]
  set end [string first "pin(" $text [expr {$start + 1}]]
  set pin_text [string range $text $start $end]
  set pattern "timing_type\\s*:\\s*${side}_clock_tree_path\\s*;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[-0-9.eE\]+)\"\\)"
  if {$start < 0 || ![regexp $pattern $pin_text -> value]} {
    error "no ${side}_clock_tree_path on cclk in frq_port_$view.lib"
  }
  return $value
}

# First cell below the clock port on the path to a clock pin, and the clock gate nearest the pin on that
# path, if any
proc clock_root {iterm} {
  set gated {}
  set root {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [list $root $gated]
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq {}} {
      error "clock net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gated eq {}} {
        set gated $driver
      }
      set input CLK
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set input A
    } else {
      error "[$driver getName] ($master) on the clock path of [[$iterm getInst] getName]"
    }
    set root $driver
    set net [[$driver findITerm $input] getNet]
  }
  error "no clock port above [[$iterm getInst] getName]"
}

proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match ICG* $master] && $master ne "frq_port"} {
      lappend pins $pin
    }
  }
  return $pins
}

proc instances_of_master {masters} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      lappend found $inst
    }
  }
  return $found
}

proc sram_clock_iterms {} {
  set iterms {}
  foreach inst [instances_of_master {fakeram7_256x256 fakeregfile_128x64}] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
        lappend iterms $iterm
      }
    }
  }
  return $iterms
}

proc iterm_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc spread {times} {
  set times [lsearch -all -inline -not -exact $times {}]
  if {$times eq {}} {
    return {0 0 0 0}
  }
  list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] \
    [tcl::mathfunc::max {*}$times] [llength $times]
}

# cclk over every sink, the partitions' flops counted by their views' insertion at the pin, and aclk
proc report_clock_figures {file corners} {
  sta::worst_slack_cmd max
  set registers [register_clock_pins cclk]
  set gated {}
  set ungated {}
  foreach pin $registers {
    if {[lindex [clock_root [sta::sta_to_db_pin $pin]] 1] eq {}} {
      lappend ungated $pin
    } else {
      lappend gated $pin
    }
  }
  set srams [lmap iterm [sram_clock_iterms] {iterm_pin $iterm}]
  set ports [lmap inst [instances_of_master frq_port] {get_pins [$inst getName]/cclk}]
  set axi [register_clock_pins aclk]

  set handle [open $file w]
  puts $handle [format "%-6s %-12s %6s %9s %9s %9s %8s" corner group sinks mean_ps min_ps max_ps skew_ps]
  foreach corner $corners {
    set early [view_insertion $corner min]
    set late [view_insertion $corner max]
    set groups [dict create]
    foreach {name pins} [list registers $registers ungated $ungated gated $gated srams $srams ports $ports \
      aclk $axi] {
      dict set groups $name [lmap pin $pins {clock_arrival $pin $corner}]
    }
    set inside {}
    foreach time [dict get $groups ports] {
      lappend inside [expr {$time + $early}] [expr {$time + $late}]
    }
    dict set groups "port flops" $inside
    dict set groups "cclk flat" [concat [dict get $groups registers] [dict get $groups srams] $inside]
    dict for {name times} $groups {
      set missing [llength [lsearch -all -exact $times {}]]
      if {$missing} {
        puts $handle "$corner $name: $missing sinks without a clock arrival"
      }
      lassign [spread $times] mean low high count
      if {$name eq "port flops"} {
        set count [expr {$count / 2}]
      }
      puts $handle [format "%-6s %-12s %6d %9.1f %9.1f %9.1f %8.1f" $corner $name $count $mean $low $high \
        [expr {$high - $low}]]
    }
    puts $handle [format "%-6s partition view insertion %.1f to %.1f ps" $corner $early $late]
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

# cells, utilization of the south band, threshold share
proc report_area_figures {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band_top 1e12
  foreach inst [instances_of_master frq_port] {
    set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
  }
  set die [$block getDieArea]
  set band_area [expr {double([$die dx]) * ($band_top - [$die yMin])}]
  set cell_area 0.0
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      if {[[$inst getBBox] yMax] <= $band_top} {
        set band_area [expr {$band_area - double([$master getWidth]) * [$master getHeight]}]
      }
      continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {[lindex [$inst getLocation] 1] < $band_top} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set handle [open $file w]
  puts $handle [format "cells %d, %.0f um2" $cells [expr {$cell_area / $dbu / $dbu}]]
  puts $handle [format "south band utilization %.1f%% of %.0f um2 outside the SRAMs" \
    [expr {100.0 * $cell_area / $band_area}] [expr {$band_area / $dbu / $dbu}]]
  puts $handle [format "slvt %d of %d cells, %.1f%%" $slvt $cells [expr {100.0 * $slvt / max($cells, 1)}]]
  close $handle
}
