# Hold fix by direct insertion

# Fix hold at every loaded corner in a few rounds of direct insertion. The resizer's own
# hold repair took over ten minutes without finishing one round on the 6,000 endpoints
# here, most of them scan paths between neighbouring flops on different branches of the
# tree. Each round gives the endpoints short of the margin the cells that cover their
# shortfall, where their setup slack at the slow corner covers the cells' own delay
# there, and then times the design again. Endpoints on one net share one chain, cut into
# the net ahead of them: an ACS output register feeds all four state-file pairs, and in
# trial area-v3 half of the short endpoints after the tree sat on such nets.
#
# The cells are the kit's hold buffers, which the platform's list of cells not to use
# leaves out with the other thin cells. HB4xp67 gives about 32 ps at the fast corner in
# 0.38 um of row, where three BUFx2 give 35 ps in 0.81 um, so a long shortfall takes one
# cell in place of a chain. Run release-1 had 2,895 of its 6,903 hold buffers in chains.
# Each cell carries its delay at FF, which sizes the chain, and at SS, which it takes
# from the setup slack: the median of release 2.1's hold cells in place, 2.5 times the
# FF figure, which the earlier rule of twice the FF delay understated.
set ::hold_cells {
  BUFx2_ASAP7_75t_L   11
  HB2xp67_ASAP7_75t_L 18
  HB3xp67_ASAP7_75t_L 24
  HB4xp67_ASAP7_75t_L 31
}
set ::hold_cells_slow {
  BUFx2_ASAP7_75t_L   28
  HB2xp67_ASAP7_75t_L 44
  HB3xp67_ASAP7_75t_L 67
  HB4xp67_ASAP7_75t_L 82
}

# Cells for a shortfall in ps: HB4xp67 while more than it covers remains, then the
# smallest cell that covers the rest
proc hold_cells_for {shortfall} {
  set cells {}
  set longest [lindex $::hold_cells end]
  while {$shortfall > $longest} {
    lappend cells [lindex $::hold_cells end-1]
    set shortfall [expr {$shortfall - $longest}]
  }
  foreach {cell delay} $::hold_cells {
    if {$shortfall <= $delay} {
      lappend cells $cell
      break
    }
  }
  return $cells
}

# Delay of a list of cells at the fast corner in ps
proc hold_delay {cells} {
  set delay 0
  foreach cell $cells {
    incr delay [dict get $::hold_cells $cell]
  }
  return $delay
}

# Setup slack at SS in ps that a list of cells takes, with the 5% late derate, plus the
# setup slack that the stage keeps
proc hold_setup_cost {cells keep} {
  set delay 0
  foreach cell $cells {
    incr delay [dict get $::hold_cells_slow $cell]
  }
  return [expr {1.05 * $delay + $keep}]
}

# For one endpoint pin, the input pins up its short paths where cells can go: on each
# path short of the wanted slack, the pin nearest the endpoint whose setup slack at SS
# covers the cells for that path's shortfall. Returns pin names with the largest
# shortfall at each. The paths' pins are read before any slack, since a setup query
# invalidates the path list.
proc hold_points {endpoint wanted keep} {
  set paths {}
  foreach path [find_timing_paths -path_delay min -to [get_pins $endpoint] -group_path_count 50 \
      -endpoint_path_count 50 -unique_paths_to_endpoint -slack_max $wanted] {
    set loads {}
    foreach pin [lrange [[$path path] pins] 0 end-1] {
      if {[get_property $pin direction] ne "input"} continue
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} {
        lappend loads [get_full_name $pin]
      }
    }
    lappend paths [expr {$wanted - [get_property $path slack]}] $loads
  }
  set points [dict create]
  foreach {shortfall loads} $paths {
    set room [hold_setup_cost [hold_cells_for $shortfall] $keep]
    foreach name [lreverse $loads] {
      if {[get_property [get_pins $name] slack_max] >= $room} {
        if {![dict exists $points $name] || [dict get $points $name] < $shortfall} {
          dict set points $name $shortfall
        }
        break
      }
    }
  }
  return $points
}

