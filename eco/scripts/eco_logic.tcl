# rdo_ranker ECO logic on the routed database

set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $::env(ECO_START_DB)
design_settings
source $::env(FLOW_DIR)/scripts/eco_nets.tcl
source $::env(FLOW_DIR)/scripts/scan_procs.tcl
package require json
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $build_dir/reports
file mkdir $reports
set started [clock seconds]

# Read the patch
set file [open $::env(ECO_PATCH_JSON)]
set patch [json::json2dict [read $file]]
close $file
set counts [dict get $patch counts]
puts "Patch: [dict get $counts new_registers] new registers, [dict get $counts changed_registers] changed,\
  [dict get $counts gates] gates to copy, [dict get $counts nets] new nets, [dict get $counts reused_nets] nets reused"

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc find_cell {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst $name]
  }
  if {$inst eq "NULL"} {
    error "cell $name is not in the database"
  }
  return $inst
}

proc distance {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

proc microns {point} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  format "(%.3f, %.3f)" [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]
}

# Note the start cells' places and status, fill aside
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
puts "Start cells without fill: [dict size $start_cells]"

# Take the fill out; the taps stay
remove_fillers
set layout [note_layout]

# Create the new nets. Their names hold no bracket, so none can read as a cell's name.
set ::eco_nets [dict create]
foreach name [dict get $patch nets] {
  if {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"} {
    error "net name $name is taken"
  }
  dict set ::eco_nets $name [odb::dbNet_create $block $name]
}
puts "Nets created: [dict size $::eco_nets]"

# Find the net that a patch source names, which is a new net, a start cell's output or a port
proc source_net {source} {
  set block [ord::get_db_block]
  if {[dict exists $source net]} {
    return [dict get $::eco_nets [dict get $source net]]
  }
  if {[dict exists $source inst]} {
    set name [dict get $source inst]
    set iterm [[find_cell $name] findITerm [dict get $source pin]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "$name/[dict get $source pin] drives no net"
    }
    return [$iterm getNet]
  }
  set bterm [$block findBTerm [dict get $source port]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "port [dict get $source port] has no net"
  }

  # Take a port's signal behind its input buffer, as every start cell does
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

# Create the copied gates
set new_cells {}
set added_masters [dict create]
foreach gate [dict get $patch gates] {
  set name [dict get $gate name]
  set master [$db findMaster [dict get $gate master]]
  if {$master eq "NULL"} {
    error "no master [dict get $gate master]"
  }
  if {[$block findInst [db_name $name]] ne "NULL"} {
    error "cell name $name is taken"
  }
  set inst [odb::dbInst_create $block $master [db_name $name]]
  odb::dbStringProperty_create $inst eco_change logic
  dict for {pin source} [dict get $gate pins] {
    [$inst findITerm $pin] connect [source_net $source]
  }
  lappend new_cells $inst
  dict incr added_masters [$master getName]
}
puts "Gates created: [llength $new_cells]"

# Create the new registers as scan flops; SE, SI and CLK are joined once they are placed
set new_flops {}
foreach register [dict get $patch new_registers] {
  set name [dict get $register name]
  set master [$db findMaster [dict get $register scan_master]]
  if {$master eq "NULL" || [$block findInst [db_name $name]] ne "NULL"} {
    error "register $name cannot be created as [dict get $register scan_master]"
  }
  set inst [odb::dbInst_create $block $master [db_name $name]]
  odb::dbStringProperty_create $inst eco_change logic
  foreach pin {D QN} {
    [$inst findITerm $pin] connect [source_net [dict get $register $pin]]
  }
  lappend new_cells $inst
  lappend new_flops $inst
  dict incr added_masters [$master getName]
}
puts "Registers created: [llength $new_flops]"

# Point each changed register's D at its new cone
set seeds {}
set repointed 0
foreach entry [concat [dict get $patch changed_registers] [dict get $patch changed_pins]] {
  if {[dict exists $entry name]} {
    set inst [find_cell [dict get $entry name]]
    set pin D
    set source [dict get $entry D]
  } else {
    set inst [find_cell [dict get $entry inst]]
    set pin [dict get $entry pin]
    set source [dict get $entry source]
  }
  set iterm [$inst findITerm $pin]
  set net [source_net $source]
  if {[$iterm getNet] ne "NULL"} {
    lappend seeds [[$iterm getNet] getName]
  }
  $iterm disconnect
  $iterm connect $net
  incr repointed
}
puts "Register pins given their new cones: $repointed"

# Sweep the cells left without a load, over and over, with their nets. Flops, macros,
# port buffers, taps and clock cells stay whatever they drive.
proc loaded {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

proc kept_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG|TAPCELL|CKINV)} [$master getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[llength [$net getBTerms]] || [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set removed {}
set removed_masters [dict create]
set destroyed_nets {}
set pending $seeds
while {[llength $pending]} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [loaded $net]} continue
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [kept_cell $driver]} continue
  set outputs {}
  set inputs {}
  set dead 1
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net isSpecial]} continue
    if {[$iterm isOutputSignal]} {
      if {[loaded $pin_net]} {
        set dead 0
      }
      lappend outputs $pin_net
    } else {
      lappend inputs [$pin_net getName]
    }
  }
  if {!$dead} continue
  lappend removed [list [$driver getName] [[$driver getMaster] getName] [$driver getLocation]]
  dict incr removed_masters [[$driver getMaster] getName]
  odb::dbInst_destroy $driver
  foreach output $outputs {
    if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
      lappend destroyed_nets [$output getName]
      odb::dbNet_destroy $output
    }
  }
  lappend pending {*}$inputs
}
puts "Cells removed as dead: [llength $removed], nets removed with them: [llength $destroyed_nets]"
foreach cell $removed {
  puts "  removed [plain_name [lindex $cell 0]] [lindex $cell 1] at [microns [lindex $cell 2]]"
}

