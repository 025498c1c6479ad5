# rdo_ranker netlist views

set views_dir $::env(VIEWS_DIR)
read_db $::env(VIEWS_DB)
write_verilog $views_dir/rdo_ranker.v
write_verilog -include_pwr_gnd $views_dir/rdo_ranker_power.v
puts "Wrote $views_dir/rdo_ranker.v and $views_dir/rdo_ranker_power.v"
