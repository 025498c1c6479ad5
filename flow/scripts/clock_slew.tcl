# Clock pin slew

# Read the slew at every input pin of the clock networks at one corner: the clock pins of
# the registers and SRAMs, and the inputs of the tree's buffers and clock gates. The
# limit binds the register and SRAM clock pins at the typical corner.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $::env(SLEW_DB)
design_settings
set corner [lindex $corners 0]

# Read the parasitics: sign-off's extraction where given, else the stage's estimate
source $::env(FLOW_DIR)/scripts/parasitics.tcl
read_parasitics $::env(SLEW_PARASITICS)
read_sdc $sdc_file
report_worst_slack -max

# Collect the slew of each register and SRAM clock pin, then of the tree's inputs
set limit $::env(SLEW_LIMIT_PS)
set worst_sink {"" 0.0}
set worst_tree {"" 0.0}
set sinks 0
set over 0
set tree 0
set sink_names [dict create]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  dict set sink_names $name 1
  set slew [get_property $pin slew_max]
  incr sinks
  if {$slew > $limit} {
    incr over
  }
  if {$slew > [lindex $worst_sink 1]} {
    set worst_sink [list $name $slew]
  }
}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal] || [dict exists $sink_names $name]} continue
    set slew [get_property [get_pins $name] slew_max]
    incr tree
    if {$slew > [lindex $worst_tree 1]} {
      set worst_tree [list $name $slew]
    }
  }
}
if {!$sinks} {
  error "no register or SRAM clock pin found"
}

# Report against the limit, which binds at the judged corner alone
set verdict [expr {!$::env(SLEW_JUDGED) ? "NOTE" : $over ? "FAIL" : "PASS"}]
set line [format "%s %-3s clock pins %.1f ps at worst (%s), %d of %d over %s ps; tree inputs %.1f ps at worst (%s) of %d" \
  $verdict [string toupper $corner] [lindex $worst_sink 1] [lindex $worst_sink 0] $over $sinks $limit \
  [lindex $worst_tree 1] [lindex $worst_tree 0] $tree]
puts $line
set report [open $::env(SLEW_REPORT) w]
puts $report $line
close $report
