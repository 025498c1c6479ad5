# rdo_ranker abstract view

set views_dir $::env(VIEWS_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Remove the notch obstructions in this session only. The floorplan drew them on every
# layer for the polygon die, and the abstract would otherwise block the notch for the
# parent. They are reserved by the system, so that flag is cleared first.
set die_points {}
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend die_points [list [$point getX] [$point getY]]
}
set die [$block getDieArea]
set side_x [$die xMax]
set side_y [$die yMax]
set notch_x ""
foreach point $die_points {
  lassign $point x y
  if {$x > 0 && $x < $side_x && $y > 0 && $y < $side_y} {
    set notch_x $x
    set notch_y $y
  }
}
if {$notch_x eq "" || [llength [lsort -unique $die_points]] != 6} {
  error "the die outline is not an L with one notch corner"
}
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] >= $notch_x && [$box yMin] >= $notch_y} {
    $obstruction setIsSystemReserved 0
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "Removed $removed notch obstructions"

# Write the abstract with every occupied layer covered
set raw_lef $views_dir/rdo_ranker.raw.lef
write_abstract_lef -bloat_occupied_layers $raw_lef
set handle [open $raw_lef]
set text [read $handle]
close $handle
file delete $raw_lef

# Keep the pins and find the covered layers
set obs_start [string first "\n  OBS\n" $text]
set macro_end [string first "\nEND rdo_ranker" $text]
if {$obs_start < 0 || $macro_end < 0} {
  error "write_abstract_lef gave no OBS section"
}
set head [string range $text 0 $obs_start]
set covered [regexp -all -inline {LAYER (\S+) ;} [string range $text $obs_start $macro_end]]
set covered [lmap {match layer} $covered {set layer}]

# Cut a keep-out of one track pitch around each pin out of its layer's cover, so that
# the parent's router can reach the pin. The abstract writer covers pins too, which
# stops pin access with DRT-0073.
set keepouts [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set pitch [$layer getPitch]
      dict lappend keepouts [$layer getName] [list \
        [expr {max(0, [$box xMin] - $pitch)}] [expr {max(0, [$box yMin] - $pitch)}] \
        [expr {min($side_x, [$box xMax] + $pitch)}] [expr {min($side_y, [$box yMax] + $pitch)}]]
    }
  }
}

# Cover one layer: the L minus the keep-outs, as bands in y whose runs in x are merged
# upwards while they stay the same
proc cover_rects {holes} {
  global side_x side_y notch_x notch_y
  set edges [list 0 $notch_y $side_y]
  foreach hole $holes {
    lappend edges [lindex $hole 1] [lindex $hole 3]
  }
  set edges [lsort -integer -unique $edges]
  set rects {}
  set open {}
  for {set index 0} {$index < [llength $edges] - 1} {incr index} {
    set low [lindex $edges $index]
    set high [lindex $edges $index+1]
    set right [expr {$high <= $notch_y ? $side_x : $notch_x}]
    set cuts {}
    foreach hole $holes {
      lassign $hole hole_x0 hole_y0 hole_x1 hole_y1
      if {$hole_y0 <= $low && $hole_y1 >= $high && $hole_x0 < $right} {
        lappend cuts [list $hole_x0 [expr {min($hole_x1, $right)}]]
      }
    }
    set runs {}
    set x 0
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cut_x0 cut_x1
      if {$cut_x0 > $x} {
        lappend runs [list $x $cut_x0]
      }
      set x [expr {max($x, $cut_x1)}]
    }
    if {$x < $right} {
      lappend runs [list $x $right]
    }
    set next {}
    foreach run $runs {
      if {[dict exists $open $run]} {
        dict set next $run [dict get $open $run]
        dict unset open $run
      } else {
        dict set next $run $low
      }
    }
    dict for {run start} $open {
      lappend rects [list [lindex $run 0] $start [lindex $run 1] $low]
    }
    set open $next
  }
  dict for {run start} $open {
    lappend rects [list [lindex $run 0] $start [lindex $run 1] $side_y]
  }
  return $rects
}

# Write the cover of each layer, then the L on the OVERLAP layer. The OVERLAP rectangles
# come last, because a reader whose technology has no OVERLAP layer (the kit's LEF has
# it commented out) drops the rest of the OBS section with ODB-0176.
set dbu [$block getDbUnitsPerMicron]
proc microns {values} {
  return [join [lmap value $values {
    string trimright [string trimright [format %.3f [expr {$value / double($::dbu)}]] 0] .
  }]]
}
set obs "  OBS\n"
set rect_count 0
foreach layer $covered {
  set holes [expr {[dict exists $keepouts $layer] ? [dict get $keepouts $layer] : {}}]
  append obs "    LAYER $layer ;\n"
  foreach rect [cover_rects $holes] {
    append obs "     RECT  [microns $rect] ;\n"
    incr rect_count
  }
}
append obs "    LAYER OVERLAP ;\n"
append obs "     RECT  [microns [list 0 0 $side_x $notch_y]] ;\n"
append obs "     RECT  [microns [list 0 $notch_y $notch_x $side_y]] ;\n"
append obs "  END\n"
set lef_file $views_dir/rdo_ranker.lef
set handle [open $lef_file w]
puts -nonewline $handle "$head$obs[string range $text $macro_end+1 end]"
close $handle
puts "Wrote $lef_file: [llength $covered] covered layers, $rect_count cover rectangles"

# Read the abstract back and compare it with the block
set check_db [odb::dbDatabase_create]
odb::read_lef $check_db $platform/lef/asap7_tech_1x_201209.lef
odb::read_lef $check_db $lef_file
set master [$check_db findMaster rdo_ranker]
if {$master eq "NULL"} {
  error "$lef_file does not read back"
}
if {[$master getWidth] != $side_x || [$master getHeight] != $side_y} {
  error "the abstract's size differs from the die"
}
set ports {}
foreach bterm [$block getBTerms] {
  lappend ports [list [$bterm getName] [$bterm getIoType] [$bterm getSigType]]
}
set pins {}
foreach mterm [$master getMTerms] {
  lappend pins [list [$mterm getName] [$mterm getIoType] [$mterm getSigType]]
}
if {[lsort $ports] ne [lsort $pins]} {
  error "the abstract's pins differ from the block's ports"
}
foreach obstruction [$master getObstructions] {
  if {[$obstruction xMax] > $notch_x && [$obstruction yMax] > $notch_y} {
    error "an obstruction on [[$obstruction getTechLayer] getName] reaches into the notch"
  }
}
puts "Read back: [llength $pins] pins equal the ports, [llength [$master getObstructions]] obstructions outside the notch"
