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

# Note each cell's place and each net's pins, to find what the ECO touches
set before_place [dict create]
foreach inst [$block getInsts] {
  dict set before_place [$inst getName] [$inst getLocation]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before_pins [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before_pins [$net getName] [net_pins $net]
}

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
unset_dont_use *_ASAP7_75t_SL
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQ* DFFASRHQN* DFFLQ* SDFL*}
repair_design -slew_margin 10 -cap_margin 10
source $::env(FLOW_DIR)/scripts/hold_fix.tcl
foreach round {1 2 3} {
  fix_hold 4 12
}

# Legalize the new and resized cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before_place [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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

# Find the new, moved and resized cells, and the cells within 2 um of them, whose pins a
# new neighbour can leave without an access point (DRT-1231 stopped the router on such a
# pin of an untouched net)
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_place $name] || [dict get $before_place $name] ne [$inst getLocation]} {
    lappend changed_insts $inst
  }
}
set bucket_size [expr {5 * [$block getDbUnitsPerMicron]}]
set buckets [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend buckets "[expr {[$box xMin] / $bucket_size}],[expr {[$box yMin] / $bucket_size}]" $inst
}
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set near [dict create]
foreach inst $changed_insts {
  set box [$inst getBBox]
  set x_low [expr {[$box xMin] - $margin}]
  set x_high [expr {[$box xMax] + $margin}]
  set y_low [expr {[$box yMin] - $margin}]
  set y_high [expr {[$box yMax] + $margin}]
  for {set column [expr {$x_low / $bucket_size - 1}]} {$column <= $x_high / $bucket_size} {incr column} {
    for {set row [expr {$y_low / $bucket_size - 1}]} {$row <= $y_high / $bucket_size} {incr row} {
      if {![dict exists $buckets "$column,$row"]} continue
      foreach other [dict get $buckets "$column,$row"] {
        set other_box [$other getBBox]
        if {[$other_box xMax] >= $x_low && [$other_box xMin] <= $x_high
            && [$other_box yMax] >= $y_low && [$other_box yMin] <= $y_high} {
          dict set near [$other getName] $other
        }
      }
    }
  }
}
puts "Cells changed: [llength $changed_insts], with their neighbours: [dict size $near]"

# Take the wires off every net whose pins changed, or that reaches a changed cell or
# a neighbour of one. A clock net keeps its wires unless its own pins changed, so that
# the tree's arrivals stay as extracted.
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]}]
  if {!$changed && [$net getSigType] ne "CLOCK"} {
    foreach iterm [$net getITerms] {
      if {[dict exists $near [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "Nets rerouted: $touched"
global_route -end_incremental -congestion_report_file $build_dir/reports/grt_congestion_eco.rpt
if {$touched == 0} {
  puts "Nothing to route again"
  write_db $build_dir/5_3_eco.odb
  exit
}

# Route the touched nets. A pin without an access point (DRT-1231) stopped the router
# in route-2's ECO three times, at scan-enable pins of nets that were rerouted or not
# touched, each time after 30 to 50 minutes. After such a stop every signal wire is
# taken off and the whole design is routed again along its guides, once.
set_thread_count $::env(ROUTE_THREADS)
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
  } message]
  set route_log [utl::teeStringEnd]
  if {!$failed} break
  if {$attempt >= 2 || ![regexp {DRT-1231} "$message $route_log"]} {
    error $message
  }
  foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
    puts "Router stopped on a pin without access: $pin"
  }
  set freed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr freed
    }
  }
  puts "Every signal wire taken off ($freed nets); routing the whole design again, attempt [expr {$attempt + 1}]"
}
check_antennas -report_file $build_dir/reports/eco_antennas.rpt
if {![design_is_routed]} {
  error "some nets are not routed after the ECO"
}

# Report the area; sign-off extracts the new routes again
report_design_area
puts "ECO cells: $port_buffers port buffers, $::hold_buffers hold buffers numbered in all"
write_db $build_dir/5_3_eco.odb
