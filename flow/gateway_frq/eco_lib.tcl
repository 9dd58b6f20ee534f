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

# The clock network's nets, as the timer finds them from the clocks of the constraints, with the nets that the
# tree builder typed as clock nets; each with its pins and the route stage's global route guides.
proc clock_net_guides {} {
  set block [ord::get_db_block]
  set names [lmap net [sta::find_all_clk_nets] {$net getName}]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend names [$net getName]
    }
  }
  set saved [dict create]
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: the clock net $name has no net in the database"
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    dict set saved $name [list [net_pin_names $net] $guides]
  }
  return $saved
}

proc net_pin_names {net} {
  set names [lmap iterm [$net getITerms] {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
  lsort [concat $names [lmap bterm [$net getBTerms] {$bterm getName}]]
}

# Gives each clock net whose pins are as they were its saved guides back in place of the new global route's, so
# that the detailed router lays the tree as the route stage did. A net whose pins changed keeps the new guides.
proc restore_clock_guides {saved} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set restored 0
  set changed {}
  dict for {name entry} $saved {
    lassign $entry pins guides
    set net [$block findNet $name]
    if {$net eq "NULL" || [net_pin_names $net] ne $pins || ![llength $guides]} {
      lappend changed $name
      continue
    }
    $net clearGuides
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1 congested jumper term
      set new [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] \
        [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $new setIsJumper $jumper
      $new setIsConnectedToTerm $term
    }
    incr restored
  }
  puts "eco: $restored clock nets given the route stage's guides back, [llength $changed] kept the new ones\
    [lrange $changed 0 9]"
  return $restored
}
