
set passed 0
set failed 0
proc result {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc finish {} {
  puts "level figures: $::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

# each database in its own object, since a session reads only one as its design
proc open_block {variable} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    result database 0 "$variable: no readable database"
    finish
  }
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $::env($variable)} message] || [$database getChip] eq "NULL"} {
    result database 0 "$variable: cannot read $::env($variable)"
    finish
  }
  return [[$database getChip] getBlock]
}

# Logic cells are counted as placed, without fill, decap, taps and end caps, and without macros. The
# threshold is the last part of the kit's cell names.
proc cell_figures {block} {
  set units [$block getDbUnitsPerMicron]
  set figures [dict create cells 0 L 0 R 0 SL 0 other 0 area 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} ||
        [string match DECAP* $name] || [string match FILLER* $name] || [string match TAPCELL* $name]} {
      continue
    }
    dict incr figures cells
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> threshold]} {
      dict incr figures $threshold
    } else {
      dict incr figures other
    }
    dict set figures area [expr {[dict get $figures area] + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
  return $figures
}

proc core_area {block} {
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  expr {double([$core dx]) * [$core dy] / $units / $units}
}

proc share {part whole} {
  expr {$whole ? 100.0 * $part / $whole : 0.0}
}

# The specification asks for about 208,000 cells, which is taken as within 10%. The partition's start is held
# to 58% as the floorplan check holds it.
set slvt_limit 25.0
set cells_target 208000
set cells_tolerance 10.0
set utilization_start 58.0

# partition at its start and as finished
set block [open_block PORT_PLACE_DB]
set start [cell_figures $block]
set start_utilization [share [dict get $start area] [core_area $block]]
result partition_utilization_start [expr {abs($start_utilization - $utilization_start) <= 6.0}] \
  [format "%.1f%% of the core at placement (%.0f%%, within 6 points)" $start_utilization $utilization_start]

set block [open_block PORT_DB]
if {[$block getName] ne "frq_port"} {
  result database 0 "PORT_DB holds [$block getName]"
  finish
}
set port [cell_figures $block]
puts [format "NOTE partition_utilization_final: %.1f%% of the core (%d cells, %.1f um2, no fill or taps)" \
  [share [dict get $port area] [core_area $block]] [dict get $port cells] [dict get $port area]]
if {[dict get $port other]} {
  result partition_cells 0 "[dict get $port other] cells of no known threshold"
}
set port_share [share [dict get $port SL] [dict get $port cells]]
result partition_slvt [expr {$port_share <= $slvt_limit}] \
  [format "%.1f%% SLVT (%d of %d cells, at most %.0f%%)" $port_share [dict get $port SL] [dict get $port cells] $slvt_limit]

# top, its own cells and the partitions' places
set block [open_block TOP_DB]
if {[$block getName] ne "gateway_frq"} {
  result database 0 "TOP_DB holds [$block getName]"
  finish
}
set top [cell_figures $block]
set partitions {}
set srams 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name eq "frq_port"} {
    lappend partitions $inst
  } elseif {[string match fake* $name]} {
    incr srams
  }
}
if {[dict get $top other]} {
  result top_cells 0 "[dict get $top other] cells of no known threshold"
}
set top_share [share [dict get $top SL] [dict get $top cells]]
result top_slvt [expr {$top_share <= $slvt_limit}] \
  [format "%.1f%% SLVT (%d of %d cells, at most %.0f%%)" $top_share [dict get $top SL] [dict get $top cells] $slvt_limit]

# whole block
set copies [llength $partitions]
set cells [expr {$copies * [dict get $port cells] + [dict get $top cells]}]
set slvt [expr {$copies * [dict get $port SL] + [dict get $top SL]}]
result copies [expr {$copies == 8 && $srams == 11}] "$copies partitions and $srams SRAMs placed in the top"
set total_share [share $slvt $cells]
result total_slvt [expr {$total_share <= $slvt_limit}] \
  [format "%.1f%% SLVT (%d of %d cells, at most %.0f%%)" $total_share $slvt $cells $slvt_limit]
set deviation [expr {100.0 * ($cells - $cells_target) / $cells_target}]
result total_cells [expr {abs($deviation) <= $cells_tolerance}] \
  [format "%d cells as placed (%d x %d + %d), %+.1f%% from about %d (within %.0f%%)" $cells $copies \
    [dict get $port cells] [dict get $top cells] $deviation $cells_target $cells_tolerance]

# plain channels between neighbouring partitions
set units [$block getDbUnitsPerMicron]
set boxes [lsort -integer -index 0 [lmap inst $partitions {
  set box [$inst getBBox]
  list [$box xMin] [$box xMax] [$box yMin] [$inst getName]
}]]
set widths {}
for {set index 1} {$index < [llength $boxes]} {incr index} {
  lassign [lindex $boxes [expr {$index - 1}]] - west_edge west_y west_name
  lassign [lindex $boxes $index] east_edge - east_y east_name
  lappend widths [expr {double($east_edge - $west_edge) / $units}]
  if {$west_y != $east_y} {
    result channels 0 "$west_name and $east_name are not in one row"
  }
}
set widest [expr {[llength $widths] ? [tcl::mathfunc::max {*}$widths] : 0}]
set narrowest [expr {[llength $widths] ? [tcl::mathfunc::min {*}$widths] : 0}]
result channels [expr {[llength $widths] == 7 && $widest <= 10.0 && $narrowest > 0}] \
  [format "%d channels from %.3f to %.3f um (at most 10)" [llength $widths] $narrowest $widest]

finish
