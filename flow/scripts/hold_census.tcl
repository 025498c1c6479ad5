# Hold buffer census

# Count the hold buffers of a database by the kind of path that each chain serves, and
# give the clock skew at the fast corner between the launch and the capture register of
# that path. A chain is a run of hold buffers that ends on one endpoint pin.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $::env(CENSUS_DB)
design_settings
set block [ord::get_db_block]

# Read the parasitics: sign-off's extraction where given, else the stage's estimate
source $::env(FLOW_DIR)/scripts/parasitics.tcl
read_parasitics $::env(CENSUS_PARASITICS)
read_sdc $sdc_file
report_worst_slack -min

# Number ranges of the flow's stages, as the stage logs give them
set stages {}
foreach {stage first} $::env(CENSUS_STAGES) {
  lappend stages [list $stage $first]
}
proc stage_of {number} {
  if {![string is integer -strict $number]} {
    return resizer
  }
  set found unknown
  foreach item $::stages {
    lassign $item stage first
    if {$number >= $first} {
      set found $stage
    }
  }
  return $found
}

# Find the chains, each from its last buffer to the endpoint pin
# The resizer's own hold repair names its cells holdN (release 1.1 ran it after the tree)
proc is_hold_buffer {inst} {
  regexp {^hold(_buffer_)?\d+$} [$inst getName]
}
set chains {}
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} continue
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    error "hold buffer [$inst getName] drives nothing"
  }

  # A cell of the resizer can drive several pins, and then counts once, with its first
  set load [lindex $loads 0]
  if {[is_hold_buffer [$load getInst]]} continue
  lappend chains [list $inst $load]
}

# Walk each chain back to its source, counting its buffers
proc chain_source {inst} {
  set numbers {}
  while {1} {
    lappend numbers [regsub {^hold_buffer_} [$inst getName] {}]
    set driver NULL
    set net [[$inst findITerm A] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![is_hold_buffer [$driver getInst]]} {
      return [list $numbers $net $driver]
    }
    set inst [$driver getInst]
  }
}

proc clock_arrival {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    return ""
  }
  return [get_property [get_pins "[$inst getName]/CLK"] arrival_min_rise]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Classify each chain by its endpoint and the register that launches its worst path.
# A cell that several chains pass through, ahead of endpoints that share a net, counts
# once, with the first of them.
set rows {}
set counted [dict create]
foreach chain $chains {
  lassign $chain last load
  lassign [chain_source $last] numbers net driver
  set own {}
  foreach number $numbers {
    if {![dict exists $counted $number]} {
      dict set counted $number 1
      lappend own $number
    }
  }
  set by_stage [dict create]
  foreach number $own {
    dict incr by_stage [stage_of $number]
  }
  set capture [$load getInst]
  set pin [[$load getMTerm] getName]
  set master [[$capture getMaster] getName]
  set launch NULL
  set path [lindex [find_timing_paths -path_delay min -to [get_pins [pin_name $load]]] 0]
  set slack ""
  if {$path ne ""} {
    set slack [get_property $path slack]
    set startpoint [get_property $path startpoint]
    if {![$startpoint is_top_level_port]} {
      set launch [[sta::sta_to_db_pin $startpoint] getInst]
    }
  }
  if {[string match fake* $master]} {
    set kind sram_input
  } elseif {$pin eq "SI"} {
    if {$driver ne "NULL" && [[$driver getMTerm] getName] eq "QN"} {
      set source_clock [[[$driver getInst] findITerm CLK] getNet]
      if {$source_clock eq [[$capture findITerm CLK] getNet]} {
        set kind scan_hop_one_leaf
      } else {
        set kind scan_hop_between_leaves
      }
      set launch [$driver getInst]
    } else {
      set kind scan_input
    }
  } elseif {$pin eq "SE"} {
    set kind scan_enable
  } elseif {[$capture findITerm CLK] ne "NULL"} {
    set kind functional
  } else {
    set kind other
  }
  set skew ""
  if {$launch ne "NULL" && [$capture findITerm CLK] ne "NULL" && [$launch findITerm CLK] ne "NULL"} {
    set skew [expr {[clock_arrival $capture] - [clock_arrival $launch]}]
  }
  lappend rows [list $kind $by_stage [llength $own] [pin_name $load] \
    [expr {$launch eq "NULL" ? "-" : [$launch getName]}] $skew $slack]
}

# Write the chains and the table by class and stage
set out [open $::env(CENSUS_OUT).tsv w]
puts $out "class\tbuffers_by_stage\tbuffers\tendpoint\tlaunch\tskew_ps\thold_slack_ps"
foreach row $rows {
  puts $out [join $row \t]
}
close $out

