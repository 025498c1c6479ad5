# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]

# Group contents in row order, each tie cell amid its loads
set spare_roles {
  flop_0 SDFHx1  nand2_0 NAND2x1  nand2_1 NAND2x1  and2 AND2x2  tielo TIELOx1  inv_0 INVx1
  inv_1 INVx1  xor2 XOR2x1  flop_1 SDFHx1  buf_0 BUFx2  buf_1 BUFx2  nor2_0 NOR2x1
  nor2_1 NOR2x1  tiehi TIEHIx1  ao22 AO22x1  ao21 AO21x1  or2 OR2x2
}

# Tie each input to the level at which the gate leaks least at SS in the kit's Liberty, so
# that every output rests at a known level. The high net takes 15 loads and the low one
# 12, under the flow's fanout limit of 24.
set spare_ties {
  nand2_0 {A 0 B 0}  nand2_1 {A 0 B 0}  and2 {A 0 B 0}  inv_0 {A 0}  inv_1 {A 0}  xor2 {A 0 B 0}
  buf_0 {A 1}  buf_1 {A 1}  nor2_0 {A 1 B 1}  nor2_1 {A 1 B 1}  or2 {A 1 B 1}
  ao22 {A1 1 A2 1 B1 1 B2 1}  ao21 {A1 1 A2 1 B 1}  flop_0 {D 0}  flop_1 {D 0}
}

# Grid pitches in um, and how far a group may stand from its node
set spare_pitch 30.0
set spare_dense_pitch 15.0
set spare_reach 7.5

# Keep-outs in um: the strip in front of each SRAM pin edge, and the gap between two
# SRAMs whose edges face each other closer than this
set pin_edge_strip 10.0
set macro_channel 40.0

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Find the registers that control fixes land on. The input unit's 128-bit data
# registers and their index fields stay on the regular grid.
proc register_base {name} {
  regsub {\\?\[\d+\\?\]$} [string map {\\ {}} $name] {} base
  return $base
}

set unit_registers {u_regs {} u_control {} u_input {}}
set input_widths [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set unit [lindex [split [$inst getName] .] 0]
  if {![dict exists $unit_registers $unit]} continue
  dict lappend unit_registers $unit $inst
  if {$unit eq "u_input"} {
    dict incr input_widths [register_base [$inst getName]]
  }
}
set input_framing {}
set input_data {}
foreach inst [dict get $unit_registers u_input] {
  set base [register_base [$inst getName]]
  if {[dict get $input_widths $base] >= 128 || [string match *_index $base]} {
    lappend input_data $base
  } else {
    lappend input_framing $inst
  }
}
dict set unit_registers u_input $input_framing
puts "Spare dense areas: [llength [dict get $unit_registers u_regs]] registers of u_regs,\
  [llength [dict get $unit_registers u_control]] of u_control, [llength $input_framing] framing registers\
  of u_input (data registers left to the regular grid: [lsort -unique $input_data])"

# Collect the keep-outs: lane regions, placement blockages, the gaps between facing
# SRAMs and the strips in front of their pin edges
set keep_outs {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set region_keep_outs $keep_outs
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set pin_low inf
  set pin_high -inf
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    set pin_box [$iterm getBBox]
    set pin_low [expr {min($pin_low, [$pin_box xMin])}]
    set pin_high [expr {max($pin_high, [$pin_box xMax])}]
  }
  set strip [dbu $pin_edge_strip]
  if {$pin_high <= [$box xMin] + [dbu 1.0]} {
    lappend keep_outs [list [expr {[$box xMin] - $strip}] [$box yMin] [$box xMin] [$box yMax]]
  } elseif {$pin_low >= [$box xMax] - [dbu 1.0]} {
    lappend keep_outs [list [$box xMax] [$box yMin] [expr {[$box xMax] + $strip}] [$box yMax]]
  } else {
    error "the pins of macro [$inst getName] do not lie on its west or east edge"
  }
  lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach first $macros {
  foreach second $macros {
    lassign $first x0 y0 x1 y1
    lassign $second u0 v0 u1 v1
    if {$x1 < $u0 && $u0 - $x1 < [dbu $macro_channel] && $y0 < $v1 && $v0 < $y1} {
      lappend keep_outs [list $x1 [expr {max($y0, $v0)}] $u0 [expr {min($y1, $v1)}]]
    }
  }
}

# Index the rows and the fixed cells (taps and end caps) by row
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows]]
set row_height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set fixed [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
  set box [$inst getBBox]
  dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
}

set group_width 0
foreach {role cell} $spare_roles {
  incr group_width [[$db findMaster ${cell}_ASAP7_75t_L] getWidth]
}

