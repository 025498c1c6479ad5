# Hold fix by direct insertion

# Fix hold at every loaded corner in a few rounds of direct insertion. The resizer's own
# hold repair took over ten minutes without finishing one round on the 6,000 endpoints
# here, most of them scan paths between neighbouring flops on different branches of the
# tree. Each round gives the endpoints short of the margin the cells that cover their
# shortfall, where their setup slack at the slow corner allows twice the cells' delay,
# and then times the design again. Endpoints on one net share one chain, cut into the
# net ahead of them: an ACS output register feeds all four state-file pairs, and in
# trial area-v3 half of the short endpoints after the tree sat on such nets.
#
# The cells are the kit's hold buffers, which the platform's list of cells not to use
# leaves out with the other thin cells. HB4xp67 gives about 32 ps at the fast corner in
# 0.38 um of row, where three BUFx2 give 35 ps in 0.81 um, so a long shortfall takes one
# cell in place of a chain. Run release-1 had 2,895 of its 6,903 hold buffers in chains.
set ::hold_cells {
  BUFx2_ASAP7_75t_L   11
  HB2xp67_ASAP7_75t_L 18
  HB3xp67_ASAP7_75t_L 24
  HB4xp67_ASAP7_75t_L 31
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

# Scan inputs (SI) can take a margin of their own. Their data path is one wire, so the
# global routes predict their hold slack better than that of functional paths: in run
# release-1, 99% of the scan inputs near the margin lost at most 3.9 ps from the global
# routes to sign-off's extraction, and 90% of the functional endpoints at most 5.7 ps.
proc fix_hold {margin {scan_margin ""}} {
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
    dict lappend groups [[$iterm getNet] getName] [list $iterm $shortfall [get_property [get_pins $pin] slack_max]]
  }
  set chains {}
  dict for {net members} $groups {
    set needs [lsort -real [lmap member $members {lindex $member 1}]]
    set room [tcl::mathfunc::min {*}[lmap member $members {lindex $member 2}]]
    foreach shortfall [list [lindex $needs end] [lindex $needs 0]] {
      set cells [hold_cells_for $shortfall]
      set delay 0
      foreach cell $cells {
        incr delay [dict get $::hold_cells $cell]
      }
      if {$room >= 2 * $delay} {
        lappend chains [list [lmap member $members {lindex $member 0}] $cells]
        break
      }
    }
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
