# rdo_ranker timing views

source $::env(FLOW_DIR)/scripts/views_corner.tcl
set name rdo_ranker_[string tolower $corner]
set work_dir $views_dir/${name}_models
file mkdir $work_dir

# Take the port loads off before anything is timed, so that the delays written to SDF
# below are those the model measures. The model adds the parent's load from its tables.
set_load 0 [all_outputs]

# Read the derates of the constraints as early and late factors of net delays, of cell
# delays, and of the library cells that have their own
set handle [open $::env(VIEWS_CONSTRAINTS)]
set constraints [read $handle]
close $handle
set factors [dict create net {1.0 1.0} cell {1.0 1.0}]
foreach line [split $constraints \n] {
  if {![string match set_timing_derate* $line]} continue
  if {[regexp {^set_timing_derate -(early|late) ([\d.]+)$} $line -> side factor]} {
    set index [expr {$side eq "late"}]
    foreach kind {net cell} {
      dict set factors $kind [lreplace [dict get $factors $kind] $index $index $factor]
    }
  } elseif {[regexp {^set_timing_derate -cell_delay -(early|late) ([\d.]+) \$(\w+)$} $line -> side factor variable]
      && [regexp "\nset $variable \\\[get_lib_cells \\{(\[^\}\]+)\\}\\\]" $constraints -> patterns]} {
    set index [expr {$side eq "late"}]
    foreach cell [lsort -unique [lmap lib_cell [get_lib_cells $patterns] {get_name $lib_cell}]] {
      if {![dict exists $factors $cell]} {
        dict set factors $cell [dict get $factors cell]
      }
      dict set factors $cell [lreplace [dict get $factors $cell] $index $index $factor]
    }
  } else {
    error "the views cannot carry the derate '$line'"
  }
}
dict for {kind pair} $factors {
  puts "Derate of $kind: [lindex $pair 0] early, [lindex $pair 1] late"
}

# Worst setup and hold slack at every endpoint, in ps
proc endpoint_slacks {} {
  sta::worst_slack_cmd max
  set slacks {}
  foreach pin [sta::endpoints] {
    set vertex [lindex [$pin vertices] 0]
    set pair {}
    foreach min_max {max min} {
      set path [sta::vertex_worst_slack_path $vertex $min_max]
      lappend pair [expr {$path eq "NULL" ? "" : [$path slack] * 1e12}]
    }
    dict set slacks [get_full_name $pin] $pair
  }
  return $slacks
}

