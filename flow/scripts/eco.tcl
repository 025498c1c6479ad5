# rdo_ranker ECO on the routed database

set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $build_dir/5_2_route.odb
design_settings
source $::env(FLOW_DIR)/scripts/net_names.tcl
separate_net_names
set block [ord::get_db_block]

# Time with sign-off's own extraction of the routed layout at each corner
set spef_dir $::env(ECO_SPEF_DIR)
foreach corner $corners {
  set spef $spef_dir/[string toupper $corner].spef
  if {![file exists $spef]} {
    error "no parasitics for corner $corner: $spef"
  }
  read_spef -corner $corner $spef
}
read_sdc $sdc_file

# Report before the ECO
proc report_state {label} {
  puts "=== $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_state "before the ECO"

# Note each cell's master and place and each net's pins with their masters, to find what
# the ECO touches. A resized cell keeps its pin names but not their shapes, so its nets
# count as changed.
source $::env(FLOW_DIR)/scripts/eco_nets.tcl
set layout [note_layout]
set before_cells [lindex $layout 0]

# Check that no register clock pin hangs among clock buffers. The clock tree stage gives
# each such pin a leaf buffer, so this should find none.
source $::env(FLOW_DIR)/scripts/clock_leaves.tcl
set leaf_buffers [buffer_lone_registers eco_clock_leaf]

# Buffer every port that meets logic directly
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  if {[$bterm getName] in {clk_core clk_reg}} continue
  set direct {}
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend direct $iterm
    }
  }
  if {![llength $direct]} continue
  set name "eco_port_buffer_[incr port_buffers]"
  set buffer [odb::dbInst_create $block $port_buffer $name]
  set inner [odb::dbNet_create $block ${name}_net]
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    foreach iterm $direct {
      $iterm disconnect
      $iterm connect $inner
    }
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts "Port buffer $name at [$bterm getName]"
}
puts "Port buffers added: $port_buffers"

# Repair slew and capacitance, then hold, on the extracted parasitics
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10

# SLVT only for setup, as in the earlier stages
unset_dont_use *_ASAP7_75t_SL
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQ* DFFASRHQN* DFFLQ* SDFL*}

# Size cells on the paths within 30 ps of the clock, on sign-off's own parasitics. The
# global routes' estimate puts twice the extracted capacitance on short nets, so repair
# there leaves alone a weak driver on a long net whose path looks safe: in release-4 a
# NOR2x1 driving 16.7 fF in lane 1's ACS loop held the block to +25.0 ps, and one size up
# gave that path +68 ps. Only sizes and pins change, so no wire is added.
repair_timing -setup -setup_margin 30 -skip_buffering -skip_gate_cloning -skip_buffer_removal
report_state "after setup sizing"

# Fix hold where the project's 20 ps of setup stays beside the cells, since no setup
# repair follows
source $::env(FLOW_DIR)/scripts/hold_fix.tcl
foreach round {1 2 3} {
  fix_hold 6 6 20
}
report_state "after the repair, before routing"

# Legalize the new and resized cells alone
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement 40
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Take the wires off every net whose pins changed, and list them with the reasons. A
# clock net keeps its wires unless its own pins changed, so that the tree's arrivals
# stay as extracted.
set touched [changed_nets $layout]
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Nets rerouted: [dict size $touched]"
write_net_report $build_dir/reports/eco_nets.txt "Nets rerouted by the ECO" $touched
global_route -end_incremental -congestion_report_file $build_dir/reports/grt_congestion_eco.rpt

# Take the tree builder's non-default rules (double spacing on the tree's root nets) off
# every net. Read back from the routed database, the router judged the kept root wires
# against those rules: in route-3's first ECO it found 2,088 violations by a third of its
# first pass, and 1,709 spacing violations beside the rails at the clock gates' outputs
# stayed, although the same wires had routed clean. Without the rules the kept wires are
# judged by the technology's own rules, as sign-off's deck judges them, and the same pass
# found 84.
set cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "Non-default rules taken off $cleared nets"

# Report the area. The touched nets are routed by eco_route.tcl, each attempt in a
# session of its own.
report_design_area
puts "ECO cells: $leaf_buffers clock leaf buffers, $port_buffers port buffers, $::hold_buffers hold buffers numbered in all"
write_db $build_dir/5_3_eco_placed.odb
