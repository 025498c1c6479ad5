# Timing of a final layout at the committed core period

# An analysis aid, not a flow step: `make period-timing` runs one session of it for each
# mode and corner. The design is loaded as the unit slack table loads it
# (flow/scripts/unit_slack.tcl): the flow's LVT and SLVT views of one corner, the
# database, the flow's settings, propagated clocks, sign-off's extraction, and the mode's
# committed constraints read again after it, so that the port budgets follow the mean
# clock arrival. The script stops on an input that it cannot use rather than leave a
# section out, and writes its report under a temporary name until the last section.
#
# PERIOD_DB         the final database
# PERIOD_SPEF       sign-off's extraction at the corner
# PERIOD_SDC        the mode's constraints
# PERIOD_MODE       func or shift
# PERIOD_CORNER     SS, TT or FF
# PERIOD_REPORT     the report
# PERIOD_THREADS    threads of the session, at most 2 (2 if unset)
# PERIOD_CELLS      the cells on the paths under the margin: the SS function session writes
#                   the list, and the TT and FF function sessions read it for the leakage
# PERIOD_MARGIN_PS  the setup margin at SS (20 ps if unset)

namespace eval period {
  variable mode $::env(PERIOD_MODE)
  variable corner [string toupper $::env(PERIOD_CORNER)]
  variable margin [expr {[info exists ::env(PERIOD_MARGIN_PS)] ? double($::env(PERIOD_MARGIN_PS)) : 20.0}]
  variable threads [expr {[info exists ::env(PERIOD_THREADS)] ? $::env(PERIOD_THREADS) : 2}]
  # A weak driver on a worst path: output slew over 100 ps or a net over 40 um
  variable weak_slew_ps 100.0
  variable weak_length_um 40.0
  variable barred {}
}
if {$period::mode ni {func shift}} {
  error "PERIOD_MODE must be func or shift, not $period::mode"
}
if {$period::corner ni {SS TT FF}} {
  error "PERIOD_CORNER must be SS, TT or FF, not $period::corner"
}
if {![string is integer -strict $period::threads] || $period::threads < 1 || $period::threads > 2} {
  error "PERIOD_THREADS must be 1 or 2, not $period::threads"
}
foreach variable {PERIOD_DB PERIOD_SPEF PERIOD_SDC} {
  if {![file exists $::env($variable)]} {
    error "$variable: no file $::env($variable)"
  }
}

# Every set_thread_count of the session, setup.tcl's among them, stays within the
# session's share
rename ::set_thread_count ::period::flow_set_thread_count
proc ::set_thread_count {count} {
  ::period::flow_set_thread_count [expr {min($count, $::period::threads)}]
}

# The cells that the flow bars from repair, as design_settings names them: an SLVT twin
# is usable unless a pattern bars it that bars its LVT cell as well
rename ::set_dont_use ::period::flow_set_dont_use
proc ::set_dont_use {args} {
  lappend ::period::barred {*}[lindex $args end]
  ::period::flow_set_dont_use {*}$args
}

# Load the design as the unit slack table does, the constraints again after the parasitics
set ::clock_tree_built 1
set ::env(FLOW_SDC) $::env(PERIOD_SDC)
set ::env(FLOW_CORNERS) [string tolower $period::corner]
source $::env(FLOW_DIR)/scripts/setup.tcl
set_thread_count $period::threads
read_db $::env(PERIOD_DB)
design_settings
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/scripts/parasitics.tcl
read_parasitics $::env(PERIOD_SPEF)
array unset ::clock_arrival::chosen
read_sdc $sdc_file
source $::env(FLOW_DIR)/scripts/unit_of.tcl
package require json

# Report lines, written under a temporary name
set period::partial $::env(PERIOD_REPORT).partial
set period::out [open $period::partial w]
proc period::section {name text} {
  puts $::period::out "\n== $name: $text"
  puts "Period: section $name"
}
proc period::line {args} {
  puts $::period::out [join $args]
}
proc period::ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

