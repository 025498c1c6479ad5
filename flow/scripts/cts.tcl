# rdo_ranker clock tree

source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $build_dir/3_3_scan.odb
design_settings

# Build one tree for each clock from its port on the west edge. The leaves use BUFx4 to
# BUFx12f, which keep the clock pins' slew under 60 ps at the typical corner.
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 40 \
  -balance_levels \
  -repair_clock_nets

# Give the register clock's leaves buffers of their own. The tree builder clusters no
# sinks on a tree this small, so its last buffers drove up to 21 flops over about 200 um
# of wire, and their clock pins saw 196 ps of slew at the typical corner. Each leaf net
# is cut in halves across its longer side until a cluster holds at most eight flops
# within 30 um, and each cluster gets one BUFx6f, so that every register clock pin sits
# one buffer deeper and the tree stays balanced.
proc bisect {points size span} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $size && $width + $height <= $span} {
    return [list $points]
  }
  set points [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $points] / 2}]
  return [concat [bisect [lrange $points 0 [expr {$half - 1}]] $size $span] \
    [bisect [lrange $points $half end] $size $span]]
}

proc split_leaves {root size span} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
  set leaves {}
  set pending [list [$block findNet $root]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[string match BUF* $name] || [string match ICG* $name]} {
        lappend pending [[$inst findITerm [expr {[string match ICG* $name] ? "GCLK" : "Y"}]] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks]} {
      lappend leaves [list $net $sinks]
    }
  }
  set added 0
  foreach leaf $leaves {
    lassign $leaf net sinks
    set points {}
    foreach iterm $sinks {
      set box [[$iterm getInst] getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
    foreach group [bisect $points $size [expr {$span * [$block getDbUnitsPerMicron]}]] {
      set x 0
      set y 0
      foreach point $group {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
      }
      set name "clk_reg_leaf_[incr ::leaf_buffers]"
      set buffer [odb::dbInst_create $block $master $name]
      set leaf_net [odb::dbNet_create $block ${name}_net]
      $leaf_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $leaf_net
      foreach point $group {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $leaf_net
      }
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      incr added
    }
  }
  puts "Register clock leaves: [llength $leaves] nets cut into $added clusters"
}
set ::leaf_buffers 0
split_leaves clk_reg 8 30

# Share the widest leaves between copies of their buffer. The tree builder gave some of
# the lanes' state-file leaves 16 flops over up to 69 um (the mean leaf spans 19 um), and
# in run route-2 their clock pins saw 76 ps of slew at the typical corner against 60.
# Each register leaf whose pins span more than 32 um (width plus height) is cut in
# halves across its longer side until each part spans at most that; every part past the
# first gets a copy of the leaf's buffer, fed from the same net, so the depth and the
# balance of the tree stay as built.
proc share_wide_leaves {span} {
  set block [ord::get_db_block]
  set limit [expr {$span * [$block getDbUnitsPerMicron]}]
  set shared 0
  set copies 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver NULL
    set points {}
    set registers 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [[$inst getMaster] getName]]} {
        set registers 0
        break
      }
      set box [$inst getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
    if {!$registers || $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set groups [bisect $points [llength $points] $limit]
    if {[llength $groups] < 2} continue
    incr shared
    set input_net [[$driver findITerm A] getNet]
    set index 0
    foreach group $groups {
      set x 0
      set y 0
      foreach point $group {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      if {[incr index] == 1} {
        $driver setLocation $x $y
        continue
      }
      set name "[$driver getName]_share_$index"
      set buffer [odb::dbInst_create $block [$driver getMaster] $name]
      set leaf_net [odb::dbNet_create $block ${name}_net]
      $leaf_net setSigType CLOCK
      [$buffer findITerm A] connect $input_net
      [$buffer findITerm Y] connect $leaf_net
      foreach point $group {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $leaf_net
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr copies
    }
  }
  puts "Wide register leaves: $shared shared out, $copies buffer copies"
}
share_wide_leaves 32

# Clock the ACS units' registers one buffer later than the tree built them. Their
# outputs go through the compare into the state files, whose gated clocks arrive after
# them (by 32 and 17 ps at FF in lanes 0 and 1 of trial fp-2), so 1,790 file inputs fell
# short of hold and every ACS output net took a hold chain. The later clock also gives
# the loop's adder stage, which ends at these registers, a buffer's delay more at SS.
# The compare stage into the files had over 360 ps of setup slack there, and the
# paths into the registers at least 10 ps of hold at FF.
proc delay_registers {pattern} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    dict lappend leaves [[$clock_pin getNet] getName] $clock_pin
  }
  set pins 0
  dict for {net_name clock_pins} $leaves {
    set x 0
    set y 0
    foreach iterm $clock_pins {
      set box [[$iterm getInst] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set name "clk_delay_[incr ::delay_buffers]"
    set buffer [odb::dbInst_create $block $master $name]
    set delayed_net [odb::dbNet_create $block ${name}_net]
    $delayed_net setSigType CLOCK
    [$buffer findITerm A] connect [$block findNet $net_name]
    [$buffer findITerm Y] connect $delayed_net
    foreach iterm $clock_pins {
      $iterm disconnect
      $iterm connect $delayed_net
      incr pins
    }
    $buffer setLocation [expr {$x / [llength $clock_pins]}] [expr {$y / [llength $clock_pins]}]
    $buffer setPlacementStatus PLACED
  }
  puts "Delayed register clocks: $pins clock pins of $pattern behind [dict size $leaves] buffers"
}
set ::delay_buffers 0
delay_registers u_lane*.u_acs*

# Clock the quantizers' step product registers three buffers later. At 1,081 ps their
# multiplier was the only stage short of its margin on trial g30-0's global routes
# (lane 1 at -35 ps, 11 endpoints), launched from factor registers on a branch of the
# tree 37 ps slower, while every path out of them had at least +142 ps. One buffer gave
# 14 ps at SS in trial g30-1.
foreach level {1 2 3} {
  delay_registers u_lane*.u_quant_candidates.step_product_n*
}

# Drive each SRAM's clock pin from a buffer beside it. The tree builder skips the one-sink
# nets behind the SRAM clock gates, which sit up to 100 um from their macros, so an ICGx1
# drove that wire alone and the clock pins saw about 150 ps of slew at the typical corner.
set block [ord::get_db_block]
set macro_clock_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} continue
  foreach clock_pin [$inst getITerms] {
    if {[[$clock_pin getMTerm] getName] ni {clk wclk rclk}} continue
    set gate_net [$clock_pin getNet]
    set name "[$inst getName]_[[$clock_pin getMTerm] getName]_buffer"
    set buffer [odb::dbInst_create $block $macro_clock_buffer $name]
    set macro_net [odb::dbNet_create $block ${name}_net]
    $macro_net setSigType CLOCK
    $clock_pin disconnect
    $clock_pin connect $macro_net
    [$buffer findITerm A] connect $gate_net
    [$buffer findITerm Y] connect $macro_net
    set pin_box [$clock_pin getBBox]
    $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    puts "SRAM clock buffer $name"
  }
}

