source [file dirname [info script]]/setup.tcl

read_physical
read_verilog $netlist
link_design gateway_frq
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  expr {round($value * $::dbu)}
}

proc snap {value grid {origin 0.0}} {
  expr {$origin + round(($value - $origin) / $grid) * $grid}
}

proc snap_down {value grid {origin 0.0}} {
  expr {$origin + floor(($value - $origin) / $grid + 1e-9) * $grid}
}

proc instances_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# outline
# Partitions stand on a pitch of 0.432 um, the least common multiple of the M5 track (0.048) and the site
# (0.054), so their pins sit on the top's tracks and their rows on its sites. The pitch leaves channels of at
# most 10 um, and the die is twice as wide as it is tall.
set port_master [[ord::get_db] findMaster frq_port]
set port_width [expr {[$port_master getWidth] / double($dbu)}]
set port_height [expr {[$port_master getHeight] / double($dbu)}]
set column_grid 0.432
set port_pitch [snap_down [expr {$port_width + 10.0}] $column_grid]
set channel_width [expr {$port_pitch - $port_width}]
set end_margin [expr {9 * $column_grid}]
set die_width [snap [expr {7 * $port_pitch + $port_width + 2 * $end_margin}] 0.054]
set core_margin 1.08
set die_height [snap_down [expr {$die_width / 2.0}] 0.27]
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $kit_dir/openRoad/make_tracks.tcl

# partitions along the north edge, port 0 at the west end
set port_y [snap_down [expr {$die_height - 2.0 - $port_height}] 0.27 $core_margin]
set ports [instances_of frq_port]
if {[llength $ports] != 8} {
  error "expected 8 frq_port instances, found [llength $ports]"
}
foreach inst $ports {
  if {![regexp {(\d+)\D*$} [$inst getName] -> number]} {
    error "no port number in [$inst getName]"
  }
  set port_x [expr {$end_margin + $number * $port_pitch}]
  place_macro -macro_name [$inst getName] -location [list $port_x $port_y] -orientation R0
  set port_inst($number) $inst
}

# south band
# The corridor under the partitions carries the request buses and the response broadcast. SRAMs stay below it,
# and the hub stands in the middle above the fabric pins.
set corridor_height 60.0
set band_top [expr {$port_y - $corridor_height}]
set centre_x [expr {$die_width / 2.0}]
set hub_half_width 45.0
set macro_halo 2.0
set sram_top [snap_down [expr {$band_top - $macro_halo}] 0.27 $core_margin]

# sram roles from the instance names: the WDB by its name, and the first number in any other name is its channel
set wdb {}
foreach inst [concat [instances_of fakeregfile_128x64] [instances_of fakeram7_256x256]] {
  set name [$inst getName]
  if {[string match -nocase *wdb* $name]} {
    lappend wdb $inst
    continue
  }
  if {![regexp {(\d+)} $name -> channel] || $channel > 1} {
    error "no channel 0 or 1 in the SRAM name $name"
  }
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend regfiles($channel) $inst
  } elseif {[string match -nocase *rob* $name]} {
    lappend rob($channel) $inst
  } else {
    error "SRAM $name is neither ROB nor WDB"
  }
}
foreach channel {0 1} {
  if {[llength $regfiles($channel)] != 4 || [llength $rob($channel)] != 1} {
    error "channel $channel needs 4 regfiles and 1 ROB"
  }
}
if {[llength $wdb] != 1} {
  error "expected one WDB"
}

# regfiles, two banks of two, pins toward the hub
# Each bank is a row of its low and high halves, bank 0 below. The 6 um between the columns takes the outer
# column's pins up to M5 and M6, which cross the inner column to reach the hub.
set regfile_width 8.36
set regfile_height 33.6
set column_gap 6.0
set bank_gap 2.16
set sram_gap 10.0
foreach channel {0 1} {
  set side [expr {$channel == 0 ? -1 : 1}]
  set orient [expr {$channel == 0 ? "MY" : "R0"}]
  set inner_x [expr {$centre_x + $side * ($hub_half_width + $macro_halo)}]
  foreach inst $regfiles($channel) {
    set name [$inst getName]
    set bank [expr {[regexp {bank\D*(\d)} $name -> found] ? $found : [lsearch $regfiles($channel) $inst] / 2}]
    set outer [regexp -nocase {hi(gh)?} [lindex [split $name .] end-1]]
    if {[info exists taken($channel,$bank,$outer)]} {
      error "$name and $taken($channel,$bank,$outer) claim the same regfile place"
    }
    set taken($channel,$bank,$outer) $name
    set y [snap_down [expr {$sram_top - (2 - $bank) * $regfile_height - (1 - $bank) * $bank_gap}] 0.27 $core_margin]
    set edge [expr {$inner_x + $side * $outer * ($regfile_width + $column_gap)}]
    set x [expr {$channel == 0 ? $edge - $regfile_width : $edge}]
    place_macro -macro_name $name -location [list [snap $x 0.054] $y] -orientation $orient
  }
  set block_edge($channel) [expr {$inner_x + $side * (2 * $regfile_width + $column_gap)}]
  set gap_x [expr {$channel == 0 ? $block_edge(0) + $regfile_width : $inner_x + $regfile_width}]
  create_blockage -region [list $gap_x [expr {$sram_top - 2 * $regfile_height - $bank_gap}] [expr {$gap_x + $column_gap}] $sram_top]
}

