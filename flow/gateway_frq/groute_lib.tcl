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
