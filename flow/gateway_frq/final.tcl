source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/timing.tcl
source $flow_dir/lib/reports.tcl

# A pass whose route still has violations skips the ECO, whose reroute would run the router's passes again
# (TOP_FINAL_FROM=route).
set ::clock_tree_built 1
open_stage [setting TOP_FINAL_FROM eco]

# nets named like an instance
# Databases built before the clock and route stages named their nets apart have buffers and nets of one name,
# which a netlist reader refuses, so such a net takes a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    if {![$net rename ${name}_net]} {
      error "net $name can't be renamed"
    }
    incr renamed
  }
}
puts "final: $renamed nets renamed apart from instances"

# Fill without decaps, which can break spacing to the routed wires. Every threshold flavour is offered so
# that each gap takes the implant of its neighbours.
set fillers {}
foreach vt $kit_thresholds {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# the database and the DEF are written before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}
report_slack_figures $build_dir/final_slack.txt {slow fast}
report_clock_figures $build_dir/final_clock.txt {slow fast}
report_area_figures $build_dir/final_area.txt
report_threshold_share $build_dir/final_threshold.txt
report_worst_paths 50 $build_dir/final_worst_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/final_electrical.txt

set report [open $build_dir/final.rpt w]
foreach file {final_slack final_clock final_area final_threshold} {
  set handle [open $build_dir/$file.txt]
  puts $report "$file\n[read $handle]"
  close $handle
}
close $report