# The unit of a pin: its instance's, or the ports'
proc period::unit_of_pin {pin} {
  if {[$pin is_top_level_port]} {
    return "(ports)"
  }
  return [unit_of [get_full_name [$pin instance]]]
}

# The slack of a pin, or "" where no constrained path runs through it
proc period::pin_slack {pin side} {
  set value [get_property $pin slack_$side]
  if {$value eq "" || $value == "INF" || abs($value) > 1e20} {
    return ""
  }
  return $value
}

# The SLVT twin of a master and whether the flow may use it: SLVT (already),
# twin, barred (with the pattern) or none
proc period::twin_of {master} {
  variable twins
  if {[info exists twins($master)]} {
    return $twins($master)
  }
  if {[string match *_ASAP7_75t_SL $master]} {
    set found {SLVT ""}
  } elseif {![regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL twin] || [get_lib_cells -quiet */$twin] eq ""} {
    set found {none ""}
  } else {
    set found [list twin $twin]
    foreach pattern $::period::barred {
      if {[string match $pattern $twin] && [string match $pattern $master]} {
        set found [list barred $twin $pattern]
        break
      }
    }
  }
  set twins($master) $found
  return $found
}

# Placed cells (standard cells and tie cells, no taps or fillers) by unit, and SLVT cells
proc period::placed_cells {} {
  set placed [dict create]
  set taps 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    switch -- [$master getType] {
      CORE - CORE_TIEHIGH - CORE_TIELOW {}
      CORE_WELLTAP { incr taps; continue }
      default continue
    }
    dict incr placed [unit_of [$inst getName]]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $placed $taps $slvt]
}

# The worst slack, the total negative slack and the violating endpoints, both sides
proc period::slack_summary {} {
  section slack "worst slack, total negative slack and violating endpoints ($::period::mode $::period::corner)"
  set endpoints [sta::endpoint_count]
  foreach side {max min} check {setup hold} {
    set worst [sta::worst_slack_cmd $side]
    line [format "%-5s  worst %9s ps  tns %10s ps  violating %6d of %d endpoints" $check \
      [ps $worst] [ps [sta::total_negative_slack_cmd $side]] [sta::endpoint_violation_count $side] $endpoints]
  }
  foreach clock [all_clocks] {
    line [format "clock %-8s period %8.2f ps" [get_name $clock] [get_property $clock period]]
  }
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    line "port budgets of $clock from the mean clock arrival, at $pin"
  }
}

# The worst endpoints on one side, with their start, units and slack
proc period::worst_endpoints {side count {indent ""}} {
  set found {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 \
      -sort_by_slack] {
    lappend found [list [get_property $path_end slack] [get_property $path_end startpoint] \
      [get_property $path_end endpoint]]
  }
  set found [lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]]
  line [format "%s%9s  %-22s %-22s %s" $indent "slack ps" "start unit" "end unit" "start -> end"]
  foreach item $found {
    lassign $item slack start end
    line [format "%s%9.2f  %-22s %-22s %s -> %s" $indent $slack [unit_of_pin $start] [unit_of_pin $end] \
      [get_full_name $start] [get_full_name $end]]
  }
}

# Setup endpoints under the margin, by unit, with each unit's worst
proc period::endpoints_by_unit {} {
  variable margin
  section setup_endpoints_by_unit "setup endpoints under +$margin ps by unit"
  set count [dict create]
  set violating [dict create]
  set worst [dict create]
  foreach pin [sta::endpoints] {
    set slack [pin_slack $pin max]
    if {$slack eq "" || $slack >= $margin} continue
    set unit [unit_of_pin $pin]
    dict incr count $unit
    dict incr violating $unit [expr {$slack < 0}]
    if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
      dict set worst $unit [list $slack [get_full_name $pin]]
    }
  }
  line [format "%-22s %9s %9s %9s  %s" Unit "under" "negative" "worst ps" "worst endpoint"]
  set total 0
  set total_violating 0
  foreach unit [lsort [dict keys $count]] {
    lassign [dict get $worst $unit] slack pin
    line [format "%-22s %9d %9d %9.2f  %s" $unit [dict get $count $unit] [dict get $violating $unit] $slack $pin]
    incr total [dict get $count $unit]
    incr total_violating [dict get $violating $unit]
  }
  line [format "%-22s %9d %9d" total $total $total_violating]
}

