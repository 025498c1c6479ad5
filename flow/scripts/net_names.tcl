# Net names apart from cell names

# Rename every net whose name, read as a bus bit, is also a cell's name. A flop that
# drives a module port is named after its register bit (u_lane1.cycles_left[10]), and
# the flattened port keeps the same name as a bus bit. In sign-off's extraction of
# route-3 the two met in one name, and six such nets lost their parasitics.
proc separate_net_names {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[string first "\\" $name] >= 0} continue
    if {![regexp {^(.+)\[(\d+)\]$} $name -> base index]} continue
    if {[$block findInst "$base\\\[$index\\\]"] eq "NULL"} continue
    $net rename "${base}_port\[$index\]"
    incr renamed
  }
  puts "Nets renamed apart from cells: $renamed"
}
