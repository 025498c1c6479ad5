# rdo_ranker release 2.1 timing ECO

set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $::env(ECO_TIMING_INPUT)
design_settings
source $::env(FLOW_DIR)/scripts/net_names.tcl
separate_net_names
set block [ord::get_db_block]

# Time with sign-off's own extraction of the patched layout at each corner
foreach corner $corners {
  set spef $::env(ECO_SPEF_DIR)/[string toupper $corner].spef
  if {![file exists $spef]} {
    error "no parasitics for corner $corner: $spef"
  }
  read_spef -corner $corner $spef
}
read_sdc $sdc_file

proc report_state {label} {
  puts "=== $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_state "before the timing ECO"

source $::env(FLOW_DIR)/scripts/eco_nets.tcl
set layout [note_layout]
set before_cells [lindex $layout 0]

# Check the clock leaves and the port buffers, which the patch must leave as release 2.0
# built them
source $::env(FLOW_DIR)/scripts/clock_leaves.tcl
set leaf_buffers [buffer_lone_registers eco_clock_leaf]
if {$leaf_buffers} {
  error "the patch left $leaf_buffers register clock pins among clock buffers"
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  if {[$bterm getName] in {clk_core clk_reg}} continue
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      error "port [$bterm getName] meets [[$iterm getInst] getName] without a buffer"
    }
  }
}

# Repair slew and capacitance, and size cells on the paths within 30 ps of the clock, as
# release 2.0's ECO does
global_route -start_incremental
unset_dont_use *_ASAP7_75t_SL
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQ* DFFASRHQN* DFFLQ* SDFL*}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 30 -skip_buffering -skip_gate_cloning -skip_buffer_removal
report_state "after setup sizing"

# The patch's endpoints: the D and SI pins of its registers, of the flop that its scan
# flops now feed, and of every flop on the clock leaves that took its flops
set endpoints [dict create]
set leaves [dict create]
set file [open $::env(ECO_ENDPOINTS)]
foreach name [split [string trim [read $file]] \n] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no register named $name"
  }
  dict set endpoints $name 1
  dict set leaves [[[$inst findITerm CLK] getNet] getName] 1
}
close $file
foreach leaf [dict keys $leaves] {
  foreach iterm [[$block findNet $leaf] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      dict set endpoints [string map {\\ ""} [[$iterm getInst] getName]] 1
    }
  }
}
puts "Patch endpoints: [dict size $endpoints] flops on [dict size $leaves] clock leaves"

# Fix hold to the 6 ps margin of release 2.0's ECO at the patch's endpoints, and to 0 ps
# everywhere else. Release 2.0's layout already holds 52 endpoints between 0 and 6 ps at
# FF, none on the patch's paths, and fixing those again would add cells that the patch
# does not need.
source $::env(FLOW_DIR)/scripts/hold_fix.tcl
proc fix_patch_hold {margin endpoints} {
  set shortfalls {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $margin] {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set wanted [expr {[dict exists $endpoints [string map {\\ ""} [file dirname $pin]]] ? $margin : 0}]
    if {$slack < $wanted} {
      lappend shortfalls $pin [expr {$wanted - $slack}]
    }
  }
  puts "Hold fix: [expr {[llength $shortfalls] / 2}] endpoints short"

  # One chain for each short endpoint, where its setup slack allows twice the chain's delay
  set block [ord::get_db_block]
  set first $::hold_buffers
  set inserted 0
  foreach {pin shortfall} $shortfalls {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    set cells [hold_cells_for $shortfall]
    set delay 0
    foreach cell $cells {
      incr delay [dict get $::hold_cells $cell]
    }
    if {[get_property [get_pins $pin] slack_max] < 2 * $delay} {
      puts "Hold fix: $pin left short by $shortfall ps, too little setup slack"
      continue
    }
    set location [[$iterm getInst] getLocation]
    foreach cell $cells {
      set name hold_buffer_$::hold_buffers
      incr ::hold_buffers
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm A] connect [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      [$buffer findITerm Y] connect $net
      $buffer setLocation {*}$location
      $buffer setPlacementStatus PLACED
      incr inserted
    }
  }
  puts "Hold fix: $inserted cells, numbered from $first"
}
foreach round {1 2 3} {
  fix_patch_hold 6 $endpoints
}
report_state "after the repair, before routing"

# Legalize the new and resized cells alone, and fail if any start cell moved
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [$inst getPlacementStatus] eq "PLACED"} {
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
set moved 0
foreach inst $locked {
  lassign [dict get $before_cells [$inst getName]] master x y orient
  if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
if {$moved} {
  error "$moved cells of the patched layout moved"
}

# Mark the cells this stage added or resized for the routing's access rule, and take the
# wires off every net whose pins changed
set marked 0
foreach inst [$block getInsts] {
  if {[cell_change $before_cells $inst] ne ""} {
    odb::dbStringProperty_create $inst eco_change timing
    incr marked
  }
}
set touched [changed_nets $layout]
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Timing ECO: $marked cells added or resized, [dict size $touched] nets to route again"
write_net_report $build_dir/reports/eco_timing_nets.txt "Nets routed again by the timing ECO" $touched
global_route -end_incremental -congestion_report_file $build_dir/reports/grt_congestion_timing.rpt

report_design_area
write_db $::env(ECO_TIMING_OUTPUT)