# The unit of an unnamed cell by the units of the cells that share its nets
proc period::neighbour_unit {inst} {
  set units [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set unit [unit_of [[$other getInst] getName]]
      if {$unit ni {"(flow)" "(clock tree)"}} {
        dict incr units $unit
      }
    }
  }
  if {![dict size $units]} {
    return "(none)"
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $units] 0]
}

# A count of a table, 0 where none
proc period::count {table unit key} {
  set item [list $unit $key]
  expr {[dict exists $table $item] ? [dict get $table $item] : 0}
}

# The leakage of the listed instances (W)
proc period::leakage_sum {instances scene} {
  set sum 0.0
  foreach item $instances {
    set sum [expr {$sum + [lindex [sta::instance_power [lindex $item 0] $scene] 2]}]
  }
  return $sum
}

# The worst hold slack through the listed instances, at their output pins outside the
# clock networks, with the pin
proc period::hold_through {instances} {
  set worst {"" ""}
  foreach item $instances {
    set pins [[lindex $item 0] pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[sta::pin_direction $pin] ne "output" || [sta::is_clock $pin]} continue
      set slack [pin_slack $pin min]
      if {$slack ne "" && ([lindex $worst 0] eq "" || $slack < [lindex $worst 0])} {
        set worst [list $slack [get_full_name $pin]]
      }
    }
    $pins finish
  }
  return $worst
}

