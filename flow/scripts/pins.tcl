# rdo_ranker pin placement

source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $build_dir/2_2_macros.odb
design_settings
source $flow_dir/scripts/geometry.tcl

# Expand names and bit ranges such as in_data[0:127]
proc expand_pins {entries} {
  set names {}
  foreach entry $entries {
    if {[regexp {^(.*)\[(\d+):(\d+)\]$} $entry -> base first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend names "$base\[$bit\]"
      }
    } else {
      lappend names $entry
    }
  }
  return $names
}

# Spread pins evenly along one straight die edge, on their layer's tracks. Pins on the
# west and notch edges take M4, those on the south edge M5, each 0.24 um long inside
# the die.
proc place_along {names edge position from to} {
  set length 0.24
  set pitch 0.048
  set offset 0.012
  set spacing [expr {($to - $from) / double([llength $names])}]
  if {abs($spacing) < 2 * $pitch} {
    error "[llength $names] pins do not fit between $from and $to"
  }
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $spacing}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      west {
        place_pin -pin_name $name -layer M4 -location [list [expr {$position + $length / 2}] $along] \
          -pin_size [list $length 0.024]
      }
      notch {
        place_pin -pin_name $name -layer M4 -location [list [expr {$position - $length / 2}] $along] \
          -pin_size [list $length 0.024]
      }
      south {
        place_pin -pin_name $name -layer M5 -location [list $along [expr {$position + $length / 2}]] \
          -pin_size [list 0.024 $length]
      }
    }
    incr index
  }
}

# Read the prediction port order
set order_file [open $flow_dir/pin_order.txt]
set entries {}
foreach line [split [read $order_file] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend entries $line
  }
}
close $order_file

# Place the prediction port on the notch's west-facing edge, north to south
set corner 2.16
place_along [expand_pins $entries] notch $notch_x [expr {$side - $corner}] [expr {$notch_y + $corner}]

# Place the register port and ranking output on the south edge, below the banks and
# the column transform
set south_pins [expand_pins {
  reg_req reg_write reg_addr[0:11] reg_wdata[0:31] reg_ack reg_rdata[0:31]
  out_ready out_valid out_last out_pair[0:2] out_data[0:95]
}]
place_along $south_pins south 0 $coef_a_x [expr {$coef_b_x + $bank_width}]

# Place clocks, resets and test on the west edge beside lane 0, clocks in the middle
set west_pins [expand_pins {
  scan_in[0:16] scan_en test_mode rst_core_n clk_core clk_reg rst_reg_n scan_out[0:16]
}]
place_along $west_pins west 0 [expr {0.20 * $side}] [expr {0.50 * $side}]

# Check every port has a pin
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "ports without a pin: $missing"
}

write_db $build_dir/2_3_pins.odb
