# rdo_ranker clock tree

source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $build_dir/3_3_scan.odb
design_settings

# Build one tree for each clock from its port on the west edge. The leaves use BUFx4 to
# BUFx12f, which keep the clock pins' slew under 60 ps at the typical corner.
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 40 \
  -balance_levels \
  -repair_clock_nets

# Legalize the clock buffers
set_placement_padding -global -left 0 -right 0
detailed_placement -max_displacement 40
check_placement -verbose

# Report the tree at both corners before repair
estimate_parasitics -placement
report_clock_skew > $build_dir/reports/cts_skew.rpt
report_clock_latency >> $build_dir/reports/cts_skew.rpt

global_connect
write_db $build_dir/4_1_cts.odb
