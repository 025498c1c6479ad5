# rdo_ranker release 2.1: routing of one ECO stage, one attempt in a session of its own
#
# As release 2.0's ECO routing (flow/scripts/eco_route.tcl), but the access rule covers
# only the cells that the stage marked. A stop on DRT-1231 takes the wires off every net
# on the cells named, violations left after the last iteration take them off every signal
# net named, and the script then writes the retry database and exits with code 3.

set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $::env(ECO_ROUTE_INPUT)
design_settings
set block [ord::get_db_block]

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

# Find a cell or a net by the name that the router printed, with or without the
# escapes before its brackets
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

# Take the wires off the nets near the stage's cells that the router cannot keep, and list
# them
set_thread_count $::env(ROUTE_THREADS)
source $::env(ECO_SCRIPTS)/eco_access_near.tcl
source $::env(FLOW_DIR)/scripts/eco_nets.tcl
pin_access
set stage $::env(ECO_STAGE)
set attempt $::env(ECO_ATTEMPT)
write_net_report $build_dir/reports/${stage}_route_nets_$attempt.txt \
  "Nets freed by the access rule near the $stage stage's cells in attempt $attempt" [free_wires_near_eco $stage]

set report $build_dir/reports/${stage}_drc.rpt
file delete -force $report
utl::teeStringBegin
set failed [catch {
  detailed_route -output_drc $report -droute_end_iter 32 -verbose 1
} message]
set route_log [utl::teeStringEnd]

set retry $::env(ECO_ROUTE_RETRY)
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
  puts "ECO route attempt stopped on DRT-1231; wires taken off [dict size $freed] nets on the cells named"
  write_net_report $build_dir/reports/${stage}_route_retry_$attempt.txt "Nets freed after attempt $attempt" $freed
  write_db $retry
  exit 3
}

if {![file exists $report]} {
  error "the router wrote no violation report"
}
set file [open $report]
set text [read $file]
close $file
set violations [llength [regexp -all -inline {violation type:} $text]]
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
  puts "ECO route attempt left $violations violations; wires taken off [dict size $freed] of the [dict size $names] nets named"
  if {![dict size $freed]} {
    error "the ECO's routing left $violations violations on no net that can be routed again"
  }
  write_net_report $build_dir/reports/${stage}_route_retry_$attempt.txt "Nets freed after attempt $attempt" $freed
  write_db $retry
  exit 3
}

check_antennas -report_file $build_dir/reports/${stage}_antennas.rpt
if {![design_is_routed]} {
  error "some nets are not routed after the ECO"
}
puts "ECO route attempt routed clean"
write_db $::env(ECO_ROUTE_OUTPUT)
