# Floorplan geometry

# Read the outline. Every place below follows from it, so that the macros, regions and
# pins move with the outline when the cell area changes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set side [expr {[[$block getDieArea] xMax] / double($dbu)}]
set core_margin [expr {[[$block getCoreArea] xMin] / double($dbu)}]

# Find the notch corner
set notch_x ""
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  set x [expr {[$point getX] / double($dbu)}]
  set y [expr {[$point getY] / double($dbu)}]
  if {$x > 0 && $x < $side && $y > 0 && $y < $side} {
    set notch_x $x
    set notch_y $y
  }
}
if {$notch_x eq ""} {
  error "the die outline has no notch"
}

# Macro sizes and the halo kept clear of rows around each
set halo 2.16
set bank_width 16.72
set bank_height 84.0
set transpose_width 8.36
set transpose_height 28.0

# Prediction memories in the north of the west arm, pin edges facing across the residual
# channel, with the source memory at the channel's south end. The channel keeps two
# halos either side of the source memory.
set channel [expr {$bank_width + 4 * $halo}]
set pred_top [expr {$side - $core_margin - $halo}]
set pred_y [expr {$pred_top - $bank_height}]
set pred_l0_x [expr {$core_margin + $halo}]
set pred_l1_x [expr {$pred_l0_x + $bank_width + $channel}]
set source_x [expr {$pred_l0_x + $bank_width + 2 * $halo}]

# Coefficient banks in the south band, either side of the column transform, lifted off
# the south edge for the output and register pins
set bank_y [expr {$core_margin + 8.64}]
set coef_a_x [expr {$pred_l1_x + $bank_width + 2 * $halo}]
set coef_b_x [expr {$notch_x - $core_margin}]

# Transpose memory at the south end of the row transform, above the column transform
set column_west [expr {$coef_a_x + $bank_width + $halo}]
set column_east [expr {$coef_b_x - $halo}]
set transpose_x [expr {($column_west + $column_east - $transpose_width) / 2.0}]
set transpose_y [expr {$notch_y - $transpose_height / 2.0}]

# Places by the unit that holds each macro: x, y and orientation. MY mirrors the pin
# edge to the east.
set macro_places [dict create \
  u_pred_l0   [list $pred_l0_x $pred_y MY] \
  u_pred_l1   [list $pred_l1_x $pred_y R0] \
  u_source    [list $source_x $pred_y R0] \
  u_transpose [list $transpose_x $transpose_y R0] \
  u_coef_a    [list $coef_a_x $bank_y R0] \
  u_coef_b    [list $coef_b_x $bank_y MY]]

# Lane regions beside each bank's pin edge, centred on the bank, with their span across
# the band and the side that faces the bank
set region_density 0.70
set region_limit 4700.0
set bank_middle [expr {$bank_y + $bank_height / 2.0}]
set lane_spans [dict create \
  u_lane0 [list [expr {$core_margin + $halo}] [expr {$coef_a_x - $halo}] east] \
  u_lane1 [list [expr {$coef_b_x + $bank_width + $halo}] [expr {$side - $core_margin - $halo}] west]]
