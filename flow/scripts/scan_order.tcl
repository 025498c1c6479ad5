# rdo_ranker scan chain order after the clock tree

# The chains are stitched again once the tree is built, so that consecutive flops share
# a leaf net wherever the chain balance allows, and the leaves follow one another with
# as few hops onto a later clock as the wire allows. A hop between flops of one leaf
# needs no hold buffer, while a hop between leaves can see their whole skew.
source $::env(FLOW_DIR)/scripts/scan_procs.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the chains of the first stitching
proc read_chains {path} {
  set chains {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> number port length]} {
      lappend chains [list $port {}]
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
      set chain [lindex $chains end]
      lset chains end 1 [concat [lindex $chain 1] [list $name]]
    }
  }
  close $file
  return $chains
}
set old_chains [read_chains $build_dir/reports/scan_chains.txt]
if {[llength $old_chains] != 17} {
  error "the first stitching lists [llength $old_chains] chains, not 17"
}

# Find the net that each chain starts from and the pin that each chain ends on
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "scan flop $name is not in the design"
  }
  return $inst
}
set heads {}
set tails {}
set domain [dict create]
foreach chain $old_chains {
  lassign $chain port flops
  lappend heads [[[find_inst [lindex $flops 0]] findITerm SI] getNet]
  set last_net [[[find_inst [lindex $flops end]] findITerm QN] getNet]
  set tail {}
  foreach iterm [$last_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isOutputSignal] && [string match BUF* [$master getName]]} {
      set out_net [[[$iterm getInst] findITerm Y] getNet]
      foreach bterm [$out_net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          set tail $iterm
        }
      }
    }
  }
  if {$tail eq ""} {
    error "the chain ending on [lindex $flops end] has no buffer to scan_out"
  }
  lappend tails $tail
  foreach name $flops {
    dict set domain $name $port
  }
}

# Pair each synchronizer's first stage with the stage it feeds
set next_of [dict create]
dict for {name port} $domain {
  if {![string match *sync*first_stage* $name]} continue
  dict set next_of $name [string map {\\ {}} [next_stage [find_inst $name]]]
}
set second_stages [dict values $next_of]