# Copy an SDF file with each delay scaled by its early and late factor, or with the late
# delay replaced by the early one. Timing checks are left to the delay calculator. The
# blanks are taken out of each condition, because the reader matches a condition such
# as (~A1 & A2) to no arc while it takes (~A1&A2).
proc scale_sdf {source target factors} {
  set input [open $source]
  set output [open $target w]
  set cell ""
  set skip ""
  while {[gets $input line] >= 0} {
    if {$skip ne ""} {
      if {$line eq "$skip)"} {
        set skip ""
      }
      continue
    }
    if {[regexp {^(\s*)\(TIMINGCHECK$} $line -> skip]} continue
    if {[regexp {^\s*\(CELLTYPE "([^"]+)"\)} $line -> cell]} {
    } elseif {[regexp {^(\s*\(COND )(.*)$} $line -> head condition]} {
      set line $head[string map {" " ""} $condition]
    } elseif {[regexp {^(\s*\((IOPATH|INTERCONNECT) \S+ \S+ )(.*)$} $line -> head kind tail]} {
      set key [expr {$kind eq "INTERCONNECT" ? "net" : [dict exists $factors $cell] ? $cell : "cell"}]
      lassign [dict get $factors $key] early late
      if {$late eq "early"} {
        regsub -all {\((-?[\d.]+)::(-?[\d.]+)\)} $tail {(\1::\1)} tail
      } else {
        regsub -all {\((-?[\d.]+)::(-?[\d.]+)\)} $tail \
          "(\[format %.6f \[expr {\\1 * $early}\]\]::\[format %.6f \[expr {\\2 * $late}\]\])" tail
        set tail [subst -novariables -nobackslashes $tail]
      }
      set line $head$tail
    }
    puts $output $line
  }
  close $input
  close $output
}

# Annotate the delays of an SDF file, stopping on a line the reader drops or an arc that
# takes no delay
proc read_delays {path} {
  utl::teeStringBegin
  read_sdf $path
  set messages [utl::teeStringEnd]
  if {[regexp {STA-01[89]\d} $messages]} {
    error "the reader dropped lines of $path"
  }
  sta::redirect_string_begin
  report_annotated_delay
  set report [sta::redirect_string_end]
  if {![regexp {\n\s*-+\n\s*(\d+)\s+(\d+)\s+(\d+)\s*$} $report -> total annotated missing]} {
    error "report_annotated_delay gave no total"
  }
  if {$missing != 0 || $total == 0} {
    error "$missing of $total arcs took no delay from $path"
  }
  puts "Annotated $annotated arcs from [file tail $path]"
}

# Merge three models of the same block line by line into a view: setup and hold values
# from the first, clock-to-output and other delay tables from the second, and the rest
# from the third. The models come from one session, so they differ in their values alone.
proc write_view {path library comment checks delays base} {
  set models {}
  foreach model [list $checks $delays $base] {
    set handle [open $model]
    lappend models [split [read -nonewline $handle] \n]
    close $handle
  }
  lassign $models check_lines delay_lines base_lines
  set count [llength $base_lines]
  if {[llength $check_lines] != $count || [llength $delay_lines] != $count} {
    error "the models differ in length, so they are not of one block"
  }
  set output [open $path w]
  set kind ""
  for {set index 0} {$index < $count} {incr index} {
    set line [lindex $base_lines $index]
    set check_line [lindex $check_lines $index]
    set delay_line [lindex $delay_lines $index]
    if {$index == 0} {
      set line "library ($library) \{"
    } elseif {[regexp {^\s*values\(} $line] && [regexp {^\s*values\(} $check_line]
        && [regexp {^\s*values\(} $delay_line]} {
      if {[regexp {^(setup|hold)_} $kind]} {
        set line $check_line
      } elseif {$kind ne "" && ![string match *_clock_tree_path $kind]} {
        set line $delay_line
      }
    } elseif {$line ne $check_line || $line ne $delay_line} {
      error "the models differ at line [expr {$index + 1}], so they are not of one block"
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set kind ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> kind]} {
    } elseif {[regexp {^\s*comment\s*:} $line]} {
      set line "  comment : \"$comment\";"
    }
    puts $output $line
  }
  close $output
  puts "Wrote $path"
}

# Complete an SDF file from write_sdf for the reader. The writer leaves out the arcs
# between two outputs of one cell, such as a full adder's carry to its sum, so the
# reader would time them with calculated delays that the derates do not reach. It also
# writes one delay for each output edge of an arc, so the two arcs of a non-unate
# default arc (a full adder's sum from either edge of an input) took one value. And the
# reader gives an arc without a condition to every arc of its pins, conditional ones
# too, so a default arc written after conditional ones overwrote them (a full adder's
# fastest sum arc, 7.6 ps, took the default's 18.2 ps). The absolute delays of every
# instance of a cell with such arcs are written again from the timing graph, arc for
# arc, with an edge on the input where an arc is not unate, and every instance's
# default arcs are put ahead of its conditional ones.
proc complete_sdf {path} {
  set conditions [dict create]
  set masters {}
  foreach lib_cell [get_lib_cells */*] {
    set rewrite 0
    set arc_sets {}
    foreach arc_set [$lib_cell timing_arc_sets] {
      set from [$arc_set from]
      if {$from eq "NULL" || [$arc_set role] ne "combinational"} continue
      lappend arc_sets $arc_set
      set output_edges [lmap arc [$arc_set timing_arcs] {$arc to_edge_name}]
      if {[$from function] ne "" || [llength $output_edges] != [llength [lsort -unique $output_edges]]} {
        set rewrite 1
      }
    }
    if {!$rewrite} continue
    lappend masters [get_name $lib_cell]
    foreach arc_set $arc_sets {
      foreach arc [$arc_set timing_arcs] {
        dict set conditions $arc [$arc_set sdf_cond]
      }
    }
  }
  set entries [dict create]
  foreach master [lsort -unique $masters] {
    foreach inst [get_cells -quiet -hierarchical * -filter "ref_name == $master"] {
      set lines {}
      foreach pin [get_pins -of_objects $inst] {
        set vertex [lindex [$pin vertices] 0]
        if {$vertex eq "" || $vertex eq "NULL"} continue
        set from_port [lindex [split [get_full_name $pin] /] end]
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
          set edge [$edges next]
          set arcs [$edge timing_arcs]
          if {![dict exists $conditions [lindex $arcs 0]]} continue
          set to_port [lindex [split [get_full_name [$edge to_pin]] /] end]
          set output_edges [lmap arc $arcs {$arc to_edge_name}]
          set unate [expr {[llength $output_edges] == [llength [lsort -unique $output_edges]]}]
          set by_input [dict create]
          foreach arc $arcs {
            set input [expr {$unate ? $from_port : "([dict get {rise posedge fall negedge} [$arc from_edge_name]] $from_port)"}]
            if {![dict exists $by_input $input]} {
              dict set by_input $input {rise "()" fall "()"}
            }
            lassign [$edge arc_delays $arc] early late
            dict set by_input $input [$arc to_edge_name] [format "(%.6f::%.6f)" [expr {$early * 1e12}] [expr {$late * 1e12}]]
          }
          set condition [dict get $conditions [lindex $arcs 0]]
          dict for {input values} $by_input {
            set iopath "(IOPATH $input $to_port [dict get $values rise] [dict get $values fall])"
            if {$condition eq ""} {
              lappend lines defaults "    $iopath"
            } else {
              lappend lines conditional "    (COND $condition\n     $iopath)"
            }
          }
        }
        $edges finish
      }
      dict set entries [get_full_name $inst] $lines
    }
  }

  # Write each instance's absolute delays again, with its default arcs first
  set input [open $path]
  set output [open $path.new w]
  set instance ""
  set added 0
  set in_section 0
  while {[gets $input line] >= 0} {
    if {!$in_section} {
      if {[regexp {^\s*\(INSTANCE (.*)\)$} $line -> escaped]} {
        set instance [string map {\\ {}} $escaped]
      }
      puts $output $line
      if {$line eq "   (ABSOLUTE"} {
        set in_section 1
        set defaults {}
        set conditional {}
      }
      continue
    }
    if {$line eq "   )"} {
      if {[dict exists $entries $instance]} {
        set defaults {}
        set conditional {}
        foreach {kind entry} [dict get $entries $instance] {
          lappend $kind $entry
        }
        dict unset entries $instance
        incr added
      }
      foreach entry [concat $defaults $conditional] {
        puts $output $entry
      }
      puts $output $line
      set in_section 0
    } elseif {[regexp {^\s*\(COND } $line]} {
      gets $input next
      lappend conditional "$line\n$next"
    } else {
      lappend defaults $line
    }
  }
  close $input
  close $output
  file rename -force $path.new $path
  if {[dict size $entries]} {
    error "[dict size $entries] instances whose delays are written again are not in $path"
  }
  puts "Wrote the delays of $added instances again from the timing graph in $path, and put every instance's default arcs first"
}

report_clock_properties

# Time the block with the constraints' derates
set derated_slacks [endpoint_slacks]
puts [format "Worst slack with the derates of the constraints: %.2f ps setup, %.2f ps hold" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Write the late model from the calculated delays. The model sets the derates aside, so
# its clock-to-output delays carry none and the parent derates them as its own.
write_timing_model -library_name ${name}_late -cell_name rdo_ranker $work_dir/late.lib
puts "Wrote the late model"

# Write the delays and make a derated and an early copy
set sdf $work_dir/delays.sdf
write_sdf -digits 6 -no_timestamp -no_version $sdf
complete_sdf $sdf
scale_sdf $sdf $work_dir/derated.sdf $factors
scale_sdf $sdf $work_dir/early.sdf {net {early early} cell {early early}}
puts "Wrote the derated and the early delays"

# Time the block with the derated delays in place of the derates. Every endpoint must
# keep its slack, or the derates were not carried over.
read_delays $work_dir/derated.sdf
unset_timing_derate
set unequal {}
dict for {pin pair} [endpoint_slacks] {
  foreach value $pair reference [dict get $derated_slacks $pin] min_max {max min} {
    if {($value eq "") != ($reference eq "") || ($value ne "" && abs($value - $reference) > 0.01)} {
      lappend unequal "$pin $min_max ($reference ps, $value ps)"
    }
  }
}
if {[llength $unequal]} {
  error "[llength $unequal] endpoint slacks change when the derates become delays: [lrange $unequal 0 4]"
}
puts "Every one of [dict size $derated_slacks] endpoints keeps its setup and hold slack with the derated delays"

# Write the model whose setup and hold values carry the derates
write_timing_model -library_name ${name}_derated -cell_name rdo_ranker $work_dir/derated.lib
puts "Wrote the derated model"

# Time the block with its early delays as the late ones. The model measures outputs on
# the latest path, which is then the earliest one only where each output change has a
# single path, so the two must agree at every output.
read_delays $work_dir/early.sdf
sta::worst_slack_cmd max
set changes 0
foreach port [all_outputs] {
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach edge {rise fall} {
    set late [sta::vertex_worst_arrival_path_rf $vertex $edge max]
    set early [sta::vertex_worst_arrival_path_rf $vertex $edge min]
    if {$late eq "NULL" && $early eq "NULL"} continue
    if {$late eq "NULL" || $early eq "NULL" || abs([$late arrival] - [$early arrival]) > 1e-14} {
      error "the latest and the earliest $edge at [get_full_name $port] differ, so the model's latest path is not the earliest"
    }
    incr changes
  }
}
puts "Each of $changes output changes has one path"

# Write the model whose clock-to-output delays are the earliest
write_timing_model -library_name ${name}_early -cell_name rdo_ranker $work_dir/early.lib
puts "Wrote the early model"
file delete $sdf $work_dir/derated.sdf $work_dir/early.sdf

# Write the views, the late one for setup and the min one for hold, as a parent reads
# them with read_liberty -max and -min. A parent does not derate a check, so both take
# their setup and hold values from the derated model.
write_view $views_dir/$name.lib $name \
  "rdo_ranker $corner, late view: setup and hold with derates, clock-to-output late without derates" \
  $work_dir/derated.lib $work_dir/late.lib $work_dir/late.lib
write_view $views_dir/${name}_min.lib ${name}_min \
  "rdo_ranker $corner, min view: setup and hold with derates, clock-to-output early without derates" \
  $work_dir/derated.lib $work_dir/early.lib $work_dir/late.lib
