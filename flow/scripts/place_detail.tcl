# rdo_ranker detailed placement

source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $build_dir/3_1_place_global.odb
design_settings

# Place the spare groups, fixed, before the ports are buffered and the cells legalized
source $::env(FLOW_DIR)/scripts/spares.tcl

# Buffer the ports and repair slew, capacitance and fanout at the slow corner
buffer_ports
estimate_parasitics -placement
repair_design

# Legalize. The lane regions keep other cells out, so a repair buffer that lands in a
# region may have to move half a region's width to leave it.
detailed_placement -max_displacement 80
optimize_mirroring
check_placement -verbose

# Connect the new buffers' supplies and check every cell reaches the grid
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build_dir/3_2_place_detail.odb