# Scan inputs (SI) can take a margin of their own. Their data path is one wire, so the
# global routes predict their hold slack better than that of functional paths: in run
# release-1, 99% of the scan inputs near the margin lost at most 3.9 ps from the global
# routes to sign-off's extraction, and 90% of the functional endpoints at most 5.7 ps.
proc fix_hold {margin {scan_margin ""} {keep 0}} {
  if {$scan_margin eq ""} {
    set scan_margin $margin
  }

  # Collect the endpoints first, since a setup query invalidates the path list
  set shortfalls {}
  set scan 0
  set functional 0
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max [expr {max($margin, $scan_margin)}]] {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set wanted [expr {[string match */SI $pin] ? $scan_margin : $margin}]
    if {$slack < $wanted} {
      lappend shortfalls $pin [expr {$wanted - $slack}]
      if {[string match */SI $pin]} {
        incr scan
      } else {
        incr functional
      }
    }
  }
  puts "Hold fix: $scan scan inputs short of $scan_margin ps, $functional other endpoints short of $margin ps"

  # Group the short endpoints by net. A shared chain covers the largest shortfall where
  # every endpoint's setup slack allows it, and the smallest otherwise, which leaves the
  # rest to the next round.
  set groups [dict create]
  foreach {pin shortfall} $shortfalls {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    dict lappend groups [[$iterm getNet] getName] [list $iterm $shortfall [get_property [get_pins $pin] slack_max] $pin]
  }
  set chains {}
  set blocked {}
  dict for {net members} $groups {
    set needs [lsort -real [lmap member $members {lindex $member 1}]]
    set room [tcl::mathfunc::min {*}[lmap member $members {lindex $member 2}]]
    set placed 0
    foreach shortfall [list [lindex $needs end] [lindex $needs 0]] {
      set cells [hold_cells_for $shortfall]
      if {$room >= [hold_setup_cost $cells $keep]} {
        lappend chains [list [lmap member $members {lindex $member 0}] $cells]
        set placed 1
        break
      }
    }
    if {!$placed} {
      foreach member $members {
        lappend blocked [lindex $member 3] [lindex $member 1]
      }
    }
  }

  # An endpoint without the setup room takes its cells further up its short paths, each
  # on the input pin nearest the endpoint whose own setup slack covers them, so that the
  # long paths into the endpoint keep their time. Paths that meet at one pin share one
  # chain. At 1,081 ps the ranking unit's less_held registers had 31 to 38 ps of setup
  # and were 9 to 19 ps short of hold at FF on trial g30-0's global routes, through
  # three or four gates from each of the cost registers, which sit on an earlier branch
  # of the tree.
  set points [dict create]
  foreach {pin shortfall} $blocked {
    set wanted [expr {[string match */SI $pin] ? $scan_margin : $margin}]
    dict for {name need} [hold_points $pin $wanted $keep] {
      if {![dict exists $points $name] || [dict get $points $name] < $need} {
        dict set points $name $need
      }
    }
  }
  dict for {name need} $points {
    lappend chains [list [list [sta::sta_to_db_pin [get_pins $name]]] [hold_cells_for $need]]
  }
  if {[llength $blocked]} {
    puts "Hold fix: [expr {[llength $blocked] / 2}] endpoints without setup room, [dict size $points] pins up their short paths"
  }

  # Insert the cells in the database, amid their endpoints. The resizer's insert_buffer
  # crashed on these pins.
  set block [ord::get_db_block]
  set inserted 0
  set endpoints 0
  set first $::hold_buffers
  set by_cell [dict create]
  foreach chain $chains {
    lassign $chain iterms cells
    set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
    set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set regions [lsort -unique [lmap iterm $iterms {[$iterm getInst] getGroup}]]
    foreach cell $cells {
      set name hold_buffer_$::hold_buffers
      incr ::hold_buffers
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm A] connect [[lindex $iterms 0] getNet]
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm Y] connect $net
      $buffer setLocation {*}$location
      $buffer setPlacementStatus PLACED
      if {[llength $regions] == 1 && $regions ne "NULL"} {
        $regions addInst $buffer
      }
      dict incr by_cell $cell
      incr inserted
    }
    incr endpoints [llength $iterms]
  }
  puts "Hold fix: $inserted cells at $endpoints endpoints on [llength $chains] nets, numbered from $first ([join [lmap {cell count} $by_cell {format "%s %d" [regsub {_ASAP7_75t_L} $cell {}] $count}] {, }])"
}

# Number the cells on from those already in the design
set ::hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^hold_buffer_(\d+)$} [$inst getName] -> number]} {
    set ::hold_buffers [expr {max($::hold_buffers, $number + 1)}]
  }
}