# ROBs on the response side of their regfiles, WDB beside channel 0
set ram_width 33.25
set ram_height 84.0
set ram_y [snap_down [expr {$sram_top - $ram_height}] 0.27 $core_margin]
foreach channel {0 1} {
  set side [expr {$channel == 0 ? -1 : 1}]
  set edge [expr {$block_edge($channel) + $side * $sram_gap}]
  set x [expr {$channel == 0 ? $edge - $ram_width : $edge}]
  set rob_x($channel) [snap $x 0.054]
  place_macro -macro_name [[lindex $rob($channel) 0] getName] -location [list $rob_x($channel) $ram_y] \
    -orientation [expr {$channel == 0 ? "MY" : "R0"}]
}
set wdb_x [snap [expr {$rob_x(0) - $sram_gap - $ram_width}] 0.054]
place_macro -macro_name [[lindex $wdb 0] getName] -location [list $wdb_x $ram_y] -orientation MY

# the gaps in front of the ROB and WDB pins stay mostly free for their wires
set rob_gap_left [expr {$block_edge(0) - $sram_gap}]
create_blockage -region [list $rob_gap_left $ram_y $block_edge(0) $sram_top] -soft
create_blockage -region [list $block_edge(1) $ram_y [expr {$block_edge(1) + $sram_gap}] $sram_top] -soft
create_blockage -region [list [expr {$wdb_x + $ram_width}] $ram_y $rob_x(0) $sram_top] -soft

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# pin escape below the partitions
# Each partition has some 750 core pins on M3 and M5 along its south edge. With rows 2 um away, the first
# route left most of its violations in the rows right below the middle partitions, so the rows within 5 um
# below the partitions are removed, and the pins fan out before the rows begin.
set pin_escape 5.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > [um [expr {$port_y - $pin_escape}]] && [$box yMin] < [um $port_y]} {
    odb::dbRow_destroy $row
  }
}

# no cells beside the partitions
# The partitions block M2 to M6, so a net between cells in two channels beside them can only cross a
# partition through gcells with no capacity. In the sixth pass 1,631 placement buffers and 74 registers stood
# in the channels, and the first global route took 46 extra rounds to clear the overflow there, with
# detours that left setup at -6.05 ns before repair (top-groute-14). The channels and the end margins
# beside the partitions carry wires only, so the band of the partitions has no rows. A hard placement
# blockage there instead left the end caps that the tap step put into the channel rows outside any row
# (8,008 cells, DPL-0004 at placement, run top-place-12).
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= [um $port_y]} {
    odb::dbRow_destroy $row
  }
}

# pins
proc pin_layer_grid {layer} {
  set layer [[ord::get_db_tech] findLayer $layer]
  list [expr {[$layer getPitch] / double($::dbu)}] [expr {[$layer getWidth] / double($::dbu)}] [$layer getDirection]
}

# Places pins in order along one edge between two coordinates, alternating over the layers, each on a track.
proc spread_pins {names edge layers from to} {
  global die_width die_height
  set count [llength $names]
  set step [expr {($to - $from) / double(max($count, 1))}]
  set at [expr {$from + $step / 2.0}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    lassign [pin_layer_grid $layer] pitch width
    set along [snap $at $pitch]
    switch $edge {
      south { set location [list $along 0] }
      north { set location [list $along $die_height] }
      west { set location [list 0 $along] }
      east { set location [list $die_width $along] }
    }
    set size [expr {$edge in {south north} ? [list $width 0.5] : [list 0.5 $width]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set at [expr {$at + $step}]
    incr index
  }
}

proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# link pins straight above the partition pins of the same name, on the same layer
set link_pattern {^(rxclk|rx_.*|rst_n|txclk|tx_.*)$}
foreach number [lsort -integer [array names port_inst]] {
  foreach iterm [$port_inst($number) getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp $link_pattern $pin]} {
      continue
    }
    set box [$iterm getBBox]
    if {abs([$box yMax] - [[$port_inst($number) getBBox] yMax]) > [um 1.0]} {
      error "partition pin $pin is not on the north edge"
    }
    set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    lassign [pin_layer_grid $layer] pitch width
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name h${number}_$pin -layer $layer -location [list $x $die_height] -pin_size [list $width 0.5] \
      -force_to_die_boundary
  }
}

# fabric pins in the middle third of the south edge, channel 0 west of centre, clock and core reset between
set third [expr {$die_width / 3.0}]
set clock_room 2.0
foreach channel {0 1} {
  set group [concat fab_rq${channel}_valid [bits fab_rq${channel}_data 224] fab_rq${channel}_crd \
    fab_rs${channel}_crd fab_rs${channel}_valid [bits fab_rs${channel}_data 304]]
  if {$channel == 0} {
    spread_pins $group south {M3 M5} $third [expr {$centre_x - $clock_room}]
  } else {
    spread_pins [lreverse $group] south {M3 M5} [expr {$centre_x + $clock_room}] [expr {2 * $third}]
  }
}
spread_pins {core_rst_n cclk} south {M5} [expr {$centre_x - $clock_room}] [expr {$centre_x + $clock_room}]

