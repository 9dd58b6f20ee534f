proc scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# clock port and active edge of a register, traced back through clock gates, buffers and inverters
proc scan_clock_source {inst} {
  set iterm [$inst findITerm CLK]
  set inverted [string match SDFL* [[$inst getMaster] getName]]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "scan: the clock of [$inst getName] is open at [[$iterm getInst] getName]"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] [expr {$inverted ? "fall" : "rise"}]]
      }
    }
    set driver [scan_driver $net]
    if {$driver eq {}} {
      error "scan: clock net [$net getName] of [$inst getName] has no driver"
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    switch -glob $master {
      ICG* {
        set iterm [$cell findITerm CLK]
      }
      BUF* - HB* {
        set iterm [$cell findITerm A]
      }
      INV* {
        set iterm [$cell findITerm A]
        set inverted [expr {!$inverted}]
      }
      default {
        error "scan: the clock of [$inst getName] comes from [$cell getName] ($master)"
      }
    }
  }
  error "scan: no clock port found behind [$inst getName]"
}

# the first stage of frq_sync2 and frq_rst_sync, whose output must feed only the second stage
proc scan_first_stage {inst} {
  regexp {(^|\.)meta(\\?\[[0-9]+\\?\])?_reg$} [$inst getName]
}

# the one register whose D a register's QN reaches, directly or through one inverter or buffer
proc scan_next_stage {inst} {
  set found {}
  set nets [list [[$inst findITerm QN] getNet]]
  for {set level 0} {$level < 2} {incr level} {
    set next_nets {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set cell [$iterm getInst]
        set master [[$cell getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "D"} {
          lappend found $cell
        } elseif {[regexp {^(INV|BUF)} $master]} {
          lappend next_nets [[$cell findITerm Y] getNet]
        }
      }
    }
    set nets $next_nets
  }
  expr {[llength $found] == 1 ? [lindex $found 0] : {}}
}

