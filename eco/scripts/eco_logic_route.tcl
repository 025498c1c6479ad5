# rdo_ranker ECO logic routing: one attempt, in a session of its own

set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/setup.tcl
set input [expr {[info exists ::env(ECO_ROUTE_INPUT)] ? $::env(ECO_ROUTE_INPUT) : "$build_dir/6_1_logic.odb"}]
read_db $input
design_settings
set block [ord::get_db_block]
set_thread_count $::env(ROUTE_THREADS)
set attempt [expr {[info exists ::env(ECO_ATTEMPT)] ? $::env(ECO_ATTEMPT) : 1}]
set reports $build_dir/reports
set started [clock seconds]
source $::env(FLOW_DIR)/scripts/eco_nets.tcl
source $::env(ECO_SCRIPTS)/eco_access_near.tcl
puts "ECO logic route attempt $attempt from $input with $::env(ROUTE_THREADS) threads"

proc elapsed {} {
  set seconds [expr {[clock seconds] - $::started}]
  format "%d:%02d" [expr {$seconds / 60}] [expr {$seconds % 60}]
}

# Read the nets that the logic ECO changed
set list_file [expr {[info exists ::env(ECO_LOGIC_NETS)] ? $::env(ECO_LOGIC_NETS) : "$reports/eco_logic_nets.txt"}]
set changed [dict create]
set file [open $list_file]
while {[gets $file line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  set fields [split $line \t]
  if {[llength $fields] != 2} {
    error "unparsed line in $list_file: $line"
  }
  set net [$block findNet [lindex $fields 0]]
  if {$net eq "NULL"} {
    error "net [lindex $fields 0] of $list_file is not in the database"
  }
  dict set changed [lindex $fields 0] [list [lindex $fields 1]]
}
close $file
puts "Nets changed by the logic ECO: [dict size $changed]"

# Route the changed nets globally, on the first attempt alone. The incremental global
# router reroutes only nets whose pins change inside its window, and the logic ECO changed
# these in a session of its own, so their wires come off and their pins are taken off
# before the window opens and put back inside it. With the wires gone first, the router
# counts no track for them.
if {$attempt == 1} {
  set held {}
  set destroyed 0
  dict for {name reasons} $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
    foreach iterm [$net getITerms] {
      lappend held $iterm $net
      $iterm disconnect
    }
    foreach bterm [$net getBTerms] {
      lappend held $bterm $net
      $bterm disconnect
    }
  }
  puts "Wires taken off $destroyed of the changed nets"
  global_route -start_incremental
  foreach {term net} $held {
    $term connect $net
  }
  global_route -end_incremental -congestion_report_file $reports/grt_congestion_eco_logic.rpt
  set unguided {}
  dict for {name reasons} $changed {
    set net [$block findNet $name]
    if {[$net getTermCount] > 1 && ![llength [$net getGuides]]} {
      lappend unguided $name
    }
  }
  if {[llength $unguided]} {
    error "[llength $unguided] changed nets have no global route, among them [lrange $unguided 0 9]"
  }
  puts "Global routes of the changed nets done at [elapsed]"
}

proc free_net {net} {
  if {$net eq "NULL" || [$net isSpecial]} {
    return 0
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy $wire
  return 1
}

proc find_named {kind name} {
  set block [ord::get_db_block]
  set finder [expr {$kind eq "cell" ? "findInst" : "findNet"}]
  set object [$block $finder $name]
  if {$object eq "NULL"} {
    set object [$block $finder [string map {"\\" ""} $name]]
  }
  if {$object eq "NULL"} {
    error "no $kind named $name"
  }
  return $object
}

# Take the wires off the nets near the new cells that meet a pin away from this session's
# access points or block an access point of a new cell
pin_access
set stranded [free_wires_near_eco logic]
write_net_report $reports/eco_logic_route_nets_$attempt.txt "Nets freed by the access rule in attempt $attempt" $stranded
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getTermCount] > 1} {
    incr unrouted
  }
}
puts "Nets to route in attempt $attempt: $unrouted ([dict size $changed] changed by the logic ECO, [dict size $stranded]\
  freed by the access rule), at [elapsed]"

# Route in detail
set report $reports/eco_logic_drc.rpt
file delete -force $report
utl::teeStringBegin
set failed [catch {
  detailed_route -output_drc $report -droute_end_iter 32 -verbose 1
} message]
set route_log [utl::teeStringEnd]
puts "Detailed route ended at [elapsed]"

# On a stop at a pin without an access point, free every net on the cells named and
# leave a database for the next attempt
set retry [expr {[info exists ::env(ECO_ROUTE_RETRY)] ? $::env(ECO_ROUTE_RETRY) : "$build_dir/6_2_logic_retry.odb"}]
if {$failed} {
  set stopped [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {![llength $stopped]} {
    error $message
  }
  set freed [dict create]
  foreach {match pin} $stopped {
    puts "Router stopped on a pin without access: $pin"
    set inst [find_named cell [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    foreach iterm [$inst getITerms] {
      if {[free_net [$iterm getNet]]} {
        dict set freed [[$iterm getNet] getName] [list "stop at $pin"]
      }
    }
  }
  puts "ECO logic route attempt $attempt stopped on DRT-1231; wires taken off [dict size $freed] nets on the cells named"
  write_net_report $reports/eco_logic_route_retry_$attempt.txt "Nets freed after attempt $attempt" $freed
  write_db $retry
  exit 3
}

# Count the violations, and free the nets they name for another attempt
if {![file exists $report]} {
  error "the router wrote no violation report"
}
set file [open $report]
set text [read $file]
close $file
set violations [llength [regexp -all -inline {violation type:} $text]]
puts "Router violations after attempt $attempt: $violations"
if {$violations} {
  set names [dict create]
  foreach {match sources} [regexp -all -inline {srcs: ([^\n]*)} $text] {
    foreach source [split $sources " "] {
      if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
        dict set names $name 1
      }
    }
  }
  set freed [dict create]
  foreach name [dict keys $names] {
    if {[free_net [find_named net $name]]} {
      dict set freed $name {"violation"}
    }
  }
  puts "ECO logic route attempt $attempt left $violations violations; wires taken off [dict size $freed] of the\
    [dict size $names] nets named"
  if {![dict size $freed]} {
    error "the routing left $violations violations on no net that can be routed again"
  }
  write_net_report $reports/eco_logic_route_retry_$attempt.txt "Nets freed after attempt $attempt" $freed
  write_db $retry
  exit 3
}

# Check the result
check_antennas -report_file $reports/eco_logic_antennas.rpt
if {![design_is_routed]} {
  error "some nets are not routed after the logic ECO"
}
set output [expr {[info exists ::env(ECO_ROUTE_OUTPUT)] ? $::env(ECO_ROUTE_OUTPUT) : "$build_dir/5_2_route.odb"}]
write_db $output
puts "ECO logic route attempt $attempt routed clean: $unrouted nets in [elapsed]"