# The cells on any path under the margin: a cell is on such a path when one of its
# output pins outside the clock networks, or its endpoint pin, has a slack under it
proc period::cells_by_unit {placed taps slvt_now} {
  variable margin
  set cells [dict create]
  foreach pin [concat [get_pins -hierarchical * -filter "direction==output"] [sta::endpoints]] {
    if {[$pin is_top_level_port] || [sta::is_clock $pin]} continue
    set slack [pin_slack $pin max]
    if {$slack eq "" || $slack >= $margin} continue
    set inst [get_full_name [$pin instance]]
    if {![dict exists $cells $inst] || $slack < [dict get $cells $inst]} {
      dict set cells $inst $slack
    }
  }

  # Count them by unit and kind, and list them for the other corners' leakage
  set table [dict create]
  set flow_kinds [dict create]
  set list [open $::env(PERIOD_CELLS).partial w]
  puts $list "# cells under the margin: [dict size $cells]"
  dict for {name slack} $cells {
    set inst [sta::sta_to_db_inst [sta::find_instance $name]]
    set master [[$inst getMaster] getName]
    set unit [unit_of $name]
    lassign [twin_of $master] kind twin pattern
    if {[[$inst getMaster] isBlock]} {
      set kind macro
    }
    foreach column [list all $kind] {
      dict incr table [list $unit $column,under]
      dict incr table [list total $column,under]
      if {$slack < 0} {
        dict incr table [list $unit $column,negative]
        dict incr table [list total $column,negative]
      }
    }
    if {$kind eq "barred"} {
      dict incr flow_kinds "barred $pattern"
    }
    if {$unit eq "(flow)"} {
      set prefix [regsub -all {\d+} $name N]
      if {$prefix eq "_N_"} {
        set prefix "_N_ by neighbours: [neighbour_unit $inst]"
      }
      dict incr flow_kinds "(flow) $prefix"
    }
    puts $list [format "%s %s %.2f %s" $name $master [expr {$slack}] $kind]
  }
  close $list
  file rename -force $::env(PERIOD_CELLS).partial $::env(PERIOD_CELLS)

  section cells_by_unit "cells on paths under +$margin ps (and under 0 ps) at $::period::corner by unit: already SLVT, LVT with an SLVT twin the flow may use, with a twin the flow bars, without a twin"
  line [format "%-22s %7s | %6s %6s %6s %6s %6s %6s | %6s %6s" Unit placed under SLVT twin barred none macro \
    negative "twin<0"]
  foreach unit [concat [lsort [dict keys $placed]] total] {
    set placed_cells [expr {$unit eq "total" ? [tcl::mathop::+ {*}[dict values $placed]] : [dict get $placed $unit]}]
    set row {}
    foreach key {all,under SLVT,under twin,under barred,under none,under macro,under all,negative twin,negative} {
      lappend row [count $table $unit $key]
    }
    line [format "%-22s %7d | %6d %6d %6d %6d %6d %6d | %6d %6d" $unit $placed_cells {*}$row]
  }
  line "kinds of cells without a unit and of barred twins:"
  foreach {kind number} [lsort -stride 2 -index 1 -integer -decreasing $flow_kinds] {
    line [format "  %6d  %s" $number $kind]
  }
  line "flow's dont_use patterns: $::period::barred"

  # The SLVT need against the allowance of 25% of the placed cells
  set total_placed [tcl::mathop::+ {*}[dict values $placed]]
  set need [count $table total twin,under]
  set need_barred [count $table total barred,under]
  set need_negative [count $table total twin,negative]
  section slvt_need "SLVT cells now and after the cells under +$margin ps go to their twins, against 25% of the placed cells"
  line "placed cells $total_placed (standard and tie cells; [expr {$total_placed + $taps}] with $taps taps, as the floorplan check's SLVT share counts)"
  line [format "allowance 25%%: %d cells of %d placed, %d with taps" [expr {int(0.25 * $total_placed)}] \
    $total_placed [expr {int(0.25 * ($total_placed + $taps))}]]
  line [format "SLVT now: %d (%.2f%%)" $slvt_now [expr {100.0 * $slvt_now / $total_placed}]]
  line [format "usable twins under +%g ps: %d; SLVT then %d (%.2f%%)" $margin $need [expr {$slvt_now + $need}] \
    [expr {100.0 * ($slvt_now + $need) / $total_placed}]]
  line [format "with the barred twins too: %d more; SLVT then %d (%.2f%%)" $need_barred \
    [expr {$slvt_now + $need + $need_barred}] [expr {100.0 * ($slvt_now + $need + $need_barred) / $total_placed}]]
  line [format "usable twins under 0 ps: %d; SLVT then %d (%.2f%%)" $need_negative \
    [expr {$slvt_now + $need_negative}] [expr {100.0 * ($slvt_now + $need_negative) / $total_placed}]]
  return [dict keys $cells]
}

# The routed length of a net in um, from the router's own report
proc period::net_length {net} {
  variable lengths
  if {![info exists lengths($net)]} {
    utl::teeStringBegin
    report_wire_length -net $net -detailed_route
    set text [utl::teeStringEnd]
    if {![regexp {wire length: ([0-9.]+)um} $text -> length]} {
      error "no routed length for net $net: $text"
    }
    set lengths($net) $length
  }
  return $lengths($net)
}

