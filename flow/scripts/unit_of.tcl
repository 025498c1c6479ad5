# Units of instances, shared by the unit slack table and the period timing report

# Name the unit of an instance. The lanes are split into the front end, the placement
# group and the rest, and cells that the flow added without a unit path go by origin.
proc unit_of {name} {
  set parts [split $name .]
  if {[string match clk* $name]} {
    return "(clock tree)"
  }
  if {[llength $parts] < 2} {
    return "(flow)"
  }
  set unit [lindex $parts 0]
  if {[string match u_lane* $unit]} {
    switch -glob -- [lindex $parts 1] {
      u_quant_candidates* - u_rate_lookup* { return "$unit front end" }
      u_state_file* - u_rate_file* - u_acs* { return "$unit group" }
      default { return "$unit rest" }
    }
  }
  return $unit
}