# scan and test on the south edge of the west and east thirds, each chain under its partition
set west_test [list scan_en test_mode scan_in[16] scan_out[16] scan_in[17] scan_out[17]]
set east_test {}
foreach number {0 1 2 3 4 5 6 7} {
  set chains [list scan_in\[$number\] scan_out\[$number\] scan_in\[[expr {8 + $number}]\] scan_out\[[expr {8 + $number}]\]]
  if {$number < 4} {
    set west_test [concat $west_test $chains]
  } else {
    set east_test [concat $east_test $chains]
  }
}
spread_pins $west_test south {M3 M5} [expr {$end_margin + 10.0}] [expr {$third - 20.0}]
spread_pins $east_test south {M3 M5} [expr {2 * $third + 20.0}] [expr {$die_width - $end_margin - 10.0}]

# passthrough west to east on M6 at the same heights, below the corridor
set pt_pitch 0.128
set pt_span [expr {528 * $pt_pitch}]
set pt_bottom [expr {$band_top - 8.0 - $pt_span}]
spread_pins [bits pt_in 528] west {M6} $pt_bottom [expr {$pt_bottom + $pt_span}]
spread_pins [bits pt_out 528] east {M6} $pt_bottom [expr {$pt_bottom + $pt_span}]

# axi4-lite, its clock, reset and scan chain at the west end below the passthrough
set axi [list aclk axil_aresetn scan_in\[18\] scan_out\[18\]]
foreach port [$block getBTerms] {
  if {[string match axil_* [$port getName]] && [$port getName] ne "axil_aresetn"} {
    lappend axi [$port getName]
  }
}
spread_pins [lsort -dictionary $axi] west {M4 M6} 2.0 [expr {$pt_bottom - 2.0}]

# passthrough flops in a fence at the die centre, each in the row of its pins
# The flops are found as the registers that the pt_in pins drive. They are placed here, in rows of up to four,
# and the placement step holds them while it places the rest.
set pt_flops {}
foreach bit [lsort -integer [lmap port [bits pt_in 528] {regexp -inline {\d+} $port}]] {
  set port [$block findBTerm pt_in\[$bit\]]
  foreach iterm [[$port getNet] getITerms] {
    if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend pt_flops [list [$iterm getInst] [expr {[[$port getBBox] yMin] / double($dbu)}]]
    }
  }
}
if {[llength $pt_flops] != 528} {
  error "found [llength $pt_flops] passthrough flops, expected 528"
}
set fence_width 5.94
set fence_x [snap [expr {$centre_x - $fence_width / 2.0}] 0.054 $core_margin]
set fence_y0 [snap_down $pt_bottom 0.27 $core_margin]
set fence_y1 [snap [expr {$pt_bottom + $pt_span}] 0.27 $core_margin]
set region [odb::dbRegion_create $block passthrough]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [um $fence_x] [um $fence_y0] [um [expr {$fence_x + $fence_width}]] [um $fence_y1]
set group [odb::dbGroup_create $region passthrough]
foreach row [$block getRows] {
  set row_orient([lindex [$row getOrigin] 1]) [$row getOrient]
}
foreach entry $pt_flops {
  lassign $entry inst pin_y
  $group addInst $inst
  set row [expr {min(max(round(($pin_y - $fence_y0) / 0.27 - 0.5), 0), round(($fence_y1 - $fence_y0) / 0.27) - 1)}]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  while {[info exists filled($row)] && ($filled($row) + 1) * $width > $fence_width} {
    incr row
  }
  set slot [expr {[info exists filled($row)] ? $filled($row) : 0}]
  set filled($row) [expr {$slot + 1}]
  set y [um [expr {$fence_y0 + $row * 0.27}]]
  $inst setOrient $row_orient($y)
  $inst setLocation [um [expr {$fence_x + $slot * $width}]] $y
  $inst setPlacementStatus PLACED
}

# keep-outs around every macro, taps
# The side keep-out is half the regfile column gap, so the gap holds no row too short for its end caps.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x [expr {$column_gap / 2.0}] -halo_width_y $macro_halo

write_db $build_dir/floorplan.odb
source $flow_dir/lib/reports.tcl
save_layout_image $build_dir/floorplan.png

# record
set report [open $build_dir/floorplan.rpt w]
puts $report [format "die %.3f x %.3f um" $die_width $die_height]
puts $report [format "partition %.3f x %.3f um, pitch %.3f um, channel %.3f um" $port_width $port_height $port_pitch $channel_width]
puts $report [format "south band 0 to %.3f um, corridor %.3f to %.3f um" $port_y $band_top $port_y]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $report [format "%-48s %-20s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
puts $report [format "passthrough fence %.3f %.3f %.3f %.3f" $fence_x $fence_y0 [expr {$fence_x + $fence_width}] $fence_y1]
close $report
