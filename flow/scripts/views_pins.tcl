# rdo_ranker pin list

set views_dir $::env(VIEWS_DIR)
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Name the six edges of the L, clockwise from the south-west corner. Each entry holds
# the edge's fixed coordinate and the sign of its walking direction along the other.
set die [$block getDieArea]
set side_x [$die xMax]
set side_y [$die yMax]
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  if {[$point getX] > 0 && [$point getX] < $side_x && [$point getY] > 0 && [$point getY] < $side_y} {
    set notch_x [$point getX]
    set notch_y [$point getY]
  }
}
if {![info exists notch_x]} {
  error "the die outline has no notch"
}
set edges [list \
  west        x 0        1  0 $side_y \
  north       y $side_y  1  0 $notch_x \
  notch_west  x $notch_x -1 $notch_y $side_y \
  notch_south y $notch_y 1  $notch_x $side_x \
  east        x $side_x  -1 0 $notch_y \
  south       y 0        -1 0 $side_x]

# Find the edge that each signal pin touches
set rows [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    error "[$bterm getName] has [llength $bpins] pins, not one pin of one shape"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set found ""
  foreach {edge axis fixed sign low high} $edges {
    if {$axis eq "x"} {
      set touches [expr {[$box xMin] <= $fixed && [$box xMax] >= $fixed}]
      set along $center_y
    } else {
      set touches [expr {[$box yMin] <= $fixed && [$box yMax] >= $fixed}]
      set along $center_x
    }
    if {$touches && $along >= $low && $along <= $high} {
      set found $edge
      dict lappend rows $edge [list [expr {$sign * $along}] [$bterm getName] \
        [[$box getTechLayer] getName] $center_x $center_y]
      break
    }
  }
  if {$found eq ""} {
    error "[$bterm getName] lies on no edge of the die"
  }
}

# Write the signal pins edge by edge in walking order, then the supply straps
set pin_file $views_dir/rdo_ranker_pins.txt
set handle [open $pin_file w]
puts $handle "# rdo_ranker pins, written by flow/scripts/views_pins.tcl from [file tail $::env(VIEWS_DB)]"
puts $handle "# Edges run clockwise from the south-west corner, and pins in walking order along each."
puts $handle "# Positions are the centres of the pin shapes in um. Supply straps are reached from over the block."
puts $handle [format "# %-12s %5s  %-16s %-5s %10s %10s" edge order pin layer x y]
set count 0
foreach {edge axis fixed sign low high} $edges {
  if {![dict exists $rows $edge]} continue
  set order 0
  foreach row [lsort -integer -index 0 [dict get $rows $edge]] {
    lassign $row key name layer x y
    puts $handle [format "  %-12s %5d  %-16s %-5s %10.3f %10.3f" $edge [incr order] $name $layer \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr count
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  set straps {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [[$box getTechLayer] getName]]
    }
  }
  set order 0
  foreach strap [lsort -integer -index 0 [lsort -integer -index 1 $straps]] {
    lassign $strap x y layer
    puts $handle [format "  %-12s %5d  %-16s %-5s %10.3f %10.3f" over [incr order] [$bterm getName] $layer \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  incr count
}
close $handle
puts "Wrote $pin_file: $count ports"
