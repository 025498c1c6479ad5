# rdo_ranker macro placement

source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $build_dir/2_1_floorplan.odb
design_settings
source $flow_dir/scripts/geometry.tcl

# Place each SRAM macro by the unit that holds it
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set unit [lindex [split $name .] 0]
  if {![dict exists $macro_places $unit] || $unit in $placed} {
    error "no place planned for macro $name"
  }
  lassign [dict get $macro_places $unit] x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  lappend placed $unit
}
if {[llength $placed] != [dict size $macro_places]} {
  error "planned macros missing from the netlist: only [lsort $placed] found"
}

# Check each macro lies in the core L, clear of the others, and fix it
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set low_x [expr {[$box xMin] / double($dbu)}]
  set low_y [expr {[$box yMin] / double($dbu)}]
  set high_x [expr {[$box xMax] / double($dbu)}]
  set high_y [expr {[$box yMax] / double($dbu)}]
  if {$low_x < $core_margin || $low_y < $core_margin || $high_x > $side - $core_margin
      || $high_y > $side - $core_margin
      || ($high_x > $notch_x - $core_margin && $high_y > $notch_y - $core_margin)} {
    error "macro [$inst getName] lies outside the core L"
  }
  foreach other $macro_boxes {
    lassign $other name other_low_x other_low_y other_high_x other_high_y
    if {$low_x < $other_high_x && $other_low_x < $high_x && $low_y < $other_high_y && $other_low_y < $high_y} {
      error "macros [$inst getName] and $name overlap"
    }
  }
  lappend macro_boxes [list [$inst getName] $low_x $low_y $high_x $high_y]
  $inst setPlacementStatus FIRM
}

# Cut rows around the macros and add taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# Group each lane's state file, rate file and ACS units in a region beside its bank.
# The region is sized for the group's cells with the global placer's padding of one
# site either side, at the region density, and kept under the 4,800 um2 box.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
dict for {lane span} $lane_spans {
  lassign $span span_low span_high bank_side
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {[regexp "^$lane\\.(u_state_file|u_rate_file|u_acs\\d+)\\." [$inst getName]]} {
      lappend members $inst
      set master [$inst getMaster]
      set area [expr {$area + ([$master getWidth] + 2 * $site_width) * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  if {[llength $members] == 0} {
    error "$lane has no state file, rate file or ACS cells"
  }

  set region_area [expr {min($area / $region_density, $region_limit)}]
  set width [expr {min(sqrt($region_area), $span_high - $span_low)}]
  set height [expr {$region_area / $width}]
  if {$bank_side eq "east"} {
    set x_low [expr {$span_high - $width}]
  } else {
    set x_low $span_low
  }
  set y_low [expr {$bank_middle - $height / 2.0}]
  set box [list $x_low $y_low [expr {$x_low + $width}] [expr {$y_low + $height}]]

  set region [odb::dbRegion_create $block ${lane}_group]
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region ${lane}_group]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "Region %s: %d cells, %.0f um2 with padding, in (%.2f %.2f) (%.2f %.2f)" \
    ${lane}_group [llength $members] $area {*}$box]
}

write_db $build_dir/2_2_macros.odb