# Place each new cell at the mean of the pins it drives and is driven by, start cells
# fixed, new cells in the patch's order (drivers first) and then again until they settle
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set output [$iterm isOutputSignal]
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      if {($output && [$other isInputSignal]) || (!$output && [$other isOutputSignal])} {
        lappend found [$other getInst]
      }
    }
    foreach bterm [$net getBTerms] {
      if {$output == ([$bterm getIoType] eq "OUTPUT")} {
        lappend found $bterm
      }
    }
  }
  return $found
}

set ::new_names [lmap inst $new_cells {$inst getName}]
proc mean_positions {cells} {
  set position [dict create]
  for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $cells {
      set xs {}
      set ys {}
      foreach other [neighbours $inst] {
        if {[string match *BTerm* $other]} {
          lassign [center [$other getBBox]] x y
        } elseif {[lsearch -exact $::new_names [$other getName]] >= 0} {
          if {![dict exists $position [$other getName]]} continue
          lassign [dict get $position [$other getName]] x y
        } else {
          lassign [center [$other getBBox]] x y
        }
        lappend xs $x
        lappend ys $y
      }
      if {![llength $xs]} continue
      dict set position [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
  return $position
}
set position [mean_positions $new_cells]

# Give each new cell the nearest copy of a start signal: its net, or one behind the
# buffers that the back end put on it. A start signal can sit at the root of a long
# tree, as the core reset does. The swept cells are gone by now, and a start net keeps
# one load at least, so that no driver is left without one.
proc buffer_tree {net} {
  set nets [list $net]
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || [lsearch -exact $::new_names [$inst getName]] >= 0} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [llength [$output getBTerms]] || [$output getSigType] eq "CLOCK"} continue
      lappend nets $output
      lappend pending $output
    }
  }
  return $nets
}

proc reach {net point} {
  set nearest inf
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $::new_names [[$iterm getInst] getName]] >= 0} continue
    set nearest [expr {min($nearest, [distance $point [center [[$iterm getInst] getBBox]]])}]
  }
  return $nearest
}

