source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/timing.tcl

# one corner a session, as sign-off times the forwarded clock
set corner $::env(REPORT_CORNER)
set kit [dict get {slow SS fast FF} $corner]
suppress_message STA 1212
suppress_message STA 1111
define_corners $corner
foreach file [kit_liberty_files $kit] {
  read_liberty -corner $corner $file
}
read_db $::env(REPORT_DB)

# Cutting the forwarding ICG's tied enable lets OpenSTA pass the rising rxclk edge to txclk. The database is
# not written back.
set block [ord::get_db_block]
[[$block findInst u_txclk.u_txclk_fwd.u_cell] findITerm ENA] disconnect

# An extraction is read before the constraints, so that the port budgets count from the mean of the routed
# tree, and again after them, whose output loads are timed wrongly until it is.
source $kit_dir/setRC.tcl
if {[info exists ::env(REPORT_SPEF)]} {
  read_spef $::env(REPORT_SPEF)
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(REPORT_SPEF)]} {
  read_spef $::env(REPORT_SPEF)
}
sta::worst_slack_cmd max

set stage $::env(REPORT_STAGE)
report_clock_figures $report_dir/${stage}_clock_$corner.txt $corner

# transmit: slack against the constraints' window, then every bit against the falling txclk edge at the
# pins, both counted from the rising rxclk edge once the generated clock is deleted
set handle [open $report_dir/${stage}_link_$corner.txt w]
set transmit [get_ports {tx_valid tx_data* tx_crd*}]
puts $handle [format "transmit setup slack %.1f ps, hold slack %.1f ps against the constraints' window" \
  [worst_port_slack max -to $transmit] [worst_port_slack min -to $transmit]]
delete_generated_clock [get_clocks txclk]
foreach side {max min} {
  set clock [forwarded_clock_arrival $corner $side]
  set low {}
  set high {}
  foreach port $transmit {
    set offset [expr {[pin_arrival $port $corner $side] - $clock}]
    set low [expr {$low eq {} ? $offset : min($low, $offset)}]
    set high [expr {$high eq {} ? $offset : max($high, $offset)}]
  }
  puts $handle [format "transmit %s paths: txclk at %.1f ps, bits from %+.1f to %+.1f ps of it" \
    $side $clock $low $high]
}

# receive: data minus clock at every capture flop
set capture_pins {}
foreach pin [row_clock_pins rx_capture] {
  lappend capture_pins [regsub {/CLK$} [get_full_name $pin] {}]
}
foreach side {max min} {
  set low {}
  set high {}
  foreach inst $capture_pins {
    set data [pin_arrival [get_pins $inst/D] $corner $side]
    set clock [clock_arrival [get_pins $inst/CLK] $corner]
    if {$data eq {} || $clock eq {}} continue
    set offset [expr {$data - $clock}]
    set low [expr {$low eq {} ? $offset : min($low, $offset)}]
    set high [expr {$high eq {} ? $offset : max($high, $offset)}]
  }
  puts $handle [format "receive %s paths: data minus clock from %.1f to %.1f ps, spread %.1f ps" \
    $side $low $high [expr {$high - $low}]]
}
set receive [get_ports {rx_valid rx_data* rx_crd*}]
puts $handle [format "receive setup slack %.1f ps, hold slack %.1f ps" \
  [worst_port_slack max -from $receive] [worst_port_slack min -from $receive]]
close $handle