proc median {values} {
  if {![llength $values]} {
    return "-"
  }
  set values [lsort -real $values]
  return [format %.1f [lindex $values [expr {[llength $values] / 2}]]]
}
set summary [open $::env(CENSUS_OUT).txt w]
set stage_names [concat resizer [lmap item $stages {lindex $item 0}] unknown]
set line [format "%-24s %9s %16s %12s" class endpoints "median skew ps" "max skew ps"]
foreach stage $stage_names {
  append line [format " %8s" $stage]
}
append line [format " %8s" all]
puts $summary $line
puts $line
set total 0
foreach kind {scan_hop_one_leaf scan_hop_between_leaves scan_input scan_enable functional sram_input other} {
  set endpoints 0
  set skews {}
  set counts [dict create]
  foreach row $rows {
    if {[lindex $row 0] ne $kind} continue
    incr endpoints
    dict for {stage count} [lindex $row 1] {
      dict incr counts $stage $count
    }
    if {[lindex $row 5] ne ""} {
      lappend skews [lindex $row 5]
    }
  }
  if {!$endpoints} continue
  set largest [expr {[llength $skews] ? [format %.1f [tcl::mathfunc::max {*}$skews]] : "-"}]
  set line [format "%-24s %9d %16s %12s" $kind $endpoints [median $skews] $largest]
  set all 0
  foreach stage $stage_names {
    set count [expr {[dict exists $counts $stage] ? [dict get $counts $stage] : 0}]
    append line [format " %8d" $count]
    incr all $count
  }
  append line [format " %8d" $all]
  incr total $all
  puts $summary $line
  puts $line
}
set line "Hold buffers in all: $total in [llength $rows] chains"
puts $summary $line
puts $line
close $summary

# Hold at FF into the ACS registers, and the SLVT cells on their short paths. An SLVT
# cell there would take hold that the later clock of these registers already costs, so
# the specification keeps those paths LVT, and the census fails on one.
set acs_margin 15

# For the bad case, put the first LVT cell on the short paths into lane 0's ACS
# registers, the launching register included, on its SLVT twin in this session
if {[info exists ::env(CENSUS_ACS_SLVT)] && $::env(CENSUS_ACS_SLVT)} {
  set swapped ""
  foreach path [find_timing_paths -path_delay min -to [get_pins u_lane0.u_acs*/D] -group_path_count 100 \
      -endpoint_path_count 1 -slack_max $acs_margin] {
    foreach pin [[$path path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL" || [get_property $pin direction] ne "output"} continue
      if {[[[sta::sta_to_db_pin $pin] getNet] getSigType] eq "CLOCK"} continue
      set cell [get_property $inst ref_name]
      if {[string match *_ASAP7_75t_L $cell]} {
        set swapped [list $inst $cell]
        break
      }
    }
    if {$swapped ne ""} break
  }
  if {$swapped eq ""} {
    error "the bad case found no LVT cell on a short path into lane 0's ACS registers"
  }
  lassign $swapped inst cell
  replace_cell $inst [regsub {_L$} $cell _SL]
  puts "Bad case: [get_full_name $inst] swapped from $cell to its SLVT twin"
}
set acs_summary [open $::env(CENSUS_OUT)_acs.txt w]
set acs_cells [dict create]
set acs_short 0
foreach lane {u_lane0 u_lane1} {
  foreach kind {D SI} {
    set pins [get_pins -quiet $lane.u_acs*/$kind]
    if {![llength $pins]} {
      error "no ACS register pins $lane.u_acs*/$kind"
    }
    set worst [lindex [find_timing_paths -path_delay min -to $pins -group_path_count 1] 0]
    set line [format "ACS hold at FF: %s %-2s worst %+.2f ps at %s" $lane $kind \
      [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
    puts $acs_summary $line
    puts $line
    foreach path [find_timing_paths -path_delay min -to $pins -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $acs_margin] {
      incr acs_short
      foreach pin [[$path path] pins] {
        set inst [$pin instance]
        if {$inst ne "NULL" && [string match *_ASAP7_75t_SL [get_property $inst ref_name]]} {
          dict set acs_cells [get_full_name $inst] [get_property $inst ref_name]
        }
      }
    }
  }
}
set line "ACS hold endpoints under +$acs_margin ps at FF: $acs_short, SLVT cells on their paths: [dict size $acs_cells]"
puts $acs_summary $line
puts $line
dict for {name cell} $acs_cells {
  puts $acs_summary "SLVT on a short path into an ACS register: $name $cell"
  puts "SLVT on a short path into an ACS register: $name $cell"
}
close $acs_summary
if {[dict size $acs_cells]} {
  error "[dict size $acs_cells] SLVT cells lie on paths into the ACS registers under +$acs_margin ps of hold at FF"
}
