# rdo_ranker placed timing report

source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $build_dir/3_2_place_detail.odb
design_settings
estimate_parasitics -placement

# Open the report
set mode $::env(REPORT_MODE)
set timing_report $build_dir/reports/placed_timing_$mode.rpt
set report_file [open $timing_report w]
puts $report_file "rdo_ranker after detailed placement, $mode constraints"
puts $report_file "Corner SS 0.63 V 100 C (LVT and SLVT SS views, SRAMs typical only with a 10% derate)"
puts $report_file "Constraints $sdc_file, placement parasitics, ideal clocks"
close $report_file

# Report slack
report_tns >> $timing_report
report_wns >> $timing_report
report_worst_slack -max >> $timing_report
report_worst_slack -min >> $timing_report

# Report unconstrained endpoints, which must be none
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops
set setup_report [utl::teeStringEnd]
set report_file [open $timing_report a]
if {[string match "*Warning:*" $setup_report]} {
  puts $report_file "\nUnconstrained endpoints and other setup problems:\n$setup_report"
} else {
  puts $report_file "\nUnconstrained endpoints: 0"
}

# Count failing endpoints by unit
set failing [dict create]
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set endpoint [get_full_name [get_property $path endpoint]]
  dict incr failing [lindex [split $endpoint .] 0]
  incr count
}
puts $report_file "\nSetup-failing endpoints by unit ($count in all):"
foreach {unit number} [lsort -stride 2 -index 1 -integer -decreasing $failing] {
  puts $report_file [format "  %-20s %6d" $unit $number]
}
close $report_file

# Report the worst endpoints, then the worst path of each group in full
report_checks -path_delay max -group_path_count 10 -format end >> $timing_report
report_checks -path_delay min -group_path_count 5 -format end >> $timing_report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $timing_report
foreach group {clk_core clk_reg} {
  report_checks -path_delay max -path_group $group -fields {slew cap fanout} -digits 1 >> $timing_report
}
report_design_area >> $timing_report

# Route globally once for congestion, with the platform's track adjustment. The flow
# keeps its summary from this log.
if {$mode eq "func"} {
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -allow_congestion -verbose
}