# The ten worst setup paths, each split into its cell and wire delays, with its largest
# stage (a cell and the wire that it drives) and its weak drivers
proc period::worst_setup_paths {count} {
  variable weak_slew_ps
  variable weak_length_um
  section worst_setup_paths "the $count worst setup endpoints at $::period::corner, one path each: cell and wire delay of the data path, largest stage, weak drivers (slew over $weak_slew_ps ps or net over $weak_length_um um)"
  sta::redirect_string_begin
  report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack -format json
  set checks [dict get [json::json2dict [sta::redirect_string_end]] checks]
  set checks [lrange [lsort -real -command {apply {{a b} {
    expr {[dict get $a slack] < [dict get $b slack] ? -1 : [dict get $a slack] > [dict get $b slack]}
  }}} $checks] 0 [expr {$count - 1}]]
  if {[llength $checks] < $count} {
    error "only [llength $checks] setup paths found"
  }
  set number 0
  set weak_paths [dict create]
  foreach check $checks {
    incr number
    set points [dict get $check source_path]
    set start [dict get $check startpoint]
    set end [dict get $check endpoint]
    set first [lindex $points 0]
    set last [lindex $points end]
    set start_unit [expr {[dict get $first instance] eq "" ? "(ports)" : [unit_of [dict get $first instance]]}]
    set end_unit [expr {[dict get $last instance] eq "" ? "(ports)" : [unit_of [dict get $last instance]]}]

    # The launch: the register's clock pin, or the port's external delay
    if {[dict exists $check source_clock_path] && [llength [dict get $check source_clock_path]]} {
      set previous [lindex [dict get $check source_clock_path] end]
      set launch "launch clock latency [ps [dict get $previous arrival]] ps"
    } else {
      set previous [lindex $points 0]
      set points [lrange $points 1 end]
      set launch "input arrival [ps [dict get $previous arrival]] ps"
    }
    set capture ""
    if {[dict exists $check target_clock_path] && [llength [dict get $check target_clock_path]]} {
      set capture "capture clock latency [ps [dict get [lindex [dict get $check target_clock_path] end] arrival]] ps, "
    }
    set cell 0.0
    set wire 0.0
    set stages {}
    set stage {}
    set weak {}
    set cells 0
    foreach point $points {
      set delay [expr {[dict get $point arrival] - [dict get $previous arrival]}]
      set instance [dict get $point instance]
      if {$instance ne "" && $instance eq [dict get $previous instance]} {
        # A cell arc, which starts a stage at its output pin
        set cell [expr {$cell + $delay}]
        incr cells
        if {[llength $stage]} {
          lappend stages $stage
        }
        set stage [list [expr {$delay + 0.0}] 0.0 $instance [dict get $point cell] [dict get $point pin]]
        if {[dict exists $point net]} {
          set net [dict get $point net]
          set slew [expr {[dict get $point slew] * 1e12}]
          set load [expr {[dict exists $point capacitance] ? [dict get $point capacitance] * 1e15 : 0.0}]
          set length [net_length $net]
          if {$slew > $weak_slew_ps || $length > $weak_length_um} {
            set text [format "%s (%s) drives %.2f fF at %.1f ps of slew on %.1f um (%s)" \
              [dict get $point pin] [dict get $point cell] $load $slew $length $net]
            lappend weak $text
            dict lappend weak_paths $text $number
          }
        }
      } else {
        set wire [expr {$wire + $delay}]
        if {[llength $stage]} {
          lset stage 1 [expr {[lindex $stage 1] + $delay}]
        }
      }
      set previous $point
    }
    if {[llength $stage]} {
      lappend stages $stage
    }
    set largest [lindex [lsort -real -decreasing -command {apply {{a b} {
      set x [expr {[lindex $a 0] + [lindex $a 1]}]
      set y [expr {[lindex $b 0] + [lindex $b 1]}]
      expr {$x < $y ? -1 : $x > $y}
    }}} $stages] 0]
    line [format "path %d: slack %s ps, %s -> %s" $number [ps [dict get $check slack]] $start_unit $end_unit]
    line "  start $start"
    line "  end   $end"
    line [format "  data path: cells %s ps (%d arcs), wires %s ps; %s, %sCRPR %s ps, setup %s ps" \
      [ps $cell] $cells [ps $wire] $launch $capture [ps [dict get $check crpr]] [ps [dict get $check margin]]]
    lassign $largest stage_cell stage_wire stage_instance stage_master stage_pin
    line [format "  largest stage: %s (%s), %s ps: cell %s, wire %s" $stage_pin $stage_master \
      [ps [expr {$stage_cell + $stage_wire}]] [ps $stage_cell] [ps $stage_wire]]
    if {![llength $weak]} {
      line "  weak drivers: none"
    }
    foreach item $weak {
      line "  weak driver: $item"
    }
  }
  line "weak drivers of the $count paths, each once, with the paths that pass it:"
  dict for {text numbers} $weak_paths {
    line "  $text: paths [join [lsort -integer -unique $numbers] ,]"
  }
}