set tapped 0
foreach inst $new_cells {
  set here [dict get $position [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[dict exists $::eco_nets [$net getName]]} continue
    set best $net
    set best_reach [reach $net $here]
    foreach other [lrange [buffer_tree $net] 1 end] {
      set other_reach [reach $other $here]
      if {$other_reach < $best_reach} {
        set best $other
        set best_reach $other_reach
      }
    }
    if {$best eq $net} continue
    $iterm disconnect
    if {![loaded $net]} {
      $iterm connect $net
      continue
    }
    $iterm connect $best
    incr tapped
  }
}
puts "New cell inputs moved to a nearer buffered copy of their start signal: $tapped"
set position [mean_positions $new_cells]

# Keep the new cells out of the lane regions, whose groups the legalizer keeps apart
set region_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set moved_out 0
foreach inst $new_cells {
  set name [$inst getName]
  if {![dict exists $position $name]} {
    error "new cell [plain_name $name] has no placed neighbour"
  }
  lassign [dict get $position $name] x y
  foreach box $region_boxes {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set margin [expr {2 * $dbu}]
    set exits [list [list [expr {$x - $x0}] [expr {$x0 - $margin}] $y] [list [expr {$x1 - $x}] [expr {$x1 + $margin}] $y] \
      [list [expr {$y - $y0}] $x [expr {$y0 - $margin}]] [list [expr {$y1 - $y}] $x [expr {$y1 + $margin}]]]
    lassign [lindex [lsort -integer -index 0 $exits] 0] - x y
    incr moved_out
  }
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
puts "New cells placed at the mean of their pins: [llength $new_cells], $moved_out of them moved out of a lane region"

# Legalize the new cells alone: every start cell is locked, and given its own status back
# afterwards
set restore {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} continue
  lappend restore $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement -max_displacement 30
foreach {inst status} $restore {
  $inst setPlacementStatus $status
}
check_placement -verbose

# Check that no start cell moved
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} continue
  lassign [dict get $start_cells $name] x y orient
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "[llength $moved] start cells moved, among them [lrange $moved 0 9]"
}
puts "Start cells moved: 0 of [expr {[dict size $start_cells] - [llength $removed]}] kept"

# Find the leaf nets of the clk_core tree: clock nets that a buffer or inverter drives,
# reached from the port through buffers and inverters alone, that clock flops directly
set ::clock_roots [dict create]
proc ungated_root {net} {
  set name [$net getName]
  if {[dict exists $::clock_roots $name]} {
    return [dict get $::clock_roots $name]
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
        set input [[$driver findITerm A] getNet]
        if {$input ne "NULL"} {
          set root [ungated_root $input]
        }
      }
    }
  }
  dict set ::clock_roots $name $root
  return $root
}

set leaves [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isOutputSignal]} {
      set driver $master
    } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks [center [[$iterm getInst] getBBox]]
    }
  }
  if {![llength $sinks] || ![regexp {^(BUF|INV|CKINV)} $driver]} continue
  if {[ungated_root $net] ne "clk_core"} continue
  dict set leaves [$net getName] $sinks
}
puts "Leaf nets of clk_core that clock flops directly: [dict size $leaves]"

# Give each new flop the nearest leaf. A leaf takes at most four new flops, so that its
# delay and its flops' skew change little: on an extraction of the routed layout, the
# leaves that took four (16 flops each before) came 2 to 4 ps later, with 4 to 5 ps more
# slew.
set leaf_limit 4
set leaf_added [dict create]
set clock_of [dict create]
foreach flop $new_flops {
  set here [center [$flop getBBox]]
  set choices {}
  dict for {name sinks} $leaves {
    set nearest inf
    foreach sink $sinks {
      set nearest [expr {min($nearest, [distance $here $sink])}]
    }
    lappend choices [list $nearest $name]
  }
  set leaf ""
  foreach choice [lsort -real -index 0 $choices] {
    lassign $choice reach name
    if {[dict exists $leaf_added $name] && [dict get $leaf_added $name] >= $leaf_limit} continue
    dict incr leaf_added $name
    set leaf $name
    break
  }
  if {$leaf eq ""} {
    error "no clock leaf left for [plain_name [$flop getName]]"
  }
  set net [$block findNet $leaf]
  [$flop findITerm CLK] connect $net
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  dict set clock_of [$flop getName] [list $leaf "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])" \
    $reach]
}

