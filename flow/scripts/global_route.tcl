# rdo_ranker global routing

set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $build_dir/4_2_repair.odb
design_settings

# Leave room on the lower layers for the router's pin access. M2 carries the rails'
# neighbours and most pins, so it keeps the least.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

# Route, stopping on overflow
pin_access
global_route -congestion_iterations 50 \
  -congestion_report_file $build_dir/reports/grt_congestion.rpt -verbose

# Repair timing with the routes' parasitics, rerouting only what changed
estimate_parasitics -global_routing
read_sdc $sdc_file
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20

# SLVT only for setup, as after the tree
unset_dont_use *_ASAP7_75t_SL
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQ* DFFASRHQN* DFFLQ* SDFL*}
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 72
detailed_placement -max_displacement 40
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/grt_congestion_repair.rpt

# Fix hold at every corner on the routes' parasitics, in two rounds, rerouting the new
# cells' nets after each. The margins cover what the extraction takes from the global
# routes' figure, measured on run release-1: 8 ps for functional endpoints and 6 ps for
# scan inputs. A cell goes in only where 5 ps of setup, the repair's margin, stays
# beside it. What remains short on sign-off's own extraction is repaired by the ECO.
source $::env(FLOW_DIR)/scripts/hold_fix.tcl
foreach round {1 2} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  fix_hold 8 6 5
  global_connect
  detailed_placement -max_displacement 40
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $build_dir/reports/grt_congestion_hold.rpt
}

# Report timing on the final routes, and keep their parasitics for the unit table
estimate_parasitics -global_routing -spef_file $build_dir/5_1_grt.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

global_connect
write_guides $build_dir/5_1_grt.guide
write_db $build_dir/5_1_grt.odb