# Find the flops that the tree clocks later than their leaf, behind a clk_delay_* buffer
proc clocked_late {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    if {[string match clk_delay_* [$driver getName]]} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
set late_leaves [dict create]
set ::late [dict create]
dict for {name port} $domain {
  set net [[[find_inst $name] findITerm CLK] getNet]
  if {![dict exists $late_leaves [$net getName]]} {
    dict set late_leaves [$net getName] [clocked_late $net]
  }
  if {[dict get $late_leaves [$net getName]]} {
    dict set ::late $name 1
  }
}
puts "Scan flops behind clk_delay buffers: [dict size $::late]"

# Group the units, one flop or one synchronizer run each, by the leaf net of the tree
set groups [dict create]
dict for {name port} $domain {
  if {$name in $second_stages} continue
  set flops [list $name]
  if {[dict exists $next_of $name]} {
    lappend flops [dict get $next_of $name]
  }
  set inst [find_inst $name]
  set leaf [[[$inst findITerm CLK] getNet] getName]
  dict lappend groups [list $port $leaf] [list {*}[center [$inst getBBox]] $flops]
}

# Measure each scan flop's clock arrival on the new tree, the fastest of the loaded
# corners, from placement parasitics before the clock buffers are legalized. The clocks
# are ideal again afterwards, as the rest of the tree stage expects.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrival [dict create]
dict for {name port} $domain {
  dict set arrival $name [get_property [get_pins "[[find_inst $name] getName]/CLK"] arrival_min_rise]
}
unset_propagated_clock [all_clocks]

# Order each group's units from its west end by nearest neighbour, synchronizer runs
# first so that a group can be split between single flops
proc order_group {units} {
  set runs {}
  set singles {}
  foreach unit $units {
    if {[llength [lindex $unit 2]] > 1} {
      lappend runs $unit
    } else {
      lappend singles $unit
    }
  }
  set order $runs
  set pending [lsort -integer -index 0 $singles]
  if {[llength $pending]} {
    set here [lindex $pending 0]
    lappend order $here
    set pending [lrange $pending 1 end]
  }
  while {[llength $pending]} {
    set best 0
    set best_distance inf
    for {set index 0} {$index < [llength $pending]} {incr index} {
      set unit [lindex $pending $index]
      set distance [expr {abs([lindex $unit 0] - [lindex $here 0]) + abs([lindex $unit 1] - [lindex $here 1])}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set here [lindex $pending $best]
    lappend order $here
    set pending [lreplace $pending $best $best]
  }
  return $order
}

# Find the group nearest a point whose flop at one end is on an ordinary leaf (flag 7
# for its first flop, 8 for its last), or -1
proc nearest_ordinary {entries flag x y} {
  set nearest -1
  set best_distance inf
  set index 0
  foreach entry $entries {
    if {![lindex $entry $flag]} {
      set distance [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
      if {$distance < $best_distance} {
        set nearest $index
        set best_distance $distance
      }
    }
    incr index
  }
  return $nearest
}

# Order a chain's leaf groups by nearest neighbour, with each hop onto a later clock
# counted as wire. A hop from one leaf's flop to another's loses the capture leaf's
# arrival less the launch leaf's from its hold slack, and in trial area-v3b, whose chains
# ran through the groups in serpentine order, 601 of the 1,616 hops between leaves took
# 703 hold cells at a median skew of 3.7 ps, while no hop within a leaf took one. From
# the chain's first group in serpentine order, the next group is the one with the least
# 0.1 ps for each um from the last flop to its first flop, plus three times what its
# first flop's clock arrival exceeds the last flop's by, less 0.5 ps, where that is
# positive, plus 100 ps for each um past 40 um. On area-v3b's placement and tree, in
# the tree stage's log of trial area-v3g (the same order without the 40 um bound), this
# took the positive skew of the hops between leaves from 4,327 ps in serpentine order
# to 933 ps and the scan inputs short of hold on the global routes from 570 to 263;
# trial area-v3w, which ordered by the same cost within runs of five groups of the
# serpentine, left 3,533 ps and 499, since most of the skew lay between the runs. With
# the bound (trial area-v3r) 1,350 ps and 324 remained, and the global routes took
# 2,842 hold cells in place of area-v3b's 3,161.
set ::scan_wire_weight 0.1
set ::scan_skew_weight 3.0
set ::scan_skew_allowance 0.5
set ::scan_hop_reach 40.0
proc order_by_arrival {units} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pending {}
  set before 0.0
  set previous ""
  foreach unit $units {
    set flops [lindex $unit 2]
    set first [lindex $flops 0]
    set last [lindex $flops end]
    set entry [list {*}[center [[find_inst $first] getBBox]] {*}[center [[find_inst $last] getBBox]] \
      [dict get $::arrival $first] [dict get $::arrival $last] $flops \
      [dict exists $::late $first] [dict exists $::late $last]]
    if {$previous ne ""} {
      set before [expr {$before + max(0.0, [lindex $entry 4] - [lindex $previous 5])}]
    }
    set previous $entry
    lappend pending $entry
  }
  set ::serpentine_skew [expr {$::serpentine_skew + $before}]

  # Start and end each chain on a flop of an ordinary leaf. The chain ends are the
  # registers on the scan ports' paths, which sign-off holds within 5% of the period of
  # the mean clock arrival, and a flop behind a clk_delay_* buffer arrives up to three
  # buffers later (in release 3.0 step_product_n[5] of lane 0 drove scan_out[2] at
  # 49.6 ps from the mean, against 54.1 ps). The chain starts on the ordinary group
  # nearest the serpentine's first, and a chain that would end on a later clock ends on
  # the ordinary group nearest its last flop instead, so that neither end moves far.
  lassign [lindex $pending 0] x y
  set start [nearest_ordinary $pending 7 $x $y]
  if {$start < 0} {
    error "a chain has no flop of an ordinary leaf to start on"
  }
  set here [lindex $pending $start]
  set pending [lreplace $pending $start $start]
  set route [list $here]
  while {[llength $pending]} {
    lassign $here - - x y - launch
    set best 0
    set best_cost inf
    set index 0
    foreach entry $pending {
      lassign $entry x1 y1 - - capture
      set distance [expr {(abs($x1 - $x) + abs($y1 - $y)) / double($dbu)}]
      set cost [expr {$::scan_wire_weight * $distance \
        + $::scan_skew_weight * max(0.0, $capture - $launch + $::scan_skew_allowance) \
        + 100.0 * max(0.0, $distance - $::scan_hop_reach)}]
      if {$cost < $best_cost} {
        set best $index
        set best_cost $cost
      }
      incr index
    }
    set here [lindex $pending $best]
    set pending [lreplace $pending $best $best]
    lappend route $here
  }

  if {[lindex $route end 8]} {
    lassign [lindex $route end] - - x y
    set end [nearest_ordinary [lrange $route 1 end] 8 $x $y]
    if {$end < 0} {
      error "the chain ending on [lindex $route end 6 end] has no flop of an ordinary leaf to end on"
    }
    incr end
    set entry [lindex $route $end]
    set route [lreplace $route $end $end]
    lappend route $entry
  }
  return [concat {*}[lmap entry $route {lindex $entry 6}]]
}
set ::serpentine_skew 0.0

# Make one placement unit of each group at its centre
set group_units {clk_core {} clk_reg {}}
set leaf_count 0
dict for {key units} $groups {
  lassign $key port leaf
  set ordered [order_group $units]
  set xs {}
  set ys {}
  foreach unit $ordered {
    lappend xs [lindex $unit 0]
    lappend ys [lindex $unit 1]
  }
  set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
  set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
  dict lappend group_units $port [list $x $y $ordered]
  incr leaf_count
}
puts "Scan flops: [dict size $domain] on $leaf_count leaf nets"

# Cut the core groups into 16 chains of equal count from south to north. A group that
# would overfill a chain is split between two of its single flops.
set pending [lsort -integer -index 1 [dict get $group_units clk_core]]
set core_count 0
foreach group $pending {
  foreach unit [lindex $group 2] {
    incr core_count [llength [lindex $unit 2]]
  }
}
set chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  set target [expr {$core_count / 16 + ($chain < $core_count % 16)}]
  set members {}
  set filled 0
  while {$filled < $target} {
    if {![llength $pending]} {
      error "chain $chain cannot be filled to $target flops"
    }
    set group [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set size 0
    foreach unit [lindex $group 2] {
      incr size [llength [lindex $unit 2]]
    }
    if {$filled + $size > $target} {
      set taken {}
      set count 0
      foreach unit [lindex $group 2] {
        if {$filled + $count + [llength [lindex $unit 2]] > $target} break
        lappend taken $unit
        incr count [llength [lindex $unit 2]]
      }
      if {$filled + $count != $target} {
        error "chain $chain cannot be cut to $target flops"
      }
      set rest [lrange [lindex $group 2] [llength $taken] end]
      set pending [linsert $pending 0 [list [lindex $group 0] [lindex $group 1] $rest]]
      set group [list [lindex $group 0] [lindex $group 1] $taken]
      set size $count
    }
    lappend members [list [lindex $group 0] [lindex $group 1] [concat {*}[lmap unit [lindex $group 2] {lindex $unit 2}]]]
    incr filled $size
  }
  lappend chains [order_by_arrival [serpentine $members 0]]
}
set reg_members {}
foreach group [dict get $group_units clk_reg] {
  lappend reg_members [list [lindex $group 0] [lindex $group 1] [concat {*}[lmap unit [lindex $group 2] {lindex $unit 2}]]]
}
lappend chains [order_by_arrival [serpentine $reg_members 0]]

# Stitch each chain again from its head net through SI and QN to its scan_out buffer
foreach name [dict keys $domain] {
  [[find_inst $name] findITerm SI] disconnect
}

# A hop longer than 40 um takes a BUFx2 beside its launch flop, so that the flop's own
# net does not carry the hop's wire. In trial area-v3g, whose order had no bound on the
# hop, a hop of 68 um from u_ranking.select[5] into lane 0 took the setup slack of the
# ranking's compare paths (less_held) to +12.9 ps on the global routes, where trial
# area-v3b had over +24 ps, too little room for the hold cells that their 64 ps of
# clock skew needs, and five of them were left short of hold by up to 19.2 ps.
set hop_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set hop_buffers 0
proc hop_net {net launch capture} {
  if {$launch eq "NULL"} {
    return $net
  }
  lassign [center [$launch getBBox]] x0 y0
  lassign [center [$capture getBBox]] x1 y1
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {abs($x1 - $x0) + abs($y1 - $y0) <= $::scan_hop_reach * $dbu} {
    return $net
  }
  set block [ord::get_db_block]
  set name "scan_hop_buffer_[incr ::hop_buffers]"
  set buffer [odb::dbInst_create $block $::hop_buffer_master $name]
  set hop [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $hop
  $buffer setLocation $x0 $y0
  $buffer setPlacementStatus PLACED
  set group [$launch getGroup]
  if {$group ne "NULL"} {
    $group addInst $buffer
  }
  return $hop
}

set chain_file [open $build_dir/reports/scan_chains_cts.txt w]
puts $chain_file "# Scan chains in shift order after the clock tree, written by flow/scripts/scan_order.tcl"
set new_nets 0
set leaf_hops 0
set hops 0
set late_hops 0
set late_skew 0.0
for {set chain 0} {$chain < 17} {incr chain} {
  set flops [lindex $chains $chain]
  set port [dict get $domain [lindex $flops 0]]
  set source [lindex $heads $chain]
  set previous_leaf ""
  set previous_flop NULL
  foreach name $flops {
    set flop [find_inst $name]
    if {[dict get $domain $name] ne $port} {
      error "chain $chain would cross from $port into [dict get $domain $name] at $name"
    }
    [$flop findITerm SI] connect [hop_net $source $previous_flop $flop]
    set leaf [[$flop findITerm CLK] getNet]
    if {$previous_leaf ne ""} {
      incr hops
      if {$leaf eq $previous_leaf} {
        incr leaf_hops
      } else {
        set skew [expr {[dict get $arrival $name] - [dict get $arrival $previous_name]}]
        if {$skew > 0} {
          incr late_hops
          set late_skew [expr {$late_skew + $skew}]
        }
      }
    }
    set previous_leaf $leaf
    set previous_name $name
    set previous_flop $flop
    set source [[$flop findITerm QN] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_order_net_[incr new_nets]"]
      [$flop findITerm QN] connect $source
    }
  }
  set tail [lindex $tails $chain]
  $tail disconnect
  $tail connect [hop_net $source $previous_flop [$tail getInst]]
  puts $chain_file "chain $chain $port [llength $flops]"
  foreach name $flops {
    puts $chain_file "  [string map {\\ {}} $name]"
  }
  puts [format "Chain %2d on %-8s %5d flops" $chain $port [llength $flops]]
}
close $chain_file
puts "Scan hops within one leaf net: $leaf_hops of $hops"
puts "Scan hops and chain ends over 40 um, buffered: $hop_buffers"
puts [format "Scan hops between leaves onto a later clock: %d, %.1f ps of skew in all (%.1f ps in serpentine order)" $late_hops $late_skew $::serpentine_skew]

# Buffer each scan input that meets a flop directly
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set buffered 0
for {set chain 0} {$chain < 17} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} continue
  set buffer [odb::dbInst_create $block $master "scan_in_buffer_$chain"]
  set buffered_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered_net
  }
  set box [$bterm getBBox]
  $buffer setLocation [$box xMax] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr buffered
}
puts "Buffered $buffered scan inputs"