# The ACS registers of each lane by ACS unit: {lane unit} -> registers
proc period::acs_registers {} {
  set units [dict create]
  foreach register [all_registers -cells] {
    if {[regexp {^(u_lane[01])\.(u_acs[^.]*)\.} [get_full_name $register] -> lane unit]} {
      dict lappend units [list $lane $unit] $register
    }
  }
  foreach lane {u_lane0 u_lane1} {
    if {![llength [lsearch -all -exact -index 0 [dict keys $units] $lane]]} {
      error "no ACS registers in $lane"
    }
  }
  return $units
}

# The worst hold slack of registers at their D pins, with the pin, and at their scan inputs
proc period::acs_worst {registers} {
  set worst_d ""
  set worst_si ""
  foreach register $registers {
    set pin [$register find_pin D]
    if {$pin eq "NULL"} {
      error "register [get_full_name $register] has no D pin"
    }
    set d [pin_slack $pin min]
    if {$d ne "" && ($worst_d eq "" || $d < [lindex $worst_d 0])} {
      set worst_d [list $d $pin]
    }
    set pin [$register find_pin SI]
    if {$pin ne "NULL"} {
      set value [pin_slack $pin min]
      if {$value ne "" && ($worst_si eq "" || $value < $worst_si)} {
        set worst_si $value
      }
    }
  }
  if {$worst_d eq ""} {
    error "no hold check at the D pins of [get_full_name [lindex $registers 0]] and its unit"
  }
  return [concat $worst_d [list $worst_si]]
}

# Hold into the ACS registers of each lane, by ACS unit: the worst slack at the D pins
# and at the scan inputs
proc period::acs_hold {} {
  set units [acs_registers]
  section acs_hold "hold slack at $::period::corner into the ACS registers (u_laneN.u_acsM.*)"
  line [format "%-16s %9s %9s  %-50s %9s" "ACS unit" registers "D ps" "worst D pin" "SI ps"]
  foreach lane {u_lane0 u_lane1} {
    set lane_worst ""
    foreach key [lsort [lsearch -all -inline -exact -index 0 [dict keys $units] $lane]] {
      set registers [dict get $units $key]
      lassign [acs_worst $registers] d pin si
      line [format "%-16s %9d %9.2f  %-50s %9s" [join $key .] [llength $registers] $d [get_full_name $pin] \
        [expr {$si eq "" ? "-" : [format %.2f $si]}]]
      if {$lane_worst eq "" || $d < [lindex $lane_worst 0]} {
        set lane_worst [list $d $pin]
      }
    }
    lassign $lane_worst d pin
    set path [lindex [find_timing_paths -path_delay min -to $pin] 0]
    line [format "%s worst: %.2f ps at %s, from %s" $lane $d [get_full_name $pin] \
      [get_full_name [get_property $path startpoint]]]
  }
}