# Join each new flop's SE to the scan enable net of the nearest start flop, at most four
# new flops to a net. Those nets are the leaves of the buffer tree on scan_en.
set enable_nets [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || ![dict exists $start_cells [$inst getName]]} continue
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL"} continue
  dict lappend enable_nets [$net getName] [center [$inst getBBox]]
}
set enable_added [dict create]
set enable_of [dict create]
foreach flop $new_flops {
  set here [center [$flop getBBox]]
  set choices {}
  dict for {name places} $enable_nets {
    set nearest inf
    foreach place $places {
      set nearest [expr {min($nearest, [distance $here $place])}]
    }
    lappend choices [list $nearest $name]
  }
  set net NULL
  foreach choice [lsort -real -index 0 $choices] {
    set name [lindex $choice 1]
    if {[dict exists $enable_added $name] && [dict get $enable_added $name] >= 4} continue
    if {[ungated_root [$block findNet $name]] ne "scan_en"} continue
    dict incr enable_added $name
    set net [$block findNet $name]
    break
  }
  if {$net eq "NULL"} {
    error "no scan enable net for [plain_name [$flop getName]]"
  }
  [$flop findITerm SE] connect $net
  dict set enable_of [$flop getName] $name
}

# Read the start's scan chains
proc read_chain_report {path} {
  set chains {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^#} $line] || [string trim $line] eq ""} continue
    if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> number port length]} {
      lappend chains [list $number $port $length {}]
    } elseif {[regexp {^  (\S+)$} $line -> name] && [llength $chains]} {
      lset chains end 3 [concat [lindex $chains end 3] [list $name]]
    } else {
      error "unparsed line in $path: $line"
    }
  }
  close $file
  foreach chain $chains {
    if {[llength [lindex $chain 3]] != [lindex $chain 2]} {
      error "chain [lindex $chain 0] lists [llength [lindex $chain 3]] flops for [lindex $chain 2]"
    }
  }
  return $chains
}
set chains [read_chain_report $::env(ECO_CHAINS_IN)]
puts "Scan chains read: [llength $chains]"

# Estimate every scan flop's clock arrival at the fastest corner on placement parasitics,
# as scan_order.tcl does. A hop onto a later clock loses the difference from its hold
# slack. The nearest hop of all, u_coef_a.second_data[7] -> [13] on a gated clock about
# 30 ps ahead of the register file's leaves, left the first new flop 19.5 ps and B
# 14.7 ps short of hold on an extraction of the routed layout.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc clock_arrival {inst} {
  return [get_property [get_pins "[$inst getName]/CLK"] arrival_min_rise]
}

# Run the new flops from the latest clock to the earliest, so that no hop among them
# lands on a later clock
set order [lmap entry [lsort -real -decreasing -index 1 [lmap flop $new_flops {list $flop [clock_arrival $flop]}]] {
  lindex $entry 0
}]
set first_arrival [clock_arrival [lindex $order 0]]
set last_arrival [clock_arrival [lindex $order end]]