# Registers in serpentine order over an even number of stripes, north up the first stripe and south down
# the next, so that the chain starts and ends on the south side where the scan pins are.
proc scan_order {insts stripe_width} {
  set xs {}
  foreach inst $insts {
    lappend xs [lindex [$inst getLocation] 0]
  }
  set x_min [tcl::mathfunc::min {*}$xs]
  set width [expr {[tcl::mathfunc::max {*}$xs] - $x_min + 1}]
  set stripes [expr {max(2, 2 * round($width / (2.0 * $stripe_width)))}]
  set step [expr {double($width) / $stripes}]

  set rows [dict create]
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set stripe [expr {min($stripes - 1, int(($x - $x_min) / $step))}]
    dict lappend rows $stripe $y [list $x $inst]
  }

  set order {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    if {![dict exists $rows $stripe]} continue
    set by_row [dict create]
    foreach {y item} [dict get $rows $stripe] {
      dict lappend by_row $y $item
    }
    set ys [lsort -integer [dict keys $by_row]]
    if {$stripe % 2} {
      set ys [lreverse $ys]
    }
    set east 1
    foreach y $ys {
      set items [lsort -integer -index 0 [dict get $by_row $y]]
      if {!$east} {
        set items [lreverse $items]
      }
      foreach item $items {
        lappend order [lindex $item 1]
      }
      set east [expr {!$east}]
    }
  }

  # A synchronizer's first stage goes just ahead of its second stage, so that its output feeds nothing else
  # in either mode, and it never drives scan_out.
  set ahead [dict create]
  set moved [dict create]
  foreach inst $order {
    if {[scan_first_stage $inst]} {
      set next [scan_next_stage $inst]
      if {$next ne {} && ![scan_first_stage $next] && $next in $insts} {
        dict lappend ahead $next $inst
        dict set moved $inst 1
      }
    }
  }
  set chain {}
  foreach inst $order {
    if {[dict exists $moved $inst]} continue
    if {[dict exists $ahead $inst]} {
      lappend chain {*}[dict get $ahead $inst]
    }
    lappend chain $inst
  }
  if {[llength $chain] != [llength $order]} {
    error "scan: synchronizer stages lost in ordering"
  }
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0 && [scan_first_stage [lindex $chain $index]]} {incr index -1} {}
  if {$index < 0} {
    error "scan: every register of the chain is a synchronizer's first stage"
  }
  if {$index < $last} {
    set inst [lindex $chain $index]
    set chain [linsert [lreplace $chain $index $index] end $inst]
  }
  return $chain
}

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_connect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# The scan enable reaches every register, so it gets a tree of square tiles, one buffer a tile at the centre
# of its loads, finer tiles first. Left to repair_design, the net took over 1,100 large buffers. Hardened
# blocks buffer their own.
proc scan_enable_tree {tiles_um buffer_master} {
  set block [ord::get_db_block]
  set buffer [[ord::get_db] findMaster $buffer_master]
  set enable [[$block findBTerm scan_en] getNet]

  set level 0
  foreach tile_um $tiles_um {
    set step [expr {round($tile_um * [$block getDbUnitsPerMicron])}]
    set tiles [dict create]
    foreach iterm [$enable getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      lassign [[$iterm getInst] getLocation] x y
      dict lappend tiles "[expr {$x / $step}] [expr {$y / $step}]" $iterm
    }

    set index 0
    dict for {key loads} $tiles {
      set cell [odb::dbInst_create $block $buffer scan_enable_buffer_${level}_$index]
      set net [odb::dbNet_create $block scan_enable_${level}_$index]
      [$cell findITerm A] connect $enable
      [$cell findITerm Y] connect $net
      set x 0
      set y 0
      foreach iterm $loads {
        scan_connect $iterm $net
        lassign [[$iterm getInst] getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
      }
      $cell setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
      $cell setPlacementStatus PLACED
      incr index
    }
    puts "scan: enable buffered by $index cells on $tile_um um tiles"
    incr level
  }
}

# One chain a scan port pair, each on the registers of one clock and edge, ordered by place. chains is a list
# of {clock scan_in scan_out}; a clock named on several pairs has its registers cut into that many by x.
# Chains through hardened blocks come in as report lines and are listed with the level's own.
proc scan_insert {chains stripe_um buffer_master report_file {block_lines {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [[ord::get_db] findMaster $buffer_master]
  if {$buffer eq "NULL"} {
    error "scan: no master $buffer_master"
  }
  set enable [scan_port_net $block scan_en]

  # registers by clock
  set domains [dict create]
  set edges [dict create]
  set flops [scan_flops $block]
  set tied [dict create]
  set sources [dict create]
  foreach inst $flops {
    # nets are looked at once each, since an unsplit tie net holds every scan pin of the level
    set si_net [[$inst findITerm SI] getNet]
    if {$si_net ne "NULL" && ![dict exists $tied $si_net]} {
      set driver [scan_driver $si_net]
      dict set tied $si_net [expr {$driver eq {} || [string match TIE* [[[$driver getInst] getMaster] getName]]}]
    }
    if {$si_net ne "NULL" && ![dict get $tied $si_net]} {
      error "scan: [$inst getName] is already stitched"
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set key "$clock_net [string match SDFL* [[$inst getMaster] getName]]"
    if {![dict exists $sources $key]} {
      dict set sources $key [scan_clock_source $inst]
    }
    lassign [dict get $sources $key] clock edge
    dict lappend domains $clock $inst
    dict lappend edges $clock $edge
  }
  dict for {clock list} $edges {
    if {[llength [lsort -unique $list]] > 1} {
      error "scan: registers on both edges of $clock"
    }
  }

  # chains of each clock
  set ports [dict create]
  foreach chain $chains {
    lassign $chain clock scan_in scan_out
    dict lappend ports $clock [list $scan_in $scan_out]
  }
  foreach clock [dict keys $domains] {
    if {![dict exists $ports $clock]} {
      error "scan: [llength [dict get $domains $clock]] registers on $clock and no chain for them"
    }
  }

  set report {}
  set orders {}
  dict for {clock pairs} $ports {
    if {![dict exists $domains $clock]} {
      error "scan: no register on $clock"
    }
    set members {}
    foreach inst [dict get $domains $clock] {
      lappend members [list [lindex [$inst getLocation] 0] $inst]
    }
    set members [lsort -integer -index 0 $members]
    set count [llength $pairs]
    set total [llength $members]
    set start 0
    set part 0
    foreach pair $pairs {
      lassign $pair scan_in scan_out
      incr part
      set end [expr {round(double($total) * $part / $count)}]
      set group {}
      foreach item [lrange $members $start [expr {$end - 1}]] {
        lappend group [lindex $item 1]
      }
      set start $end
      set order [scan_order $group [expr {round($stripe_um * $dbu)}]]

      # enable and serial path
      set previous [scan_port_net $block $scan_in]
      foreach inst $order {
        scan_connect [$inst findITerm SE] $enable
        scan_connect [$inst findITerm SI] $previous
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
          $qn connect $previous
        }
      }

      # scan_out through a buffer by the last register, its tie cell dropped
      set out_net [scan_port_net $block $scan_out]
      foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm disconnect
        } else {
          error "scan: $scan_out also feeds [[$iterm getInst] getName]"
        }
      }
      set name "scan_out_buffer_[regsub -all {[^0-9]} $scan_out {}]"
      set cell [odb::dbInst_create $block $buffer $name]
      [$cell findITerm A] connect $previous
      [$cell findITerm Y] connect $out_net
      $cell setLocation {*}[[lindex $order end] getLocation]
      $cell setPlacementStatus PLACED

      # serial wire between registers, as Manhattan distance
      set wire 0
      set longest 0
      lassign [[lindex $order 0] getLocation] last_x last_y
      foreach inst $order {
        lassign [$inst getLocation] x y
        set hop [expr {abs($x - $last_x) + abs($y - $last_y)}]
        incr wire $hop
        set longest [expr {max($longest, $hop)}]
        set last_x $x
        set last_y $y
      }

      set length [llength $order]
      lappend report [list $scan_in $scan_out $clock [lindex [dict get $edges $clock] 0] $length \
        [expr {$length % 2 ? "yes" : "no"}] [expr {double($wire) / $dbu}] [expr {double($longest) / $dbu}] -]
      lappend orders [list $scan_in $order]
    }
  }

  # tie cells left without loads
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {$loads == 0} {
          odb::dbNet_destroy $net
        }
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }

  # Verilog gives nets and cells one name space, and the tile ties carry their cell's name on their net
  foreach inst [$block getInsts] {
    set net [$block findNet [$inst getName]]
    if {$net ne "NULL"} {
      $net rename "[$net getName]_net"
    }
  }

  # report
  set lines [lsort -command {apply {{a b} {
    expr {[regsub -all {[^0-9]} [lindex $a 0] {}] - [regsub -all {[^0-9]} [lindex $b 0] {}]}
  }}} [concat $report $block_lines]]
  set handle [open $report_file w]
  puts $handle "registers [llength $flops], chains [llength $report], tie cells removed $removed"
  puts $handle ""
  puts $handle [format "%-12s %-13s %-10s %-5s %7s %9s %8s %8s  %s" scan_in scan_out clock edge length inverted \
    wire_um hop_um through]
  foreach line $lines {
    puts $handle [format "%-12s %-13s %-10s %-5s %7d %9s %8.0f %8.1f  %s" {*}$line]
  }
  foreach item $orders {
    lassign $item scan_in order
    puts $handle ""
    puts $handle "order from $scan_in"
    foreach inst $order {
      lassign [$inst getLocation] x y
      puts $handle [format "%9.3f %9.3f  %s" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getName]]
    }
  }
  close $handle
  foreach line $lines {
    puts "scan: [lindex $line 0] to [lindex $line 1], [lindex $line 2], [lindex $line 4] registers"
  }
}