# Give each register among clock buffers a leaf buffer of its own
source $::env(FLOW_DIR)/scripts/clock_leaves.tcl
buffer_lone_registers clock_leaf

# Put every clock buffer whose loads all lie in one lane group into that group, from
# the leaves up. The lane regions keep other cells out, so in run release-1 the
# legalizer moved the state files' leaf buffers up to 36 um from their flops, and those
# clock pins saw up to 59.2 ps of slew at the typical corner. A buffer in the group
# stays beside its flops.
proc join_lane_groups {} {
  set block [ord::get_db_block]
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
      set driver NULL
      set group NULL
      set loads 0
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
          set driver $inst
          continue
        }
        incr loads
        set load_group [$inst getGroup]
        if {$load_group eq "NULL" || ($group ne "NULL" && [$load_group getName] ne [$group getName])} {
          set group NULL
          break
        }
        set group $load_group
      }
      if {$group eq "NULL" || $driver eq "NULL" || !$loads} continue
      if {![string match BUF* [[$driver getMaster] getName]] || [$driver getGroup] ne "NULL"} continue
      $group addInst $driver
      incr joined
      set changed 1
    }
  }
  puts "Clock buffers placed in the lane groups: $joined"
}
join_lane_groups

# Stitch the scan chains again along the tree's leaves
source $::env(FLOW_DIR)/scripts/scan_order.tcl

# Legalize the clock buffers
set_placement_padding -global -left 0 -right 0
detailed_placement -max_displacement 40
check_placement -verbose

# Report the tree at both corners before repair
estimate_parasitics -placement
report_clock_skew > $build_dir/reports/cts_skew.rpt
report_clock_latency >> $build_dir/reports/cts_skew.rpt

global_connect
write_db $build_dir/4_1_cts.odb