# Find the clk_core hop A->B that takes the new flops at the least cost, with the weights
# of scan_order.tcl: 0.1 ps for each um of the detour through the new flops' middle, 100 ps
# for each um past 40 um, and three times what each end's capture clock comes after its
# launch clock, less 0.5 ps
set xs {}
set ys {}
foreach flop $new_flops {
  lassign [center [$flop getBBox]] x y
  lappend xs $x
  lappend ys $y
}
set middle [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
set best inf
foreach chain $chains {
  lassign $chain number port length flops
  if {$port ne "clk_core"} continue
  set previous ""
  foreach name $flops {
    set inst [find_cell $name]
    set here [center [$inst getBBox]]
    set arrival [clock_arrival $inst]
    if {$previous ne ""} {
      set detour [expr {([distance $previous $middle] + [distance $middle $here]) / double($dbu)}]
      set late_in [expr {max(0.0, $first_arrival - $previous_arrival)}]
      set late_out [expr {max(0.0, $arrival - $last_arrival)}]
      set cost [expr {0.1 * $detour + 100.0 * max(0.0, $detour - 40.0) \
        + 3.0 * (max(0.0, $late_in + 0.5) + max(0.0, $late_out + 0.5))}]
      if {$cost < $best} {
        set best $cost
        set hop [list $number $last_name $name $detour $late_in $late_out]
      }
    }
    set previous $here
    set previous_arrival $arrival
    set last_name $name
  }
}
lassign $hop hop_chain hop_from hop_to detour late_in late_out
puts [format "Hop taken: chain %d, %s -> %s, %.1f um through the new flops' middle %s, captures %.1f ps and %.1f ps\
  after their launches" $hop_chain [plain_name $hop_from] [plain_name $hop_to] $detour [microns $middle] $late_in $late_out]

# Check that B's scan input comes from A, through buffers at most
set launch [find_cell $hop_from]
set capture [find_cell $hop_to]
set head [[$capture findITerm SI] getNet]
set net $head
for {set depth 0} {$depth < 8} {incr depth} {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} break
  if {[$driver getInst] eq $launch} break
  if {![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} break
  set net [[[$driver getInst] findITerm A] getNet]
}
if {$driver eq "NULL" || [$driver getInst] ne $launch} {
  error "the scan input of [plain_name $hop_to] does not come from [plain_name $hop_from]"
}

# Stitch the new flops between A and B, keeping what drives B's scan input in front
set source $head
foreach flop $order {
  [$flop findITerm SI] connect $source
  set source [[$flop findITerm QN] getNet]
}
[$capture findITerm SI] disconnect
[$capture findITerm SI] connect $source

# Write the new chain report
set out [open $::env(ECO_CHAINS_OUT) w]
puts $out "# Scan chains in shift order after the logic ECO, written by eco/scripts/eco_logic.tcl"
foreach chain $chains {
  lassign $chain number port length flops
  if {$number == $hop_chain} {
    set at [lsearch -exact $flops $hop_from]
    set flops [linsert $flops [expr {$at + 1}] {*}[lmap flop $order {plain_name [$flop getName]}]]
  }
  puts $out "chain $number $port [llength $flops]"
  foreach name $flops {
    puts $out "  $name"
  }
}
close $out
puts "Chain $hop_chain: [expr {[llength [lindex $chains $hop_chain 3]] + [llength $order]}] flops, written to $::env(ECO_CHAINS_OUT)"

# Join the supplies
global_connect
foreach inst $new_cells {
  foreach pin {VDD VSS} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "[plain_name [$inst getName]]/$pin is not connected"
    }
  }
}

# Check the new cells and the touched nets: every input pin driven, every output loaded
set floating 0
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      puts "Unconnected: [plain_name [$inst getName]]/[[$iterm getMTerm] getName]"
      incr floating
      continue
    }
    if {[$iterm isOutputSignal] && ![loaded $net]} {
      puts "Output without a load: [plain_name [$inst getName]]/[[$iterm getMTerm] getName]"
      incr floating
    }
  }
}
lassign $layout - before_nets
set touched [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $before_nets $name]} {
    dict set touched $name {new net}
    continue
  }
  set before [dict get $before_nets $name]
  set after [net_pins $net]
  if {$before eq $after} continue
  set gained [llength [lmap pin $after {expr {$pin in $before ? [continue] : 1}}]]
  set lost [llength [lmap pin $before {expr {$pin in $after ? [continue] : 1}}]]
  dict set touched $name [list "pins gained $gained, lost $lost"]
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set drivers [llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? 1 : [continue]}}]]
  incr drivers [llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? 1 : [continue]}}]]
  if {$drivers != 1 || ![loaded $net]} {
    puts "Net $name has $drivers drivers and [expr {[loaded $net] ? "loads" : "no load"}]"
    incr floating
  }
}
if {$floating} {
  error "$floating pins or nets of the patch are left floating"
}
puts "Nets whose connections changed: [dict size $touched]"

