# Parasitics for a report

# Read sign-off's extraction from a SPEF file, or estimate from the placement or the
# global routes
proc read_parasitics {source} {
  if {$source eq "placement" || $source eq "global_routing"} {
    estimate_parasitics -$source
  } elseif {[file exists $source]} {
    read_spef $source
  } else {
    error "no parasitics: $source"
  }
}
