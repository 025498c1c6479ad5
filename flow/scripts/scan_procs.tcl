# rdo_ranker scan chain helpers

# Trace a clock net back to its input port through clock gates, buffers and inverters
proc clock_port {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Find the one flop that a synchronizer stage feeds, through buffers and inverters only
proc next_stage {flop} {
  set pending [list [[$flop findITerm QN] getNet]]
  set stages {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      error "[$flop getName] does not feed a flop alone"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend stages [$inst getName]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        error "[$flop getName] feeds [$inst getName] ($master)"
      }
    }
  }
  set stages [lsort -unique $stages]
  if {[llength $stages] != 1} {
    error "[$flop getName] feeds [llength $stages] flops: $stages"
  }
  return [lindex $stages 0]
}

# Return the center of a box
proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order a chain's units in an even number of bands that alternate in x, so that the
# chain starts and ends on the west side, where the scan pins are. The band height
# sqrt(3 area / flops) balances the run along a band against the steps across it.
# Each unit is {x y flops ...}; the flops come back in chain order, or with flatten 0
# the units themselves.
proc serpentine {units {flatten 1}} {
  set count 0
  set xs {}
  set ys {}
  foreach unit $units {
    incr count [llength [lindex $unit 2]]
    lappend xs [lindex $unit 0]
    lappend ys [lindex $unit 1]
  }
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set band_height [expr {sqrt(3.0 * $width * $height / $count)}]
  set bands [expr {max(2, 2 * round($height / $band_height / 2.0))}]
  set bands [expr {min($bands, 2 * (([llength $units] + 1) / 2))}]

  set units [lsort -integer -index 1 $units]
  set band_size [expr {double([llength $units]) / $bands}]
  set order {}
  for {set band 0} {$band < $bands} {incr band} {
    set first [expr {int(round($band * $band_size))}]
    set last [expr {int(round(($band + 1) * $band_size)) - 1}]
    set row [lsort -integer -index 0 [lrange $units $first $last]]
    if {$band % 2} {
      set row [lreverse $row]
    }
    foreach unit $row {
      if {$flatten} {
        lappend order {*}[lindex $unit 2]
      } else {
        lappend order $unit
      }
    }
  }
  return $order
}
