# rdo_ranker parasitics view

set_thread_count $::env(VIEWS_THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7
set views_dir $::env(VIEWS_DIR)
read_db $::env(VIEWS_DB)

# Extract with the platform's rules. ASAP7 has one set of rules, so this extraction
# serves the slow and the fast corner alike.
set spef_file $views_dir/rdo_ranker_ss.spef
file delete $spef_file
if {$::env(VIEWS_STAGE) eq "routed"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef_file
} elseif {$::env(VIEWS_STAGE) eq "placed"} {
  # A placed database has no wires to extract, so the view holds placement estimates at
  # the slow corner, which serve only to try the views before routing
  set corner SS
  source $::env(FLOW_DIR)/scripts/views_libraries.tcl
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  puts "Writing placement estimates, not an extraction"
  estimate_parasitics -placement -spef_file $spef_file
} else {
  error "unknown stage $::env(VIEWS_STAGE)"
}

# Stop if nothing was written. The writer only reports an empty extraction.
if {![file exists $spef_file]} {
  error "no parasitics were written"
}
puts "Wrote $spef_file"
