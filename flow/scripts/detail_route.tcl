# rdo_ranker detailed routing

set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $build_dir/5_1_grt.odb
design_settings

# Route on every thread the stage was given
set_thread_count $::env(ROUTE_THREADS)
detailed_route \
  -output_drc $build_dir/reports/route_drc.rpt \
  -output_maze $build_dir/logs/route_maze.log \
  -droute_end_iter 64 \
  -drc_report_iter_step 8 \
  -verbose 1

# Stop on a net that is left open
check_antennas -report_file $build_dir/reports/route_antennas.rpt
if {![design_is_routed]} {
  error "some nets are not routed"
}

write_db $build_dir/5_2_route.odb