# Free spans of one row, less fixed cells, keep-outs and the groups placed so far. Each
# span keeps the origin of its row segment, whose sites it must align to.
proc free_spans {y} {
  set spans {}
  foreach segment [dict get $::rows $y] {
    lassign $segment x0 x1
    lappend spans [list $x0 $x1 $x0]
  }
  set cuts {}
  if {[dict exists $::fixed $y]} {
    set cuts [dict get $::fixed $y]
  }
  foreach box [concat $::keep_outs $::group_boxes] {
    lassign $box x0 y0 x1 y1
    if {$y0 < $y + $::row_height && $y < $y1} {
      lappend cuts [list $x0 $x1]
    }
  }
  foreach cut $cuts {
    lassign $cut c0 c1
    set kept {}
    foreach span $spans {
      lassign $span s0 s1 origin
      if {$c1 <= $s0 || $s1 <= $c0} {
        lappend kept $span
        continue
      }
      if {$s0 < $c0} {
        lappend kept [list $s0 $c0 $origin]
      }
      if {$c1 < $s1} {
        lappend kept [list $c1 $s1 $origin]
      }
    }
    set spans $kept
  }
  return $spans
}

# Find the legal place nearest a point whose group centre lies within reach of it
proc group_place {x y {reach_um ""}} {
  set reach [dbu [expr {$reach_um eq "" ? $::spare_reach : $reach_um}]]
  set half [expr {$::group_width / 2}]
  set best {}
  set best_distance [expr {$reach + 1}]
  foreach row_y $::row_ys {
    set dy [expr {abs($row_y + $::row_height / 2 - $y)}]
    if {$dy >= $best_distance} continue
    foreach span [free_spans $row_y] {
      lassign $span s0 s1 origin
      set low [expr {$origin + (($s0 - $origin + $::site_width - 1) / $::site_width) * $::site_width}]
      set high [expr {$origin + (($s1 - $::group_width - $origin) / $::site_width) * $::site_width}]
      if {$high < $low} continue
      set left [expr {$x - $half}]
      set left [expr {$origin + round(double($left - $origin) / $::site_width) * $::site_width}]
      set left [expr {min(max($left, $low), $high)}]
      set distance [expr {abs($left + $half - $x) + $dy}]
      if {$distance < $best_distance} {
        set best [list $left $row_y]
        set best_distance $distance
      }
    }
  }
  return $best
}

