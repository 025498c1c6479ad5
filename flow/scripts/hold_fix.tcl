# Hold fix by direct insertion

# Fix hold at every loaded corner in a few rounds of direct insertion. The resizer's own
# hold repair took over ten minutes without finishing one round on the 6,000 endpoints
# here, most of them scan paths between neighbouring flops on different branches of the
# tree. Each round gives every endpoint short of the margin the BUFx2 cells that cover
# most of its shortfall, at its own pin, where its setup slack at the slow corner allows
# twice their delay, and then times the design again.
#
# A scan hop between different leaf nets of the tree can take a larger margin: its data
# path is one wire, so its hold slack is all clock skew, and the skew between leaves
# moved by up to 18 ps from the global routes to sign-off's extraction in run route-2
# (all 17 misses there were such hops). Same-leaf hops and functional paths keep the
# plain margin.
proc fix_hold {margin buffer_delay {cross_leaf_margin 0}} {
  # Collect the endpoints first, since a setup query invalidates the path list
  set shortfalls {}
  set cross_leaf 0
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max [expr {max($margin, $cross_leaf_margin)}]] {
    set endpoint [get_property $path endpoint]
    set pin [get_full_name $endpoint]
    set slack [get_property $path slack]
    set wanted $margin
    if {$cross_leaf_margin > $margin && [string match */SI $pin]} {
      set startpoint [get_property $path startpoint]
      set launch NULL
      if {![$startpoint is_top_level_port]} {
        set launch [[[sta::sta_to_db_pin $startpoint] getInst] findITerm CLK]
      }
      set capture [[[sta::sta_to_db_pin $endpoint] getInst] findITerm CLK]
      if {$launch ne "NULL" && $capture ne "NULL" && [$launch getNet] ne [$capture getNet]} {
        set wanted $cross_leaf_margin
        if {$slack < $wanted} {
          incr cross_leaf
        }
      }
    }
    if {$slack < $wanted} {
      lappend shortfalls $pin [expr {$wanted - $slack}]
    }
  }
  if {$cross_leaf_margin > $margin} {
    puts "Hold fix: $cross_leaf scan hops between leaves held to $cross_leaf_margin ps"
  }
  set pins {}
  foreach {pin shortfall} $shortfalls {
    set count [expr {max(1, int($shortfall / $buffer_delay))}]
    if {[get_property [get_pins $pin] slack_max] < 2 * $count * $buffer_delay} continue
    lappend pins [list $pin $count]
  }
  # Insert the cells in the database. The resizer's insert_buffer crashed on these pins.
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set inserted 0
  foreach item $pins {
    lassign $item pin count
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    set location [[$iterm getInst] getLocation]
    for {set index 0} {$index < $count} {incr index} {
      set name hold_buffer_$::hold_buffers
      incr ::hold_buffers
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm A] connect [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      [$buffer findITerm Y] connect $net
      $buffer setLocation {*}$location
      $buffer setPlacementStatus PLACED
      incr inserted
    }
  }
  puts "Hold fix: $inserted buffers at [llength $pins] endpoints"
}

# Number the cells on from those already in the design
set ::hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^hold_buffer_(\d+)$} [$inst getName] -> number]} {
    set ::hold_buffers [expr {max($::hold_buffers, $number + 1)}]
  }
}
