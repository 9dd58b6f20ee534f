source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/scan.tcl

open_stage place
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set_dont_use [get_lib_cells $kit_dont_use]

# Partition N's cclk chain runs from scan_in[N] and its rxclk chain from scan_in[8+N], wired in the RTL
set port_chains [scan_block_chains frq_port [setting PORT_CHAINS $root/build/frq_port/reports/scan_chains.txt]]
foreach line $port_chains {
  lassign $line scan_in scan_out clock
  set number [regsub -all {[^0-9]} $scan_in {}]
  set partition [expr {$number % 8}]
  set rxclk [scan_port_behind [[$block findInst [lindex $line end]] findITerm rxclk]]
  set expected [expr {$number < 8 ? "cclk" : "h${partition}_rxclk"}]
  if {$scan_out ne "scan_out\[$number\]" || $clock ne $expected || $rxclk ne "h${partition}_rxclk" || $number > 15} {
    error "scan: [lindex $line end] has the chain $scan_in to $scan_out on $clock, expected $expected"
  }
}
if {[llength $port_chains] != 16} {
  error "scan: [llength $port_chains] partition chains, expected 16"
}

# the top's own registers, cclk on scan_in[16] and [17], aclk on scan_in[18]
scan_insert {
  {cclk scan_in[16] scan_out[16]}
  {cclk scan_in[17] scan_out[17]}
  {aclk scan_in[18] scan_out[18]}
} 20 [kit_cell BUFx2] $build_dir/scan_chains.txt $port_chains

# the enable tree and the wires from the scan pins
scan_enable_tree {5 20} [kit_cell BUFx4f]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

write_db $build_dir/scan.odb
write_verilog $build_dir/scan.v