# Lay the nodes: the regular pitch over the whole core, and the dense pitch, on the same
# lattice, wherever a node's square of one dense pitch holds a register of the dense
# areas, so that every such register has a node within the dense pitch. The lattice
# runs on past its origin to the core's edges.
set core [$block getCoreArea]
set origin_x [expr {[um [$core xMin]] + $spare_pitch / 2.0}]
set origin_y [expr {[um [$core yMin]] + $spare_pitch / 2.0}]
set step [expr {int(round($spare_pitch / $spare_dense_pitch + 1e-6))}]
set first_i [expr {-int(floor(($origin_x - [um [$core xMin]]) / $spare_dense_pitch + 1e-6))}]
set first_j [expr {-int(floor(($origin_y - [um [$core yMin]]) / $spare_dense_pitch + 1e-6))}]
set dense_nodes [dict create]
set dense_members [dict create]
foreach unit {u_regs u_control u_input} {
  if {![llength [dict get $unit_registers $unit]]} {
    error "no registers found for the spare area of $unit"
  }
  foreach inst [dict get $unit_registers $unit] {
    set box [$inst getBBox]
    set i [expr {int(round((([um [$box xMin]] + [um [$box xMax]]) / 2.0 - $origin_x) / $spare_dense_pitch + 1e-6))}]
    set j [expr {int(round((([um [$box yMin]] + [um [$box yMax]]) / 2.0 - $origin_y) / $spare_dense_pitch + 1e-6))}]
    if {![dict exists $dense_nodes [list $i $j]]} {
      dict set dense_nodes [list $i $j] $unit
    }
    dict lappend dense_members [list $i $j] [list [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set nodes {}
for {set j $first_j} {$origin_y + $j * $spare_dense_pitch <= [um [$core yMax]]} {incr j} {
  for {set i $first_i} {$origin_x + $i * $spare_dense_pitch <= [um [$core xMax]]} {incr i} {
    set x [expr {$origin_x + $i * $spare_dense_pitch}]
    set y [expr {$origin_y + $j * $spare_dense_pitch}]
    if {[dict exists $dense_nodes [list $i $j]]} {
      lappend nodes [list $i $j $x $y dense [dict get $dense_nodes [list $i $j]]]
    } elseif {$i % $step == 0 && $j % $step == 0} {
      lappend nodes [list $i $j $x $y regular ""]
    }
  }
}

# Place each group at its node, or leave the node out when no legal place lies within
# reach (inside an SRAM, a lane region or the notch). A dense node without a place
# takes its group at the legal place nearest the centre of its registers, within one
# dense pitch and outside the lane regions only, because the placer can put a control
# register in the channel between two SRAMs, where the keep-outs leave no room.
set group_boxes {}
set groups {}
set skipped {}
set moved_dense {}
foreach node $nodes {
  lassign $node i j x y class area
  set place [group_place [dbu $x] [dbu $y]]
  if {![llength $place] && $class eq "dense"} {
    set members [dict get $dense_members [list $i $j]]
    set centre_x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / [llength $members]}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    set macro_keep_outs $keep_outs
    set keep_outs $region_keep_outs
    set place [group_place $centre_x $centre_y $spare_dense_pitch]
    set keep_outs $macro_keep_outs
    if {[llength $place]} {
      lappend moved_dense "([format %.2f $x], [format %.2f $y])"
    }
  }
  if {![llength $place]} {
    lappend skipped "([format %.2f $x], [format %.2f $y])"
    continue
  }
  lassign $place left row_y
  lappend group_boxes [list $left $row_y [expr {$left + $group_width}] [expr {$row_y + $row_height}]]
  lappend groups [list {*}$node $left $row_y]
}
puts "Spare nodes left out, no legal place within $spare_reach um: [llength $skipped] [join $skipped]"
puts "Dense spare nodes placed at their registers: [llength $moved_dense] [join $moved_dense]"

# Make each group's cells and tie nets, fixed where they stand
set clock_core [[$block findBTerm clk_core] getNet]
set clock_reg [[$block findBTerm clk_reg] getNet]
set scan_enable [$block findNet scan_en]
if {$clock_core eq "NULL" || $clock_reg eq "NULL" || $scan_enable eq "NULL"} {
  error "clk_core, clk_reg or scan_en has no net"
}

# Connect the supplies here, since global_connect skips a dont_touch cell (ODB-0383)
set supply_power [$block findNet VDD]
set supply_ground [$block findNet VSS]
if {$supply_power eq "NULL" || $supply_ground eq "NULL"} {
  error "no VDD or VSS net"
}

set cell_count 0
set cell_area 0.0
set report_lines {}
set number 0
foreach group $groups {
  lassign $group i j x y class area left row_y
  set orientation ""
  foreach segment [dict get $rows $row_y] {
    if {[lindex $segment 0] <= $left && $left < [lindex $segment 1]} {
      set orientation [lindex $segment 2]
    }
  }
  set ties [dict create]
  foreach level {1 0} {
    dict set ties $level [odb::dbNet_create $block "spare_${number}_tie_[expr {$level ? "high" : "low"}]"]
  }

  set cursor $left
  set clocks {}
  foreach {role cell} $spare_roles {
    set master [$db findMaster ${cell}_ASAP7_75t_L]
    set inst [odb::dbInst_create $block $master "spare_${number}_${role}"]
    $inst setOrient $orientation
    $inst setLocation $cursor $row_y
    $inst setPlacementStatus FIRM
    incr cursor [$master getWidth]
    incr cell_count
    foreach iterm [$inst getITerms] {
      switch [$iterm getSigType] {
        POWER { $iterm connect $supply_power }
        GROUND { $iterm connect $supply_ground }
      }
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]

    switch $role {
      tiehi { [$inst findITerm H] connect [dict get $ties 1] }
      tielo { [$inst findITerm L] connect [dict get $ties 0] }
    }
    if {[dict exists $spare_ties $role]} {
      dict for {pin level} [dict get $spare_ties $role] {
        [$inst findITerm $pin] connect [dict get $ties $level]
      }
    }

    # Hang the flops on the tree and the scan enable. The tree builder stops on a
    # dont_touch flop, so only gates and ties are. SI stays open until the chains are
    # stitched in the next stage: on the dont_touch tie net the stitcher could not take
    # it off again (ODB-0372).
    if {[string match flop_* $role]} {
      set clock $clock_core
      if {$area eq "u_regs" && $role eq "flop_1"} {
        set clock $clock_reg
      }
      [$inst findITerm CLK] connect $clock
      [$inst findITerm SE] connect $scan_enable
      lappend clocks [$clock getName]
    } else {
      $inst setDoNotTouch 1
    }
  }
  dict for {level net} $ties {
    $net setDoNotTouch 1
  }
  set line [format "%3d  (%2d, %2d)  (%7.2f, %7.2f)  (%7.2f, %7.2f)  %-8s %-10s %s" $number $i $j $x $y \
    [um $left] [um $row_y] $class [expr {$area eq "" ? "-" : $area}] [join $clocks " "]]
  puts "Spare group $line"
  lappend report_lines $line
  incr number
}

puts [format "Spare cells: %d groups, %d cells, %.1f um2" $number $cell_count $cell_area]
file mkdir $build_dir/reports
set report [open $build_dir/reports/spares.txt w]
puts $report "# Spare groups, written by flow/scripts/spares.tcl"
puts $report [format "# %d groups, %d cells, %.1f um2; dense pitch %.1f um, regular %.1f um, reach %.1f um" \
  $number $cell_count $cell_area $spare_dense_pitch $spare_pitch $spare_reach]
puts $report "# group  node (i, j)  node (um)  placed (um)  class  area  clocks of flop_0 flop_1"
foreach line $report_lines {
  puts $report $line
}
close $report