# List the routed nets to take up again: every net whose pins changed
set file [open $reports/eco_logic_nets.txt w]
puts $file "# Nets whose connections the logic ECO changed, with the reasons, written by eco/scripts/eco_logic.tcl"
dict for {name reasons} $touched {
  if {[$block findNet $name] eq "NULL"} continue
  puts $file "$name\t[join $reasons {, }]"
}
close $file

# Report the patch
set file [open $reports/eco_patch.txt w]
puts $file "# Logic ECO of [file tail $::env(ECO_START_DB)] from [file tail $::env(ECO_PATCH_JSON)], written by eco/scripts/eco_logic.tcl"
puts $file "\n## Cells added: [llength $new_cells]"
dict for {master count} [lsort -stride 2 $added_masters] {
  puts $file [format "  %-24s %4d" $master $count]
}
puts $file "  (cell, master, place in um, orientation, the nearest start cell that it meets)"
foreach inst $new_cells {
  set here [center [$inst getBBox]]
  set beside -
  set nearest inf
  foreach other [neighbours $inst] {
    if {[string match *BTerm* $other] || [lsearch -exact $::new_names [$other getName]] >= 0} continue
    set reach [distance $here [center [$other getBBox]]]
    if {$reach < $nearest} {
      set nearest $reach
      set beside [format "%s %.1f um" [plain_name [$other getName]] [expr {$reach / double($dbu)}]]
    }
  }
  puts $file [format "  %-36s %-24s %s %-3s %s" [plain_name [$inst getName]] [[$inst getMaster] getName] \
    [microns [$inst getLocation]] [$inst getOrient] $beside]
}
puts $file "\n## Cells removed: [llength $removed]"
dict for {master count} [lsort -stride 2 $removed_masters] {
  puts $file [format "  %-24s %4d" $master $count]
}
foreach cell $removed {
  lassign $cell name master location
  puts $file [format "  %-36s %-24s %s" [plain_name $name] $master [microns $location]]
}
puts $file "\n## Nets created: [dict size $::eco_nets]"
foreach name [dict keys $::eco_nets] {
  puts $file "  $name"
}
puts $file "\n## Nets removed with the dead cells: [llength $destroyed_nets]"
foreach name $destroyed_nets {
  puts $file "  [plain_name $name]"
}
puts $file "\n## Nets whose connections changed: [dict size $touched]"
dict for {name reasons} $touched {
  puts $file "  [plain_name $name]\t[join $reasons {, }]"
}
puts $file "\n## Clock leaf of each new flop (leaf net, its driver, pins on it now, distance to its nearest flop in um)"
dict for {name leaf} $clock_of {
  lassign $leaf net driver reach
  set pins [llength [[$block findNet $net] getITerms]]
  puts $file [format "  %-30s %-36s %-44s %3d %6.1f" [plain_name $name] [plain_name $net] [plain_name $driver] $pins \
    [expr {$reach / double($dbu)}]]
}
puts $file "\n## Scan enable net of each new flop"
dict for {name net} $enable_of {
  puts $file [format "  %-30s %s" [plain_name $name] $net]
}
puts $file "\n## Scan chain"
puts $file [format "  chain %d, hop %s -> %s, %.1f um through the new flops' middle, captures %.1f ps and %.1f ps after\
  their launches (placement estimate, fastest corner)" $hop_chain [plain_name $hop_from] [plain_name $hop_to] $detour \
  $late_in $late_out]
puts $file "  [plain_name $hop_from] -> [join [lmap flop $order {plain_name [$flop getName]}] { -> }] -> [plain_name $hop_to]"
close $file

write_db $build_dir/6_1_logic.odb
puts "Logic ECO: [llength $new_cells] cells added, [llength $removed] removed, [dict size $::eco_nets] nets created,\
  [dict size $touched] nets changed, in [expr {[clock seconds] - $started}] s"
