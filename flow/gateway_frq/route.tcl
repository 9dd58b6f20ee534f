source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/timing.tcl
source $flow_dir/lib/reports.tcl

# detailed routing starts only with setup nearly met at global route
# A few endpoints down to -100 ps are left to the ECO stage, as long as the total stays within -500 ps.
# Anything more needs a new placement or tree. TOP_ROUTE_PAST_BAR=1 routes such a database anyway, for an
# ECO on extracted wires, and the run record must say so.
set handle [open $build_dir/global.rpt]
set text [read $handle]
close $handle
if {![regexp {setup wns at SS (\S+) ps} $text -> wns]
    || ![regexp {global_slack\n[^\n]*\nslow\s+(\S+)\s+(\S+)} $text -> table_wns tns]} {
  error "no setup figures in $build_dir/global.rpt"
}
if {($wns < -100.0 || $tns < -500.0) && ![setting TOP_ROUTE_PAST_BAR 0]} {
  error "setup WNS of $wns ps and TNS of $tns ps at global route are beyond what the ECO stage repairs"
}

set ::clock_tree_built 1
open_stage global
set_routing_layers -signal $signal_layers -clock $clock_layers

# The router's passes can be capped (TOP_ROUTE_PASSES) to have a database in a fixed time: each pass over
# the whole top takes 35 to 50 minutes while tens of thousands of violations remain. Its report is written
# after every pass, so that the violations can be located while it runs.
# ASAP7's technology LEF has no antenna rules, so the check below finds nothing to repair.
detailed_route -output_drc $build_dir/route_drc.rpt -drc_report_iter_step 1 -verbose 1 \
  -droute_end_iter [setting TOP_ROUTE_PASSES 64]
check_antennas -report_file $build_dir/route_antennas.txt
write_db $build_dir/route.odb

# timing on extracted wires, each corner reading its own SPEF
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/route.spef
}
report_slack_figures $build_dir/route_slack.txt {slow fast}
report_clock_figures $build_dir/route_clock.txt {slow fast}
report_worst_paths 50 $build_dir/route_worst_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/route_electrical.txt

set report [open $build_dir/route.rpt w]
foreach file {route_slack route_clock} {
  set handle [open $build_dir/$file.txt]
  puts $report "$file\n[read $handle]"
  close $handle
}
close $report