# chain table of a report that scan_insert wrote
proc scan_read_report {file} {
  set handle [open $file]
  set lines {}
  set table 0
  while {[gets $handle line] >= 0} {
    if {[lindex $line 0] eq "scan_in"} {
      set table 1
    } elseif {$table && [string trim $line] eq ""} {
      break
    } elseif {$table} {
      if {[llength $line] != 9} {
        error "scan: unparsed line in $file: $line"
      }
      lappend lines $line
    }
  }
  close $handle
  if {![llength $lines]} {
    error "scan: no chain table in $file"
  }
  return $lines
}

# the level's port behind a pin, through buffers only
proc scan_port_behind {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "scan: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is open"
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    if {[$iterm isInputSignal]} {
      set next [scan_driver $net]
      if {$next eq {} || ![string match BUF* [[[$next getInst] getMaster] getName]]} {
        error "scan: [$net getName] is not driven from a port through buffers"
      }
      set iterm [[$next getInst] findITerm A]
    } else {
      set loads {}
      foreach load [$net getITerms] {
        if {$load ne $iterm} {
          lappend loads $load
        }
      }
      if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        error "scan: [$net getName] does not reach a port through buffers"
      }
      set iterm [[[lindex $loads 0] getInst] findITerm Y]
    }
  }
  error "scan: no port behind [[$iterm getInst] getName]"
}

# Chains of each instance of a hardened block, from the block's own report, as report lines of this level
proc scan_block_chains {master report} {
  set lines {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    foreach line [scan_read_report $report] {
      lassign $line scan_in scan_out clock edge length inverted wire hop
      lappend lines [list [scan_port_behind [$inst findITerm $scan_in]] [scan_port_behind [$inst findITerm $scan_out]] \
        [scan_port_behind [$inst findITerm $clock]] $edge $length $inverted $wire $hop [$inst getName]]
    }
  }
  return $lines
}