# Leakage from the report_power engine (state-weighted over the Liberty's leakage_power
# groups; the kit's Liberty gives no cell_leakage_power): the whole block, and the listed
# cells as they are, with their usable twins, and with every twin
proc period::leakage {names} {
  set scene [sta::cmd_scene]
  section leakage "leakage at $::period::corner from the report_power engine (sta::design_power, sta::instance_power), and the timing after each swap of the listed cells, in this session alone"
  report_power
  set power [sta::design_power $scene]
  set total [lindex $power 2]
  set groups {}
  foreach group {sequential combinational clock macro pad} index {6 10 14 18 22} {
    lappend groups "$group [format %.4f [expr {[lindex $power $index] * 1e3}]]"
  }
  line [format "block: %.4f mW (%s mW)" [expr {$total * 1e3}] [join $groups ", "]]
  if {![llength $names]} {
    return
  }
  set instances {}
  set kinds [dict create]
  foreach name $names {
    set inst [sta::find_instance $name]
    if {$inst eq "NULL"} {
      error "no instance $name in the database"
    }
    set master [get_property $inst ref_name]
    lassign [twin_of $master] kind twin
    lappend instances [list $inst $kind $twin]
    dict incr kinds $kind
  }
  set as_is [leakage_sum $instances $scene]
  if {$::period::corner eq "FF"} {
    set acs [acs_registers]
  }
  line [format "cells under the margin: %d (%s)" [llength $names] [join [lmap {k v} $kinds {list $k $v}] ", "]]
  line [format "  as they are: %.4f mW" [expr {$as_is * 1e3}]]
  lassign [hold_through $instances] slack pin
  line [format "    hold through the listed cells: %.2f ps at %s" $slack $pin]

  # Each step swaps cells of the list in the session alone; the database is not written
  foreach step {lvt twin barred} label {"every one LVT" "usable twins SLVT" "every twin SLVT"} {
    foreach item $instances {
      lassign $item inst kind twin
      if {$step eq "lvt" && $kind eq "SLVT"} {
        replace_cell $inst [get_lib_cells */[regsub {_ASAP7_75t_SL$} [get_property $inst ref_name] _ASAP7_75t_L]]
      } elseif {$step eq "twin" && $kind in {SLVT twin}} {
        replace_cell $inst [get_lib_cells */[expr {$kind eq "SLVT" ? [regsub {_ASAP7_75t_L$} [get_property $inst ref_name] _ASAP7_75t_SL] : $twin}]]
      } elseif {$step eq "barred" && $kind eq "barred"} {
        replace_cell $inst [get_lib_cells */$twin]
      }
    }
    set swapped [leakage_sum $instances $scene]
    if {$step eq "lvt"} {
      set lvt $swapped
    }
    set block [lindex [sta::design_power $scene] 2]
    line [format "  %s: %.4f mW%s; block then %.4f mW" $label [expr {$swapped * 1e3}] \
      [expr {$step eq "lvt" ? "" : [format " (x%.2f of LVT)" [expr {$swapped / $lvt}]]}] [expr {$block * 1e3}]]

    # What the swap alone does to the timing at this corner: the same placement and
    # parasitics, the cells of the same footprint
    line [format "    timing then: setup worst %s ps, tns %s ps, %d violating; hold worst %s ps, %d violating" \
      [ps [sta::worst_slack_cmd max]] [ps [sta::total_negative_slack_cmd max]] [sta::endpoint_violation_count max] \
      [ps [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min]]
    lassign [hold_through $instances] slack pin
    line [format "    hold through the listed cells then: %.2f ps at %s" $slack $pin]
    if {$::period::corner eq "SS"} {
      worst_endpoints max 3 "    "
    } else {
      worst_endpoints min 3 "    "
    }
    if {$::period::corner eq "FF"} {
      foreach lane {u_lane0 u_lane1} {
        set worst ""
        foreach key [lsearch -all -inline -exact -index 0 [dict keys $acs] $lane] {
          set d [lindex [acs_worst [dict get $acs $key]] 0]
          if {$worst eq "" || $d < $worst} {
            set worst $d
          }
        }
        line [format "    hold into the ACS registers of %s then: %.2f ps" $lane $worst]
      }
    }
  }
}

# The step product registers of each lane (u_laneN.u_quant_candidates.step_product_n[*]):
# the worst setup slack of the paths into their D pins and out of their Q pins, and the
# routed length, fanout and slack of each output net, the longest five listed
proc period::step_products {} {
  section step_products "setup slack at $::period::corner into and out of the step product registers, and their output nets' routed length"
  set found 0
  foreach lane {u_lane0 u_lane1} {
    set registers [get_cells -quiet $lane.u_quant_candidates.step_product_n*]
    if {![llength $registers]} {
      error "no step product registers in $lane"
    }
    set worst_d ""
    set worst_q ""
    set nets {}
    foreach register $registers {
      incr found
      set d [$register find_pin D]
      set q [$register find_pin QN]
      if {$q eq "NULL"} {
        set q [$register find_pin Q]
      }
      if {$d eq "NULL" || $q eq "NULL"} {
        error "register [get_full_name $register] lacks a D or Q pin"
      }
      set slack [pin_slack $d max]
      if {$slack ne "" && ($worst_d eq "" || $slack < [lindex $worst_d 0])} {
        set worst_d [list $slack [get_full_name $d]]
      }
      set slack [pin_slack $q max]
      if {$slack eq ""} {
        error "no setup path out of [get_full_name $q]"
      }
      if {$worst_q eq "" || $slack < [lindex $worst_q 0]} {
        set worst_q [list $slack [get_full_name $q]]
      }
      set net [get_full_name [get_nets -of_objects $q]]
      set fanout [expr {[llength [get_pins -quiet -of_objects [get_nets -of_objects $q] -filter "direction==input"]]}]
      lappend nets [list [net_length $net] $fanout $slack $net]
    }
    if {$worst_d eq ""} {
      error "no setup path into the step product registers of $lane"
    }
    set nets [lsort -real -decreasing -index 0 $nets]
    set total 0.0
    foreach item $nets {
      set total [expr {$total + [lindex $item 0]}]
    }
    line [format "%s: %d registers; into D worst %.2f ps at %s; out of Q worst %.2f ps at %s" $lane \
      [llength $registers] [lindex $worst_d 0] [lindex $worst_d 1] [lindex $worst_q 0] [lindex $worst_q 1]]
    line [format "  output nets: longest %.1f um, mean %.1f um" [lindex $nets 0 0] [expr {$total / [llength $nets]}]]
    foreach item [lrange $nets 0 4] {
      lassign $item length fanout slack net
      line [format "  %7.1f um  fanout %2d  slack %8.2f ps  %s" $length $fanout $slack $net]
    }
  }
}

# The report, with the timer's own summary and worst paths in the session's log
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_tns -digits 2
if {$period::mode eq "func" && $period::corner eq "SS"} {
  report_checks -path_delay max -fields {slew cap fanout} -digits 2 -format full_clock_expanded
} elseif {$period::mode eq "func" && $period::corner eq "FF"} {
  report_checks -path_delay min -fields {slew cap fanout} -digits 2 -format full_clock_expanded
}
set period::started [clock seconds]
period::section session "period timing of $::env(PERIOD_DB)"
period::line "mode $period::mode, corner $period::corner, threads $period::threads"
period::line "constraints $::env(PERIOD_SDC)"
period::line "parasitics $::env(PERIOD_SPEF)"
period::slack_summary
period::section worst_endpoints "the 5 worst setup and hold endpoints"
period::line "setup:"
period::worst_endpoints max 5
period::line "hold:"
period::worst_endpoints min 5

set period::names {}
if {$period::mode eq "func" && $period::corner eq "SS"} {
  lassign [period::placed_cells] period::placed period::taps period::slvt
  period::endpoints_by_unit
  set period::names [period::cells_by_unit $period::placed $period::taps $period::slvt]
  period::worst_setup_paths 10
  period::step_products
} elseif {$period::mode eq "func"} {
  # The SS session's list starts with its count, which may be zero when every path
  # keeps the margin
  set cells [open $::env(PERIOD_CELLS)]
  set count ""
  while {[gets $cells line] >= 0} {
    if {[regexp {^# cells under the margin: (\d+)$} $line -> count]} continue
    lappend period::names [lindex $line 0]
  }
  close $cells
  if {$count eq "" || $count != [llength $period::names]} {
    error "$::env(PERIOD_CELLS) lists [llength $period::names] cells against its count of '$count'"
  }
}
if {$period::mode eq "func" && $period::corner eq "FF"} {
  period::acs_hold
  period::section worst_hold_endpoints "the 10 worst hold endpoints at FF"
  period::worst_endpoints min 10
}
if {$period::mode eq "func"} {
  period::leakage $period::names
}
period::section end "[expr {[clock seconds] - $period::started}] s of reports"
close $period::out
file rename -force $period::partial $::env(PERIOD_REPORT)
puts "Period: wrote $::env(PERIOD_REPORT)"
