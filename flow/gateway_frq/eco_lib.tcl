# procedures of the ECO stage's two scripts, eco.tcl and eco_route.tcl

# An extraction is read before the constraints, so that the port budgets count from the mean of the routed
# tree, and again after them, since the constraints' output loads are timed wrongly until it is.
proc read_extraction_and_constraints {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_constraints
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# removes the wires of every signal and clock net of the block
proc remove_all_wires {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "eco: wires of all $count routed signal and clock nets removed"
}
