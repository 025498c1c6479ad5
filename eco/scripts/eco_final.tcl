# rdo_ranker ECO final database

set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $::env(ECO_FINAL_INPUT)
design_settings

# Check the placement without filling: the base filled every free site, and a metal-only
# change leaves them as they were
check_placement -verbose

# Write the database first, since extraction drops the router's patches
set final_dir $::env(ECO_FINAL_DIR)
file mkdir $final_dir
write_db $final_dir/rdo_ranker.odb
write_def $final_dir/rdo_ranker.def
write_verilog $final_dir/rdo_ranker.v
write_verilog -include_pwr_gnd $final_dir/rdo_ranker_power.v
