# One port timed twice at one corner: flat from the final database and its SPEF (CHECK=flat, in openroad),
# and as the top sees it, through the timing view (CHECK=view, in sta). The view session compares the two.
set check $::env(CHECK)
set view $::env(VIEW)
set view_dir $::env(PORT_BUILD)/views
if {[info exists ::env(VIEW_DIR)]} {
  set view_dir $::env(VIEW_DIR)
}
set result_file $view_dir/check_${view}_flat.txt

if {$check eq "flat"} {
  source [file dirname [info script]]/setup.tcl
  read_kit_liberty [dict get {slow SS typical TT fast FF} $view]
  read_db $::env(VIEW_SOURCE)
  set block [ord::get_db_block]
  [[$block findInst u_txclk.u_txclk_fwd.u_cell] findITerm ENA] disconnect
  if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
    read_spef $::env(VIEW_SPEF)
  } else {
    source $kit_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
} else {
  read_liberty $view_dir/frq_port_$view.lib
  set wrapper $view_dir/check_port.v
  set handle [open $wrapper w]
  puts $handle "module check_port (rxclk, txclk, tx_valid, tx_data, tx_crd);"
  puts $handle "  input rxclk;\n  output txclk;\n  output tx_valid;\n  output \[127:0\] tx_data;\n  output \[3:0\] tx_crd;"
  puts $handle "  frq_port u_port (.rxclk(rxclk), .txclk(txclk), .tx_valid(tx_valid), .tx_data(tx_data), .tx_crd(tx_crd));"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design check_port
}

# the transmit interface as the top constrains it, without margins
create_clock -name rxclk -period 1000 [get_ports rxclk]
set_propagated_clock [all_clocks]
set transmit [get_ports {tx_valid tx_data* tx_crd*}]
set_load 4 [get_ports txclk]
set_load 4 $transmit

# falling txclk at its pin from the rising rxclk edge, and the worst transmit slack
proc falling_txclk {} {
  set vertex [lindex [[sta::get_port_pin_error pin [get_ports txclk]] vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator fall $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {[lindex $tag 3] ne "rxclk" || [lindex $tag 4] ne "^"} continue
      lappend found [format %.1f [expr {[$path arrival] * 1e12}]]
    }
    $paths finish
  }
  return $found
}

proc worst_slack {side} {
  set ends [find_timing_paths -path_delay $side -to [get_ports {tx_valid tx_data* tx_crd*}] -sort_by_slack]
  return [format %.1f [expr {[get_property [lindex $ends 0] slack]}]]
}

# txclk is read before its generated clock exists, since OpenSTA then gives the tags at the pin to that clock
sta::worst_slack_cmd max
set figures [list txclk [falling_txclk]]
create_generated_clock -name txclk -source [get_ports rxclk] -divide_by 1 -invert [get_ports txclk]
set_propagated_clock [get_clocks txclk]
set_output_delay -clock txclk -clock_fall -max -70 $transmit
set_output_delay -clock txclk -clock_fall -min 70 $transmit
set_multicycle_path -setup 0 -to $transmit
set_multicycle_path -hold -1 -to $transmit
lappend figures setup [worst_slack max] hold [worst_slack min]

if {$check eq "flat"} {
  set handle [open $result_file w]
  puts $handle $figures
  close $handle
  exit
}

set handle [open $result_file]
set flat [read -nonewline $handle]
close $handle
set handle [open $view_dir/check_$view.txt w]
puts $handle [format "%-22s %16s %16s" $view flat view]
puts $handle [format "%-22s %16s %16s" "txclk fall, min max" [dict get $flat txclk] [dict get $figures txclk]]
puts $handle [format "%-22s %16s %16s" "transmit setup slack" [dict get $flat setup] [dict get $figures setup]]
puts $handle [format "%-22s %16s %16s" "transmit hold slack" [dict get $flat hold] [dict get $figures hold]]
close $handle

# the view stands for the late arrival, so its txclk must match the flat late arrival
if {[dict get $figures txclk] eq {}} {
  error "the view gives txclk no falling edge from the rising rxclk edge"
}
set error [expr {abs([lindex [dict get $figures txclk] end] - [lindex [dict get $flat txclk] end])}]
if {$error > 5.0} {
  error "txclk at the pin is $error ps apart between the view and the flat partition"
}
