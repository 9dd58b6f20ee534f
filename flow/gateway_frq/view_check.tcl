# The block timed twice at one corner: directly from the final database and its SPEF with the partitions as
# their views (CHECK=direct, in openroad), and through its timing model (CHECK=model, in sta). The model
# session compares the two.
set check $::env(CHECK)
set view $::env(VIEW)
set view_dir $::env(VIEW_DIR)
set result_file $view_dir/check_${view}_direct.txt

if {$check eq "direct"} {
  source [file dirname [info script]]/../lib/asap7.tcl
  read_kit_liberty [dict get {slow SS typical TT fast FF} $view]
  foreach master {fakeram7_256x256 fakeregfile_128x64} {
    read_liberty $kit_lib_dir/$master.lib
  }
  read_liberty $::env(PORT_VIEWS)/frq_port_$view.lib
  read_db $::env(VIEW_SOURCE)
  read_spef $::env(VIEW_SPEF)
} else {
  read_liberty $view_dir/gateway_frq_$view.lib
  set wrapper $view_dir/check_top.v
  set handle [open $wrapper w]
  puts $handle "module check_top (cclk, aclk, h0_rxclk, scan_en, test_mode, fab_rq0_valid, fab_rs0_valid, axil_rvalid,"
  puts $handle "  h0_txclk, h0_tx_data, h0_rx_data);"
  puts $handle "  input cclk, aclk, h0_rxclk, scan_en, test_mode, fab_rs0_valid;"
  puts $handle "  input \[135:0\] h0_rx_data;"
  puts $handle "  output fab_rq0_valid, axil_rvalid, h0_txclk;"
  puts $handle "  output \[127:0\] h0_tx_data;"
  puts $handle "  gateway_frq u_top (.cclk(cclk), .aclk(aclk), .h0_rxclk(h0_rxclk), .scan_en(scan_en), .test_mode(test_mode),"
  puts $handle "    .fab_rq0_valid(fab_rq0_valid), .fab_rs0_valid(fab_rs0_valid), .axil_rvalid(axil_rvalid),"
  puts $handle "    .h0_txclk(h0_txclk), .h0_tx_data(h0_tx_data), .h0_rx_data(h0_rx_data));"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design check_top
}

# arcs that the integrator times against, without margins
create_clock -name cclk -period 1000 [get_ports cclk]
create_clock -name aclk -period 2000 [get_ports aclk]
create_clock -name h0_rxclk -period 1000 [get_ports h0_rxclk]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
set outputs [get_ports {fab_rq0_valid axil_rvalid h0_txclk h0_tx_data[0]}]
set_load 4 $outputs
set_input_delay -clock cclk 0 [get_ports fab_rs0_valid]
set_input_delay -clock h0_rxclk 0 [get_ports h0_rx_data[0]]

# latest arrival at an output from one edge of a clock at its pin, both transitions unless one is named
proc late_arrival {port clock clock_transition {transitions {rise fall}}} {
  set vertex [lindex [[sta::get_port_pin_error pin [get_ports $port]] vertices] 0]
  set found {}
  foreach transition $transitions {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {[lindex $tag 3] ne $clock || [lindex $tag 4] ne $clock_transition} continue
      set time [expr {[$path arrival] * 1e12}]
      set found [expr {$found eq {} ? $time : max($found, $time)}]
    }
    $paths finish
  }
  if {$found eq {}} {
    error "no arrival at $port from $clock $clock_transition"
  }
  return [format %.1f $found]
}

# setup and hold that an input needs at its pin, from its worst slack with no input delay
proc input_check {port side} {
  set ends [find_timing_paths -from [get_ports $port] -path_delay $side -sort_by_slack]
  if {![llength $ends]} {
    error "no $side path from $port"
  }
  set slack [expr {[get_property [lindex $ends 0] slack]}]
  if {$side eq "max"} {
    set period [get_property [get_property [lindex $ends 0] endpoint_clock] period]
    return [format %.1f [expr {$period - $slack}]]
  }
  return [format %.1f [expr {-$slack}]]
}

sta::worst_slack_cmd max
set figures [list \
  "fab_rq0_valid from cclk" [late_arrival fab_rq0_valid cclk ^] \
  "fab_rs0_valid setup" [input_check fab_rs0_valid max] \
  "fab_rs0_valid hold" [input_check fab_rs0_valid min] \
  "axil_rvalid from aclk" [late_arrival axil_rvalid aclk ^] \
  "h0_txclk fall" [late_arrival h0_txclk h0_rxclk ^ fall] \
  "h0_tx_data\[0\] from h0_rxclk" [late_arrival {h0_tx_data[0]} h0_rxclk ^] \
  "h0_rx_data\[0\] setup" [input_check {h0_rx_data[0]} max] \
  "h0_rx_data\[0\] hold" [input_check {h0_rx_data[0]} min]]

if {$check eq "direct"} {
  set handle [open $result_file w]
  puts $handle $figures
  close $handle
  exit
}

set handle [open $result_file]
set direct [read -nonewline $handle]
close $handle
set worst 0.0
set report [format "%-28s %10s %10s %10s\n" $view direct model difference]
dict for {arc value} $figures {
  set difference [expr {$value - [dict get $direct $arc]}]
  set worst [expr {max($worst, abs($difference))}]
  append report [format "%-28s %10s %10s %10.1f\n" $arc [dict get $direct $arc] $value $difference]
}
set handle [open $view_dir/check_$view.txt w]
puts -nonewline $handle $report
close $handle
puts -nonewline $report

# each arc of the model must match the directly timed block
if {$worst > 5.0} {
  error "the model is up to $worst ps apart from the directly timed block"
}
