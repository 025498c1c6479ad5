# rdo_ranker constraints view

source $::env(FLOW_DIR)/scripts/views_corner.tcl
write_sdc -no_timestamp $views_dir/rdo_ranker.sdc
puts "Wrote $views_dir/rdo_ranker.sdc"
