# Kept wires that enter a pin away from its access point

# Take the wires off every net whose kept routing meets the M2 strap of one of its pins
# more than four tracks from the pin's preferred access point and only in global
# routing cells that hold none of its access points. The router's workers are whole
# cells of that grid, and this session's pin access can differ from the one that the
# wires were routed to. A worker that holds the wire's end on such a pin but none of its
# access points stops with DRT-1231, as the ECO's first routing attempt did at
# u_coef_a.head_data[98]/SE in runs eco-3 and release-1: its kept M2 wire met the pin's
# strap at its east end, two cells from the access point at its west end. Pins on M1
# alone are left out, since the router finds an access point wherever a wire meets them.
proc pin_shapes {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set width [$box getDX]
  set height [$box getDY]
  set orient [$inst getOrient]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set layer [$geometry getTechLayer]
      if {$layer eq "NULL"} continue
      lassign [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]] left bottom right top
      switch $orient {
        R0 { set rect [list [expr {$x0 + $left}] [expr {$y0 + $bottom}] [expr {$x0 + $right}] [expr {$y0 + $top}]] }
        MX { set rect [list [expr {$x0 + $left}] [expr {$y0 + $height - $top}] [expr {$x0 + $right}] [expr {$y0 + $height - $bottom}]] }
        MY { set rect [list [expr {$x0 + $width - $right}] [expr {$y0 + $bottom}] [expr {$x0 + $width - $left}] [expr {$y0 + $top}]] }
        R180 { set rect [list [expr {$x0 + $width - $right}] [expr {$y0 + $height - $top}] [expr {$x0 + $width - $left}] [expr {$y0 + $height - $bottom}]] }
        default { error "cell [$inst getName] has orientation $orient" }
      }
      lappend shapes [$layer getName] $rect
    }
  }
  return $shapes
}

proc free_stranded_wires {{reach 144}} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set step_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set step_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
  set origin_x [lindex $xs 0]
  set origin_y [lindex $ys 0]
  set freed 0
  set checked 0
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set clock_nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue

    # Collect the wire's rectangles on the pin layers
    set rects {}
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} continue
          set layers [list [[$via getBottomLayer] getName]]
        } else {
          set layers [list [[$shape getTechLayer] getName]]
        }
        foreach layer $layers {
          if {$layer eq "M2"} {
            lappend rects $layer [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
      }
    }
    if {![llength $rects]} continue

    # Find each pin that the wire meets only in cells without its preferred access point
    foreach iterm [$net getITerms] {
      set access {}
      set points {}
      set location [[$iterm getInst] getLocation]
      foreach point [$iterm getPrefAccessPoints] {
        lassign [$point getPoint] ax ay
        set ax [expr {$ax + [lindex $location 0]}]
        set ay [expr {$ay + [lindex $location 1]}]
        lappend points [list $ax $ay]
        lappend access [list [expr {($ax - $origin_x) / $step_x}] [expr {($ay - $origin_y) / $step_y}]]
      }
      if {![llength $access]} continue
      set contacts {}
      foreach {pin_layer pin_rect} [pin_shapes $iterm] {
        if {$pin_layer ne "M2"} continue
        lassign $pin_rect px0 py0 px1 py1
        foreach {layer rect} $rects {
          if {$layer ne $pin_layer} continue
          lassign $rect wx0 wy0 wx1 wy1
          set cx0 [expr {max($px0, $wx0)}]
          set cy0 [expr {max($py0, $wy0)}]
          set cx1 [expr {min($px1, $wx1)}]
          set cy1 [expr {min($py1, $wy1)}]
          if {$cx0 > $cx1 || $cy0 > $cy1} continue
          set near 0
          foreach point $points {
            lassign $point ax ay
            set distance [expr {max(0, $cx0 - $ax, $ax - $cx1) + max(0, $cy0 - $ay, $ay - $cy1)}]
            if {$distance <= $reach} {
              set near 1
            }
          }
          if {$near} continue
          for {set gx [expr {($cx0 - $origin_x) / $step_x}]} {$gx <= ($cx1 - $origin_x) / $step_x} {incr gx} {
            for {set gy [expr {($cy0 - $origin_y) / $step_y}]} {$gy <= ($cy1 - $origin_y) / $step_y} {incr gy} {
              lappend contacts [list $gx $gy]
            }
          }
        }
      }
      incr checked
      if {![llength $contacts]} continue
      set shared 0
      foreach contact $contacts {
        if {$contact in $access} {
          set shared 1
        }
      }
      if {$shared} continue
      set where "[$net getName] meets [[$iterm getInst] getName]/[[$iterm getMTerm] getName] in cells $contacts, access in $access"
      if {[$net getSigType] eq "CLOCK"} {
        puts "Clock net kept: $where"
        incr clock_nets
      } else {
        puts "Stranded wire: $where"
        odb::dbWire_destroy $wire
        incr freed
      }
      break
    }
  }
  puts "Kept wires taken off $freed nets that meet a pin away from its access point ($checked pins checked);\
    $clock_nets clock nets of that kind keep theirs, since their wires set the arrivals that the ECO timed"
}
