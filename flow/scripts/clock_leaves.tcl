# Leaf buffers for registers among clock buffers

# Give a register clock pin that hangs on a net of the tree among more clock buffers than
# registers a leaf buffer of its own, beside the flop. The tree builder hung the flop
# u_input.in_ready_reg directly on a level-5 net among eight leaf buffers, about 90 um
# from its driver, and its clock pin saw 126 ps of slew at the typical corner after the
# tree. With the buffer the flop gets the depth of its neighbours and a short leaf.
proc buffer_lone_registers {prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set cell [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $cell]} {
        incr buffers
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $cell]} {
        lappend registers $iterm
      }
    }
    if {![llength $registers] || $buffers <= [llength $registers]} continue
    foreach iterm $registers {
      set name "${prefix}_[incr added]"
      set buffer [odb::dbInst_create $block $master $name]
      set leaf_net [odb::dbNet_create $block ${name}_net]
      $leaf_net setSigType CLOCK
      $iterm disconnect
      $iterm connect $leaf_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $leaf_net
      set box [[$iterm getInst] getBBox]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      puts "Clock leaf buffer $name for [[$iterm getInst] getName] on [$net getName]"
    }
  }
  puts "Clock leaf buffers added: $added"
  return $added
}
