# rdo_ranker fill and final views

set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $build_dir/$::env(FINAL_INPUT)
set final_dir $build_dir/$::env(FINAL_OUTPUT)
design_settings
source $::env(FLOW_DIR)/scripts/net_names.tcl
separate_net_names

# Fill every free site of the rows, as the deck needs, with fill of each flavour that
# the rows hold, and tie the fill to the rails
set fill_cells {}
foreach flavour {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Write the database first, since extraction drops the router's patches
file mkdir $final_dir
write_db $final_dir/rdo_ranker.odb
write_def $final_dir/rdo_ranker.def
write_verilog $final_dir/rdo_ranker.v
write_verilog -include_pwr_gnd $final_dir/rdo_ranker_power.v
