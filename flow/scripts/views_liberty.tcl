# rdo_ranker timing view

source $::env(FLOW_DIR)/scripts/views_corner.tcl

# Report what the model is built from
report_wns
report_worst_slack -min
report_clock_properties

# Write the model
set name rdo_ranker_[string tolower $corner]
write_timing_model -library_name $name -cell_name rdo_ranker $views_dir/$name.lib
puts "Wrote $views_dir/$name.lib"
