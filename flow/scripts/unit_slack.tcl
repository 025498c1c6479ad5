# rdo_ranker cells and slack by unit

if {[info exists ::env(UNIT_TREE_BUILT)] && $::env(UNIT_TREE_BUILT)} {
  set ::clock_tree_built 1
}
source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $::env(UNIT_DB)
design_settings
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(UNIT_SPEF)]} {
  read_spef $::env(UNIT_SPEF)
} else {
  estimate_parasitics -placement
}
if {[info exists ::clock_tree_built]} {
  read_sdc $sdc_file
}

# Name the unit of an instance (unit_of)
source $::env(FLOW_DIR)/scripts/unit_of.tcl

# Collect cells, area and the worst setup slack through each unit's output pins
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cells [dict create]
set area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" && ![$master isBlock]} {
    continue
  }
  set unit [unit_of [$inst getName]]
  dict incr cells $unit
  if {![dict exists $area $unit]} {
    dict set area $unit 0.0
  }
  dict set area $unit [expr {[dict get $area $unit] + \
    double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set slack [dict create]
set worst_pin [dict create]
# Clock gate outputs are left out: before the tree their unbuffered clock nets time as
# data, with slacks of several nanoseconds.
foreach pin [get_pins -hierarchical * -filter "direction==output"] {
  if {[string match */GCLK [get_full_name $pin]]} {
    continue
  }
  set value [get_property $pin slack_max]
  if {$value eq "" || $value == "INF" || abs($value) > 1e20} {
    continue
  }
  set unit [unit_of [regsub {/[^/]*$} [get_full_name $pin] ""]]
  if {![dict exists $slack $unit] || $value < [dict get $slack $unit]} {
    dict set slack $unit $value
    dict set worst_pin $unit [get_full_name $pin]
  }
}

# Write the table
set report [open $::env(UNIT_REPORT) w]
puts $report [format "%-22s %8s %10s %10s  %s" Unit Cells "Area um2" "WNS ps" "Worst pin"]
set total_cells 0
set total_area 0.0
foreach unit [lsort [dict keys $cells]] {
  set worst [expr {[dict exists $slack $unit] ? [format %.1f [dict get $slack $unit]] : "-"}]
  set pin [expr {[dict exists $worst_pin $unit] ? [dict get $worst_pin $unit] : ""}]
  puts $report [format "%-22s %8d %10.1f %10s  %s" $unit [dict get $cells $unit] [dict get $area $unit] $worst $pin]
  incr total_cells [dict get $cells $unit]
  set total_area [expr {$total_area + [dict get $area $unit]}]
}
set worst [tcl::mathfunc::min {*}[dict values $slack]]
puts $report [format "%-22s %8d %10.1f %10.1f" total $total_cells $total_area $worst]
close $report

# Write the worst setup slack at each register's inputs under the given instances
if {[info exists ::env(UNIT_REGISTERS)]} {
  set registers [dict create]
  foreach prefix $::env(UNIT_REGISTERS) {
    foreach pin [get_pins -quiet $prefix.*/D] {
      set value [get_property $pin slack_max]
      if {$value eq "" || $value == "INF" || abs($value) > 1e20} {
        continue
      }
      set register [regsub {(_reg)?(\[\d+\])*/D$} [get_full_name $pin] ""]
      if {![dict exists $registers $register] || $value < [dict get $registers $register]} {
        dict set registers $register $value
      }
    }
  }
  set report [open $::env(UNIT_REPORT) a]
  puts $report "\nRegister                                           WNS ps"
  foreach {register value} [lsort -stride 2 -index 1 -real $registers] {
    puts $report [format "%-50s %7.1f" $register $value]
  }
  close $report
}
