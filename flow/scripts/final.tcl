# rdo_ranker fill and final views

set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $build_dir/5_2_route.odb
design_settings

# Fill every free site of the rows, as the deck needs, and tie the fill to the rails
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
  DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
global_connect
check_placement -verbose

# Write the database first, since extraction drops the router's patches
file mkdir $build_dir/final
write_db $build_dir/final/rdo_ranker.odb
write_def $build_dir/final/rdo_ranker.def
write_verilog $build_dir/final/rdo_ranker.v
write_verilog -include_pwr_gnd $build_dir/final/rdo_ranker_power.v
