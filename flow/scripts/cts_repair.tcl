# rdo_ranker timing repair after the clock tree

# Read the constraints with the tree built, so that port budgets follow its mean arrival
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $build_dir/4_1_cts.odb
design_settings
estimate_parasitics -placement

# Source the constraints again now that the wires have parasitics, since the mean
# arrival is measured when they are read
read_sdc $sdc_file

# Report before repair
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair slew and capacitance with a fifth in hand. The scan chains were stitched again
# after the tree, so flop outputs drive new loads, and the routed wires of route-1 came
# out up to 33% slower than these estimates on the quantizer's and stream buffer's nets.
repair_design -slew_margin 20 -cap_margin 20

# Repair setup at the slow corner, with SLVT cells allowed where LVT runs out
unset_dont_use *_ASAP7_75t_SL
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQ* DFFASRHQN* DFFLQ* SDFL*}
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 70

# Fix hold at the fast corner, shift paths included, with no margin. The placement
# estimates are too rough for one: in run release-1, with a margin of 5 ps here, the
# paths from the ACS units into the state files took 603 buffers at this stage and 526
# on the global routes, and kept a median of 33 ps of hold slack at the fast corner
# after extraction.
source $::env(FLOW_DIR)/scripts/hold_fix.tcl
foreach round {1 2 3 4} {
  estimate_parasitics -placement
  fix_hold 0
}
global_connect
detailed_placement -max_displacement 40

# Repair what is left at the fast corner, shift paths included, keeping setup
estimate_parasitics -placement
repair_timing -hold -hold_margin 0 -max_utilization 70

# Legalize the repair cells
detailed_placement -max_displacement 40
check_placement -verbose

# Report after repair
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

global_connect
write_db $build_dir/4_2_repair.odb
