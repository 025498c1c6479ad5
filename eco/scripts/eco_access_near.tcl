# Kept wires near the ECO's cells that the router cannot keep

# The access rule of release 2.0's ECO routing (flow/scripts/eco_access.tcl) over the
# cells that one stage of this ECO added or resized, as trial eco-n1 ran it: the wires
# come off the nets that come closer than the spacing to the via at the preferred access
# point of such a cell's pin, and off the nets with a wire end or via on a pin's M2 shape
# in a grid cell without the pin's access point, within seven grid cells (a worker's box)
# of such a cell. On release-4's ECO database it freed 578 nets in place of 5,169, and the
# ECO routed clean in one attempt. A stop on a pin farther away is left to the next attempt.
source $::env(FLOW_DIR)/scripts/eco_access.tcl

# Signal nets with a kept wire end or via on a standard cell pin's M2 shape, in one of the
# given grid cells, where that cell holds none of the pin's access points
proc stranded_nets_near {near} {
  lassign [gcell_grid] origin_x step_x origin_y step_y
  set block [ord::get_db_block]
  set found [dict create]
  set ::access_pins_checked 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set points [wire_points $wire]

    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] isBlock]} continue
      set location [[$iterm getInst] getLocation]
      set access {}
      foreach point [$iterm getPrefAccessPoints] {
        lassign [$point getPoint] ax ay
        foreach gx [grid_cells [expr {$ax + [lindex $location 0]}] $origin_x $step_x] {
          foreach gy [grid_cells [expr {$ay + [lindex $location 1]}] $origin_y $step_y] {
            dict set access "$gx $gy" 1
          }
        }
      }
      incr ::access_pins_checked
      set stranded {}
      foreach {pin_layer pin_rect} [pin_shapes $iterm] {
        if {$pin_layer ne "M2"} continue
        lassign $pin_rect px0 py0 px1 py1
        foreach {layer x y} $points {
          if {$layer ne $pin_layer || $x < $px0 || $x > $px1 || $y < $py0 || $y > $py1} continue
          foreach gx [grid_cells $x $origin_x $step_x] {
            foreach gy [grid_cells $y $origin_y $step_y] {
              if {![dict exists $near "$gx $gy"]} continue
              if {![dict exists $access "$gx $gy"]} {
                lappend stranded "$layer ($x $y) in cell ($gx $gy)"
              }
            }
          }
        }
      }
      if {![llength $stranded]} continue
      dict set found [$net getName] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]:\
        [lindex $stranded 0], access in cells [dict keys $access]"
      break
    }
  }
  return $found
}

# Take the wires off the nets found, but for clock nets, which keep theirs since they set
# the arrivals that the ECO timed. Return the names of the nets freed.
proc free_found_wires {found label} {
  set block [ord::get_db_block]
  set freed {}
  set clock_nets 0
  dict for {name where} $found {
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK"} {
      puts "Clock net kept: $name at $where"
      incr clock_nets
      continue
    }
    puts "$label: $name at $where"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend freed $name
  }
  return [list $freed $clock_nets]
}

# Cells that a stage of the ECO marked as its own
proc eco_cells {mark} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set property [odb::dbStringProperty_find $inst eco_change]
    if {$property ne "NULL" && [$property getValue] eq $mark} {
      lappend cells $inst
    }
  }
  return $cells
}

# The grid cells within a reach, in grid cells, of the given cells
proc cells_near {insts reach} {
  lassign [gcell_grid] origin_x step_x origin_y step_y
  set near [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    set gx0 [expr {max(0, ([$box xMin] - $origin_x) / $step_x - $reach)}]
    set gx1 [expr {([$box xMax] - $origin_x) / $step_x + $reach}]
    set gy0 [expr {max(0, ([$box yMin] - $origin_y) / $step_y - $reach)}]
    set gy1 [expr {([$box yMax] - $origin_y) / $step_y + $reach}]
    for {set gx $gx0} {$gx <= $gx1} {incr gx} {
      for {set gy $gy0} {$gy <= $gy1} {incr gy} {
        dict set near "$gx $gy" 1
      }
    }
  }
  return $near
}

# The default via whose bottom layer is the given one
proc access_via {layer} {
  foreach via [[ord::get_db_tech] getVias] {
    if {[[$via getBottomLayer] getName] eq $layer && [$via isDefault]} {
      return $via
    }
  }
  error "no default via up from $layer"
}

