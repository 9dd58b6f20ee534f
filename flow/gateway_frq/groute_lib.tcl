# Global route capacity settings of the top, shared by the global route stage (global_route.tcl) and the ECO
# stage (eco.tcl), which routes the whole top again after its repairs.

# M2 and M3 carry most cell pins and keep some room for the detailed router. With 0.4, 0.3 and 0.2 on M4
# to M7 as well, the 2 um between the hub and the regfiles' pin edges overflowed on M4 and M6 and the
# router had not settled after six extra rounds in a trial, and M4 to M7 are left whole.
proc adjust_routing_layers {} {
  set_global_routing_layer_adjustment M2 0.2
  set_global_routing_layer_adjustment M3 0.1
}

# bottom edge of the partitions' row (um)
proc port_row_bottom {} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[[[lindex [instances_of_master frq_port] 0] getBBox] yMin] / double($units)}]
}

# The corridor region's top edge (um): 6 um below the partitions, which keeps it clear of them, since a gcell
# with no capacity left on a layer underflows (GRT-0113) and takes a wrong, huge capacity; and from the
# fourth pass on, whose partition trunk has the wider rule (global_route.tcl), 1.5 um below the trunk's row.
proc corridor_top {} {
  set block [ord::get_db_block]
  set top [expr {[port_row_bottom] - 6.0}]
  set wide 0
  foreach net [$block getNets] {
    if {[string match cclk_trunk* [$net getName]] && [$net getNonDefaultRule] ne "NULL"} {
      set wide 1
    }
  }
  if {$wide} {
    set trunk_row [expr {[lindex [[$block findInst cclk_trunk_b] getLocation] 1] / double([$block getDbUnitsPerMicron])}]
    set top [expr {min($top, $trunk_row - 1.5)}]
  }
  return $top
}

# The first detailed route left five sixths of its violations in the corridor's rows below the middle
# partitions, where the partitions' core pins, the buses across the corridor and the hub's densest logic
# meet on M2 to M4, and M5 and M7 stayed nearly empty. There the global route keeps more of M2 to M4 free,
# so that it takes the long wires up. The region runs from 54 um below the partitions to `top` (um).
proc adjust_corridor {top} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set corridor [list 2.0 [expr {[port_row_bottom] - 54.0}] \
    [expr {[[[ord::get_db_block] getDieArea] xMax] / double($units) - 2.0}] $top]
  set_global_routing_region_adjustment $corridor -layer M2 -adjustment 0.4
  set_global_routing_region_adjustment $corridor -layer M3 -adjustment 0.3
  set_global_routing_region_adjustment $corridor -layer M4 -adjustment 0.3
}

# The detailed router of top-route-4 stalled with 154 violations on M2 to M6 in a spot of 7 x 7 um at the top
# corner of channel 1's inner regfile column on the hub's side, where the regfiles' pins on M4 begin, the hub's
# logic ends and the wires up to the corridor turn past the macro; the global route had no overflow there. The
# inner column's top corner on the hub's side keeps a third of M2 to M6 free in each channel, in two boxes
# that keep 0.5 um off the macro so that no gcell loses its whole capacity: one beside the macro's top 8 um
# and one above its top edge, both over the keep-out, where the violations lay.
proc adjust_regfile_corners {} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set regfiles [instances_of_master fakeregfile_128x64]
  set highest [lindex [lsort -real -decreasing [lmap other $regfiles {expr {[[$other getBBox] yMax] / double($units)}}]] 0]
  set centre [expr {[[[ord::get_db_block] getDieArea] xMax] / double($units) / 2.0}]
  foreach inst $regfiles {
    set box [$inst getBBox]
    set top [expr {[$box yMax] / double($units)}]
    set left [expr {[$box xMin] / double($units)}]
    set right [expr {[$box xMax] / double($units)}]
    if {abs($top - $highest) > 0.01} continue
    # inner column: the macro nearest the die's centre on its side
    set own_x [expr {($left + $right) / 2.0 - $centre}]
    set inner 1
    foreach other $regfiles {
      set other_box [$other getBBox]
      set other_x [expr {([$other_box xMin] + [$other_box xMax]) / 2.0 / $units - $centre}]
      if {$other ne $inst && abs([$other_box yMax] - [$box yMax]) < 10 && $other_x * $own_x > 0
          && abs($other_x) < abs($own_x)} {
        set inner 0
      }
    }
    if {!$inner} continue
    if {$left > $centre} {
      set corner_regions [list [list [expr {$left - 10.0}] [expr {$top - 8.0}] [expr {$left - 0.5}] [expr {$top + 6.0}]] \
        [list [expr {$left - 0.5}] [expr {$top + 0.5}] [expr {$left + 4.0}] [expr {$top + 6.0}]]]
    } else {
      set corner_regions [list [list [expr {$right + 0.5}] [expr {$top - 8.0}] [expr {$right + 10.0}] [expr {$top + 6.0}]] \
        [list [expr {$right - 4.0}] [expr {$top + 0.5}] [expr {$right + 0.5}] [expr {$top + 6.0}]]]
    }
    foreach region $corner_regions {
      puts [format "corner region of [$inst getName]: %.2f %.2f %.2f %.2f" {*}$region]
      foreach layer {M2 M3 M4 M5 M6} {
        set_global_routing_region_adjustment $region -layer $layer -adjustment 0.33
      }
    }
  }
}

# The router gives its overflow only in its log: the last congestion table's total row is read from it.
proc log_overflow {log_file} {
  if {![file exists $log_file]} {
    error "no log $log_file to read the global route's overflow from"
  }
  set handle [open $log_file]
  set rows [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+\S+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} [read $handle]]
  close $handle
  if {![llength $rows]} {
    error "no congestion table in $log_file"
  }
  return [lindex $rows end]
}
