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

# Hold is left to the global routes. Fixed here on placement estimates as well, the
# same endpoints took a second cell there: trial area-v3s added 1,903 cells here and
# 1,997 on the global routes, and trial area-v3b, fixing on the global routes alone,
# 3,161 in all, with 1.0 ps more setup slack there.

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