# Signal nets whose kept wires come closer than the layer's minimum spacing, on any layer
# of the via, to the via that the router puts on the preferred access point of a pin of
# the given cells. Each net comes with the first pin it blocks.
proc blocking_nets {insts} {
  lassign [gcell_grid] origin_x step_x origin_y step_y
  set block [ord::get_db_block]

  # Note each access via's shapes grown by the spacing, by layer and grid cell
  set keepout [dict create]
  set points 0
  foreach inst $insts {
    set location [$inst getLocation]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach point [$iterm getPrefAccessPoints] {
        lassign [$point getPoint] ax ay
        set ax [expr {$ax + [lindex $location 0]}]
        set ay [expr {$ay + [lindex $location 1]}]
        incr points
        foreach box [[access_via [[$point getLayer] getName]] getBoxes] {
          set layer [$box getTechLayer]
          set grow [expr {[$layer getSpacing] - 1}]
          set rect [list [expr {$ax + [$box xMin] - $grow}] [expr {$ay + [$box yMin] - $grow}] \
            [expr {$ax + [$box xMax] + $grow}] [expr {$ay + [$box yMax] + $grow}]]
          lassign $rect x0 y0 x1 y1
          for {set gx [expr {($x0 - $origin_x) / $step_x}]} {$gx <= ($x1 - $origin_x) / $step_x} {incr gx} {
            for {set gy [expr {($y0 - $origin_y) / $step_y}]} {$gy <= ($y1 - $origin_y) / $step_y} {incr gy} {
              dict lappend keepout "[$layer getName] $gx $gy" \
                [list {*}$rect [$net getName] "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
          }
        }
      }
    }
  }

  # Test every kept wire's segments and via layers against them
  set found [dict create]
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set name [$net getName]
    set rects {}
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set point [$path_shape cget -point]
          foreach box [[$shape getTechVia] getBoxes] {
            lappend rects [[$box getTechLayer] getName] [expr {[$point getX] + [$box xMin]}] \
              [expr {[$point getY] + [$box yMin]}] [expr {[$point getX] + [$box xMax]}] \
              [expr {[$point getY] + [$box yMax]}]
          }
        } else {
          lappend rects [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      }
    }
    foreach {layer x0 y0 x1 y1} $rects {
      set hit ""
      for {set gx [expr {($x0 - $origin_x) / $step_x}]} {$gx <= ($x1 - $origin_x) / $step_x && $hit eq ""} {incr gx} {
        for {set gy [expr {($y0 - $origin_y) / $step_y}]} {$gy <= ($y1 - $origin_y) / $step_y && $hit eq ""} {incr gy} {
          if {![dict exists $keepout "$layer $gx $gy"]} continue
          foreach keep [dict get $keepout "$layer $gx $gy"] {
            lassign $keep kx0 ky0 kx1 ky1 owner pin
            if {$owner ne $name && $x0 <= $kx1 && $x1 >= $kx0 && $y0 <= $ky1 && $y1 >= $ky0} {
              set hit "$pin: $layer ($x0 $y0) ($x1 $y1)"
              break
            }
          }
        }
      }
      if {$hit ne ""} {
        dict set found $name $hit
        break
      }
    }
  }
  puts "Access points of the ECO's cells: $points on [llength $insts] cells"
  return $found
}

# Take the wires off the nets that block an access point of the ECO's cells, and the nets
# stranded on a pin within a worker's box of those cells. Return the nets freed, each with
# the reason.
proc free_wires_near_eco {mark} {
  set insts [eco_cells $mark]
  set blocking [blocking_nets $insts]
  lassign [free_found_wires $blocking "Blocking wire"] blocking_freed blocking_clock
  set stranded [stranded_nets_near [cells_near $insts 7]]
  lassign [free_found_wires $stranded "Stranded wire"] stranded_freed stranded_clock
  puts "Kept wires taken off [llength $blocking_freed] nets that block an access point of the ECO's\
    [llength $insts] cells ($blocking_clock clock nets keep theirs) and [llength $stranded_freed]\
    nets stranded on a pin near them ($stranded_clock clock nets keep theirs)"
  set freed [dict create]
  foreach name $blocking_freed {
    dict set freed $name {"blocks an ECO cell's access point"}
  }
  foreach name $stranded_freed {
    dict set freed $name {"access rule near the ECO's cells"}
  }
  return $freed
}
