source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/timing.tcl

read_corners
read_db $build_dir/eco.odb

# cells and thresholds before fill, which would count as cells
report_placement $report_dir/final_area.txt
report_threshold_share $report_dir/final_threshold.txt

# Fill without decaps, which can break spacing to the routed wires. The fillers carry only the M1 rails, and
# every threshold flavour is offered so that each gap takes the implant of its neighbours.
set fillers {}
foreach vt $kit_thresholds {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# timing on the final extraction, read before and after the constraints as in the ECO stage
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}
report_slack_figures $report_dir/final_slack.txt {slow fast}
report_clock_figures $report_dir/final_clock.txt {slow fast}
report_worst_paths 50 $report_dir/final_worst_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.txt
save_layout_image $build_dir/final.png
