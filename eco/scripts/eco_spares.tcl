# rdo_ranker STOP_ON_ERROR on the spare cells

# Time the function mode, as sign-off judges the grade
set ::clock_tree_built 1
set ::env(FLOW_SDC) [expr {[info exists ::env(ECO_SDC)] ? $::env(ECO_SDC) : "constraints/rdo_ranker_func.sdc"}]
source $::env(FLOW_DIR)/scripts/setup.tcl
set_thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 4}]
read_db $::env(ECO_START_DB)
design_settings
package require json::write
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(ECO_REPORTS)
file mkdir $reports
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN_PS)] ? $::env(ECO_SETUP_MARGIN_PS) : 20.0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN_PS)] ? $::env(ECO_HOLD_MARGIN_PS) : 5.0}]
set started [clock seconds]

# Note every cell's master and place, which a metal-only change keeps
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set report_lines {}
proc say {text} {
  puts $text
  lappend ::report_lines $text
}

# Names and places
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc find_cell {args} {
  foreach name $args {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "none of the cells [join $args {, }] is in the database"
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

proc microns {value} {
  format %.1f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

# Distance from a point to the nearest pin of a net
proc reach {net point} {
  set nearest inf
  foreach iterm [$net getITerms] {
    set nearest [expr {min($nearest, [distance $point [centre [$iterm getInst]]])}]
  }
  return $nearest
}

# Cells whose output is a Boolean function of their inputs: the Liberty function as a
# Tcl expression over v(PIN), or "" for flops, clock gates and macros
proc gate_expression {master pin} {
  global gate_expressions
  set key $master/$pin
  if {![info exists gate_expressions($key)]} {
    set ports [get_lib_pins -quiet */$master/$pin]
    set function [expr {[llength $ports] ? [[lindex $ports 0] function] : ""}]
    if {$function eq "" || [regexp {IQ|IQN} $function]} {
      set gate_expressions($key) ""
    } else {
      regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$v(&)} expression
      regsub -all {\m1\M} $expression {$mask} expression
      set gate_expressions($key) [string map {! ~ * & + |} $expression]
    }
  }
  return $gate_expressions($key)
}

# Truth-table columns of count variables, as integers of 2**count bits
proc columns {count} {
  set size [expr {1 << $count}]
  set columns {}
  for {set index 0} {$index < $count} {incr index} {
    set width [expr {2 << $index}]
    set column [expr {((1 << (1 << $index)) - 1) << (1 << $index)}]
    while {$width < $size} {
      set column [expr {$column | ($column << $width)}]
      set width [expr {2 * $width}]
    }
    lappend columns $column
  }
  return [list $columns [expr {(1 << $size) - 1}]]
}

# Value of a net over the leaves (net name to column), through gates alone. A net that
# reaches a flop, macro or port other than a leaf is an error.
proc net_value {net leaves mask} {
  global value_memo value_failed
  set name [$net getName]
  if {[dict exists $leaves $name]} {
    return [dict get $leaves $name]
  }
  if {[info exists value_memo($name)]} {
    return $value_memo($name)
  }
  if {[info exists value_failed($name)]} {
    error "[plain_name $name] reads beyond the leaves"
  }
  set value_failed($name) 1
  set driver [driver_of $net]
  if {$driver eq ""} {
    error "[plain_name $name] has no driving cell inside the cone"
  }
  set inst [$driver getInst]
  set expression [gate_expression [[$inst getMaster] getName] [[$driver getMTerm] getName]]
  if {$expression eq ""} {
    error "[plain_name $name] comes from [plain_name [$inst getName]], which is no gate"
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[$iterm getNet] eq "NULL"} {
      error "[plain_name [pin_name $iterm]] is not connected"
    }
    set v([[$iterm getMTerm] getName]) [net_value [$iterm getNet] $leaves $mask]
  }
  unset value_failed($name)
  set value_memo($name) [expr "($expression) & \$mask"]
}

# A net's value over fresh leaves; keep clears nothing, for many nets over the same leaves
proc evaluate {net leaves mask {keep 0}} {
  global value_memo value_failed
  if {!$keep} {
    array unset value_memo
    array unset value_failed
  }
  net_value $net $leaves $mask
}

# The same with unknown values (x) for every net outside the leaves: a gate's output is
# known when all completions of its unknown inputs agree
proc net_ternary {net leaves} {
  global ternary_memo
  set name [$net getName]
  if {[dict exists $leaves $name]} {
    return [dict get $leaves $name]
  }
  if {[info exists ternary_memo($name)]} {
    return $ternary_memo($name)
  }
  set ternary_memo($name) x
  set driver [driver_of $net]
  if {$driver eq ""} {
    return x
  }
  set inst [$driver getInst]
  set expression [gate_expression [[$inst getMaster] getName] [[$driver getMTerm] getName]]
  if {$expression eq ""} {
    return x
  }
  set known {}
  set unknown {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    set value [net_ternary [$iterm getNet] $leaves]
    if {$value eq "x"} {
      lappend unknown $pin
    } else {
      set v($pin) $value
    }
  }
  set mask 1
  set results {}
  for {set code 0} {$code < (1 << [llength $unknown])} {incr code} {
    foreach pin $unknown bit [lrange [split [format %08b $code] {}] end-[expr {[llength $unknown] - 1}] end] {
      set v($pin) $bit
    }
    lappend results [expr "($expression) & 1"]
  }
  set results [lsort -unique $results]
  set ternary_memo($name) [expr {[llength $results] == 1 ? $results : "x"}]
}

# Nets of a register input's fan-in cone through gates, nearest first, with their loads
# in the cone
proc cone_nets {net {limit 400}} {
  set order [list $net]
  set seen [dict create [$net getName] 1]
  for {set at 0} {$at < [llength $order] && [llength $order] < $limit} {incr at} {
    set driver [driver_of [lindex $order $at]]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {[gate_expression [[$inst getMaster] getName] [[$driver getMTerm] getName]] eq ""} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set input [$iterm getNet]
      if {$input eq "NULL" || [dict exists $seen [$input getName]]} continue
      dict set seen [$input getName] 1
      lappend order $input
    }
  }
  return $order
}

# Leaves of the register unit's core side that the changed cones read
proc file_register {args} {
  find_cell {*}[lmap name $args {format u_regs.u_file.%s $name}]
}

proc output_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[plain_name [$inst getName]]/$pin drives no net"
  }
  return $net
}

set registers [dict create \
  commit [file_register access_commit access_commit_reg] \
  write [file_register access_write access_write_reg] \
  hold [file_register hold_reg hold] \
  wdata_0 [file_register {table_wdata[0]} {access_wdata[0]} {access_wdata_reg[0]}] \
  wdata_1 [file_register {table_wdata[1]} {access_wdata[1]} {access_wdata_reg[1]}] \
  read_data_1 [file_register {read_data[1]} {read_data_reg[1]}] \
  frame_error [find_cell u_input.frame_error_reg u_input.frame_error]]
for {set bit 0} {$bit < 12} {incr bit} {
  dict set registers addr_$bit [file_register "table_addr\[$bit\]" "access_addr\[$bit\]" "access_addr_reg\[$bit\]"]
}
dict for {key inst} $registers {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    error "[plain_name [$inst getName]] is a [[$inst getMaster] getName], not a scan flop"
  }
}

# Give each register a variable; a flop's QN carries the complement of the value it holds
proc register_leaves {keys columns mask} {
  set leaves [dict create]
  foreach key $keys column $columns {
    set qn [output_net [dict get $::registers $key] QN]
    dict set leaves [$qn getName] [expr {$mask ^ $column}]
  }
  return $leaves
}

say "== Nets found in [file tail $::env(ECO_START_DB)]"

# Synchronized core reset: the net that the reset synchronizer's gates drive out of its
# module (its flops leave it only on the scan chain), and every buffered copy of it
set reset_roots {}
foreach inst [$block getInsts] {
  if {![string match u_core_reset_sync.* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[gate_expression [[$inst getMaster] getName] [[$iterm getMTerm] getName]] eq ""} continue
    foreach load [loads_of [$iterm getNet]] {
      if {![string match u_core_reset_sync.* [[$load getInst] getName]] && [[$load getMTerm] getName] ne "SI"} {
        lappend reset_roots [$iterm getNet]
        break
      }
    }
  }
}
set reset_roots [lsort -unique $reset_roots]
if {[llength $reset_roots] != 1} {
  error "the core reset synchronizer drives [llength $reset_roots] nets out of its module, not one"
}
set reset_nets $reset_roots
for {set at 0} {$at < [llength $reset_nets]} {incr at} {
  foreach load [loads_of [lindex $reset_nets $at]] {
    set inst [$load getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && $output ni $reset_nets} {
      lappend reset_nets $output
    }
  }
}
set reset_in_file {}
foreach net $reset_nets {
  foreach load [loads_of $net] {
    if {[string match u_regs.u_file.* [[$load getInst] getName]]} {
      lappend reset_in_file $net
      break
    }
  }
}
say "core reset: [plain_name [[lindex $reset_roots 0] getName]] and [expr {[llength $reset_nets] - 1}] buffered copies,\
  [llength $reset_in_file] of them reaching u_regs.u_file"

# HOLD's next state: check that it is release 3.0's before it is extended
set hold_flop [dict get $registers hold]
set hold_next [[$hold_flop findITerm D] getNet]
set keys {commit write wdata_0 hold addr_0 addr_1 addr_2 addr_3 addr_4 addr_5 addr_6 addr_7 addr_8 addr_9 addr_10 addr_11}
lassign [columns [expr {[llength $keys] + 1}]] column_list mask
set leaves [register_leaves $keys [lrange $column_list 0 end-1] $mask]
set reset_column [lindex $column_list end]
foreach net $reset_nets {
  dict set leaves [$net getName] $reset_column
}
foreach key $keys column [lrange $column_list 0 end-1] {
  set value($key) $column
}
set hit_value $mask
for {set bit 0} {$bit < 12} {incr bit} {
  set hit_value [expr {$hit_value & ($mask ^ $value(addr_$bit))}]
}
set control_write_value [expr {$value(commit) & $value(write) & $hit_value}]
set expected [expr {($reset_column | ($control_write_value & $value(wdata_0)) \
  | (($mask ^ $control_write_value) & $value(hold))) & $mask}]
if {[evaluate $hold_next $leaves $mask] != $expected} {
  error "[plain_name [$hold_flop getName]]/D is not rst | (write_commit & control_hit ? access_wdata\[0\] : hold)"
}
say "HOLD next state: [plain_name [$hold_next getName]] on [plain_name [$hold_flop getName]]/D, release 3.0's\
  function over [llength $keys] registers and the reset (exhaustive, [expr {1 << ([llength $keys] + 1)}] patterns)"

# Write commit and control hit: nets of HOLD's and read_data[1]'s cones with exactly
# those functions over the access registers
set read_flop [dict get $registers read_data_1]
set read_next [[$read_flop findITerm D] getNet]
set keys {commit write addr_0 addr_1 addr_2 addr_3 addr_4 addr_5 addr_6 addr_7 addr_8 addr_9 addr_10 addr_11}
lassign [columns [llength $keys]] column_list mask
set leaves [register_leaves $keys $column_list $mask]
foreach key $keys column $column_list {
  set value($key) $column
}
set hit_value $mask
for {set bit 0} {$bit < 12} {incr bit} {
  set hit_value [expr {$hit_value & ($mask ^ $value(addr_$bit))}]
}
set write_commit_value [expr {$value(commit) & $value(write)}]
set classes [dict create write_commit {} control_hit {}]
array unset value_memo
array unset value_failed
foreach net [lsort -unique [concat [cone_nets $hold_next] [cone_nets $read_next]]] {
  if {[catch {evaluate $net $leaves $mask 1} result]} continue
  if {$result == $write_commit_value} {
    dict lappend classes write_commit $net
  } elseif {$result == $hit_value} {
    dict lappend classes control_hit $net
  }
}
foreach class {write_commit control_hit} {
  if {![llength [dict get $classes $class]]} {
    error "no net of the two cones carries $class"
  }
  say "$class: [join [lmap net [dict get $classes $class] {plain_name [$net getName]}] {, }] (function over the access registers)"
}

# access_wdata[1], complemented: the QN of its register
set wdata_1_n [output_net [dict get $registers wdata_1] QN]
dict set classes wdata_1_n [list $wdata_1_n]
say "access_wdata\[1\] complemented: [plain_name [$wdata_1_n getName]], QN of [plain_name [[dict get $registers wdata_1] getName]]"

# frame_error: copies of the input unit's register through buffers and inverters, with
# its value
set frame_qn [output_net [dict get $registers frame_error] QN]
lassign [columns 1] column_list mask
set leaves [dict create [$frame_qn getName] [expr {$mask ^ [lindex $column_list 0]}]]
set frame_nets {}
set pending [list $frame_qn]
for {set depth 0} {$depth < 4} {incr depth} {
  set next {}
  foreach net $pending {
    foreach load [loads_of $net] {
      set inst [$load getInst]
      if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      lappend next $output
      if {[evaluate $output $leaves $mask] == [lindex $column_list 0]} {
        lappend frame_nets $output
      }
    }
  }
  set pending $next
}
if {![llength $frame_nets]} {
  error "no net carries frame_error itself"
}
dict set classes frame_error $frame_nets
say "frame_error: [join [lmap net $frame_nets {plain_name [$net getName]}] {, }], from [plain_name [$frame_qn getName]] (QN of\
  [plain_name [[dict get $registers frame_error] getName]])"
dict set classes reset $reset_in_file

# read_value[1] where it enters read_data[1]'s load enable: the net of the cone that
# cuts it, with the enable (access_commit & !access_write) and the register's own value
set keys {commit write read_data_1}
lassign [columns 4] column_list mask
set leaves [register_leaves $keys [lrange $column_list 0 2] $mask]
lassign $column_list commit_value write_value read_value cut_value
set enable_value [expr {$commit_value & ($mask ^ $write_value)}]
set read_entry ""
foreach net [cone_nets $read_next] {
  if {$net eq $read_next} continue
  if {[catch {evaluate $read_next [dict merge $leaves [dict create [$net getName] $cut_value]] $mask} result]} continue
  if {$result == (($enable_value & ($mask ^ $cut_value)) | (($mask ^ $enable_value) & $read_value))} {
    set read_entry $net
    set read_polarity complemented
    break
  }
  if {$result == (($enable_value & $cut_value) | (($mask ^ $enable_value) & $read_value))} {
    set read_entry $net
    set read_polarity true
    break
  }
}
if {$read_entry eq ""} {
  error "no net of [plain_name [$read_flop getName]]/D's cone carries read_value\[1\] alone"
}

# The loads of that net that lead to read_data[1]
set read_cone [cone_nets $read_next]
set read_entry_loads {}
foreach load [loads_of $read_entry] {
  set inst [$load getInst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && ([$iterm getNet] in $read_cone || [$iterm getNet] eq $read_next)} {
      lappend read_entry_loads $load
    }
  }
}

# Release 3.0 reads 0 in bit 1 at the CONTROL address, whatever the other registers hold
set leaves [dict create]
for {set bit 0} {$bit < 12} {incr bit} {
  dict set leaves [[output_net [dict get $registers addr_$bit] QN] getName] 1
}
array unset ternary_memo
set at_control [net_ternary $read_entry $leaves]
if {$at_control ne [expr {$read_polarity eq "true" ? 0 : 1}]} {
  error "read_value\[1\] at the CONTROL address is $at_control on [plain_name [$read_entry getName]], not 0"
}
say "read_value\[1\] ($read_polarity): [plain_name [$read_entry getName]] into\
  [join [lmap load $read_entry_loads {plain_name [pin_name $load]}] {, }], 0 at the CONTROL address"
dict set classes hold_next [list $hold_next]
dict set classes read_value [list $read_entry]

# Spare groups with every role that the mapping needs unused: inputs on the group's
# own tie nets, outputs free, flop D tied
set roles {flop inv_0 inv_1 nand2_0 nand2_1 ao22 nor2_0 ao21 and2 or2 buf_0 buf_1}
proc clock_root {net} {
  for {set depth 0} {$depth < 30} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc unused {inst group} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ni {CLK SE SI}} {
      if {$net eq "NULL" || ![string match spare_${group}_tie_* [$net getName]]} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && $pin ne "QN" && $net ne "NULL" && [llength [loads_of $net]]} {
      return 0
    }
  }
  return 1
}

set groups [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(.+)_(flop_[01]|nand2_[01]|nor2_[01]|inv_[01]|ao22|ao21|and2|or2|xor2|buf_[01]|tiehi|tielo)$} \
      [$inst getName] -> group role]} continue
  if {![unused $inst $group]} continue
  if {[string match flop_* $role]} {
    if {[clock_root [[$inst findITerm CLK] getNet]] ne "clk_core"} continue
    if {[dict exists $groups $group flop] && $role eq "flop_1"} continue
    set role flop
  }
  dict set groups $group $role $inst
}
set candidates {}
dict for {group cells} $groups {
  if {[llength [lmap role $roles {expr {[dict exists $cells $role] ? [continue] : $role}}]]} continue
  lappend candidates $group
}
say "\n== Spare groups with the roles free: [llength $candidates] of [dict size $groups]"

# The mapping, in the order that the pins are joined: spare role, pin, and what drives
# it (a class of equal nets, of which the nearest is taken, or another spare's output)
set mapping {
  flop    D  {spare nor2_0}
  inv_0   A  {spare flop}
  nand2_0 A  {class write_commit}
  nand2_0 B  {class control_hit}
  inv_1   A  {spare nand2_0}
  ao22    A1 {spare inv_1}
  ao22    A2 {class wdata_1_n}
  ao22    B1 {spare nand2_0}
  ao22    B2 {spare flop}
  nor2_0  A  {class reset}
  nor2_0  B  {spare ao22}
  ao21    A1 {spare inv_0}
  ao21    A2 {class frame_error}
  ao21    B  {class hold_next}
}
if {$read_polarity eq "complemented"} {
  lappend mapping nand2_1 A {class control_hit} nand2_1 B {spare inv_0} and2 A {class read_value} and2 B {spare nand2_1}
  set read_role and2
} else {
  lappend mapping and2 A {class control_hit} and2 B {spare inv_0} or2 A {class read_value} or2 B {spare and2}
  set read_role or2
}
# The bad case swaps the enable mux's selects, which the proof below must reject
if {[info exists ::env(ECO_BAD_CASE)] && $::env(ECO_BAD_CASE)} {
  set mapping [concat {*}[lmap {role pin source} $mapping {
    if {$role eq "ao22" && $pin in {A1 B1}} {
      set source [expr {$pin eq "A1" ? {spare nand2_0} : {spare inv_1}}]
    }
    list $role $pin $source
  }]]
  say "Bad case: the enable mux's selects swapped on ao22 A1 and B1"
}
set moved_loads [list [list [$hold_flop findITerm D] ao21] {*}[lmap load $read_entry_loads {list $load $read_role}]]
set output_pins {flop QN inv_0 Y inv_1 Y nand2_0 Y nand2_1 Y ao22 Y nor2_0 Y ao21 Y and2 Y or2 Y buf_0 Y buf_1 Y}
set net_names {
  flop eco_stop_on_error_n inv_0 eco_stop_on_error nand2_0 eco_control_write_n inv_1 eco_control_write
  ao22 eco_stop_on_error_next_n nor2_0 eco_stop_on_error_next ao21 eco_hold_next nand2_1 eco_stop_read_n
  and2 eco_read_value_1 or2 eco_read_value_1 buf_0 eco_hold_delay_0 buf_1 eco_hold_delay_1
}
set functions {
  flop "stop_on_error register, value held true (QN is its complement)"
  inv_0 "stop_on_error"
  nand2_0 "!(write_commit & control_hit)"
  inv_1 "write_commit & control_hit"
  ao22 "complement of the enable mux: control write ? !access_wdata\[1\] : !stop_on_error"
  nor2_0 "stop_on_error next state: !rst & mux"
  ao21 "HOLD next state: stop_on_error & frame_error | release 3.0's"
  nand2_1 "!(control_hit & stop_on_error)"
}
if {$read_polarity eq "complemented"} {
  dict set functions and2 "!read_value\[1\]: release 3.0's & !(control_hit & stop_on_error)"
} else {
  dict set functions and2 "control_hit & stop_on_error"
  dict set functions or2 "read_value\[1\]: release 3.0's | control_hit & stop_on_error"
}

# The net that a source names for a group: the nearest of a class, or the spare's own
# output net, made where it has none
proc source_net {source cells point} {
  lassign $source kind name
  if {$kind eq "class"} {
    set best ""
    set nearest inf
    foreach net [dict get $::classes $name] {
      set length [reach $net $point]
      if {$length < $nearest} {
        set nearest $length
        set best $net
      }
    }
    return $best
  }
  set inst [dict get $cells $name]
  set iterm [$inst findITerm [dict get $::output_pins $name]]
  if {[$iterm getNet] ne "NULL"} {
    return [$iterm getNet]
  }
  set net [odb::dbNet_create [ord::get_db_block] [dict get $::net_names $name]]
  if {$net eq "NULL"} {
    error "net [dict get $::net_names $name] cannot be created"
  }
  $iterm connect $net
  dict lappend ::changes [$net getName] [list added [pin_name $iterm]]
  lappend ::created_nets $net
  return $net
}

# Wire of a group's mapping, estimated as the rectilinear distance from each spare pin
# to the nearest pin of its source, and from each moved load to its spare
proc mapping_length {cells} {
  set total 0
  foreach {role pin source} $::mapping {
    set point [centre [dict get $cells $role]]
    lassign $source kind name
    if {$kind eq "class"} {
      set nearest inf
      foreach net [dict get $::classes $name] {
        set nearest [expr {min($nearest, [reach $net $point])}]
      }
      incr total $nearest
    } else {
      incr total [distance $point [centre [dict get $cells $name]]]
    }
  }
  foreach moved $::moved_loads {
    lassign $moved iterm role
    incr total [distance [centre [$iterm getInst]] [centre [dict get $cells $role]]]
  }
  return $total
}

set ranked {}
foreach group $candidates {
  lappend ranked [list $group [mapping_length [dict get $groups $group]]]
}
set ranked [lsort -integer -index 1 $ranked]
foreach entry [lrange $ranked 0 4] {
  say [format "  %-16s %6s um of new wire, estimated" [lindex $entry 0] [microns [lindex $entry 1]]]
}
if {![llength $ranked]} {
  error "no spare group has the roles free"
}

# Read sign-off's extraction of the base at each corner, then the constraints again so
# that the port budgets follow the mean clock arrival
foreach corner $corners {
  set spef $::env(ECO_SPEF_DIR)/[string toupper $corner].spef
  if {![file exists $spef]} {
    error "no parasitics for corner $corner: $spef"
  }
  read_spef -corner $corner $spef
}
read_sdc $sdc_file
if {[lsort $corners] ne {ff ss}} {
  error "the stage times setup at ss and hold at ff, and has corners $corners"
}

# Slack of a pin's worst path, setup at SS and hold at FF, in ps, or "" with no path
proc pin_slack {pin kind} {
  set corner [expr {$kind eq "setup" ? "ss" : "ff"}]
  set delay [expr {$kind eq "setup" ? "max" : "min"}]
  set object [get_pins $pin]
  set side [expr {[regexp {/D$} $pin] && [string match SDFH* [get_property [get_cells [file dirname $pin]] ref_name]] \
    ? "-to" : "-through"}]
  set path [find_timing_paths -corner $corner -path_delay $delay $side $object]
  if {$path eq ""} {
    return ""
  }
  return [format %.1f [get_property $path slack]]
}

# The paths involved: the changed registers' inputs, and the pins where the mapping
# taps release 3.0's nets
set watched [list [plain_name [pin_name [$hold_flop findITerm D]]] [plain_name [pin_name [$read_flop findITerm D]]]]
foreach load $read_entry_loads {
  lappend watched [plain_name [pin_name $load]]
}
foreach class {write_commit control_hit wdata_1_n frame_error reset} {
  foreach net [dict get $classes $class] {
    set driver [driver_of $net]
    if {$driver ne ""} {
      lappend watched [plain_name [pin_name $driver]]
    }
  }
}
set watched [lsort -unique $watched]
proc slacks {pins} {
  set found [dict create]
  foreach pin $pins {
    dict set found $pin [list [pin_slack $pin setup] [pin_slack $pin hold]]
  }
  return $found
}
set before_extracted [slacks $watched]

# The same on placement estimates, against which the estimate after the mapping is taken
estimate_parasitics -placement
set before_estimated [slacks $watched]

# Join a pin to a net, noting the pins that each net gains and loses. Scan and clock
# pins are never moved.
set changes [dict create]
set created_nets {}
proc join_pin {iterm net} {
  set pin [[$iterm getMTerm] getName]
  set name [pin_name $iterm]
  if {$pin in {CLK SE SI}} {
    error "the mapping would move $name"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {$old eq $net} return
    dict lappend ::changes [$old getName] [list removed $name]

    # The spare flow makes the tie nets dont_touch, which bars taking a pin off them
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  dict lappend ::changes [$net getName] [list added $name]
  lappend ::undo $iterm $old
}

proc restore_dont_touch {cells} {
  foreach inst [dict values $cells] {
    $inst setDoNotTouch [expr {![string match SDFH* [[$inst getMaster] getName]]}]
  }
}

proc undo_mapping {} {
  foreach {old iterm} [lreverse $::undo] {
    set net [$iterm getNet]
    $net setDoNotTouch 0
    $iterm disconnect
    if {$old ne "NULL"} {
      set held [$old isDoNotTouch]
      $old setDoNotTouch 0
      $iterm connect $old
      $old setDoNotTouch $held
    }
  }
  foreach net $::created_nets {
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
  }
  set ::undo {}
  set ::created_nets {}
  set ::changes [dict create]
}

proc apply_mapping {cells} {
  set ::undo {}
  foreach inst [dict values $cells] {
    $inst setDoNotTouch 0
  }
  foreach {role pin source} $::mapping {
    set inst [dict get $cells $role]
    join_pin [$inst findITerm $pin] [source_net $source $cells [centre $inst]]
  }
  foreach moved $::moved_loads {
    lassign $moved iterm role
    join_pin $iterm [source_net [list spare $role] $cells [centre [$iterm getInst]]]
  }
}

# Put a spare buffer in front of a spare input pin
proc delay_pin {cells iterm buffer} {
  set inst [dict get $cells $buffer]
  join_pin [$inst findITerm A] [$iterm getNet]
  join_pin $iterm [source_net [list spare $buffer] $cells [centre $inst]]
}

# Estimate after the mapping: the slack on sign-off's extraction plus what the placement
# estimate moved. New paths (into the spare flop) have no extracted figure and keep the
# estimate.
proc estimate_after {pins} {
  estimate_parasitics -placement
  set after [dict create]
  foreach pin $pins {
    set estimated [list [pin_slack $pin setup] [pin_slack $pin hold]]
    set figures {}
    foreach kind {0 1} {
      set now [lindex $estimated $kind]
      if {[dict exists $::before_extracted $pin]} {
        set extracted [lindex [dict get $::before_extracted $pin] $kind]
        set placed [lindex [dict get $::before_estimated $pin] $kind]
        if {$now ne "" && $extracted ne "" && $placed ne ""} {
          set now [format %.1f [expr {$extracted + $now - $placed}]]
        }
      }
      lappend figures $now
    }
    dict set after $pin $figures
  }
  return $after
}

# Take the nearest group whose estimate meets the setup margin at SS; buffer its short
# paths at FF with the group's spare buffers
set chosen ""
foreach entry $ranked {
  set group [lindex $entry 0]
  set cells [dict get $groups $group]
  apply_mapping $cells
  set flop [dict get $cells flop]
  set endpoints [concat $watched [list [plain_name [pin_name [$flop findITerm D]]]]]
  set after [estimate_after $endpoints]
  set buffers_left {buf_0 buf_1}
  set short 1
  while {$short} {
    set short 0
    foreach endpoint [list [plain_name [pin_name [$flop findITerm D]]] [plain_name [pin_name [$hold_flop findITerm D]]] \
        [plain_name [pin_name [$read_flop findITerm D]]]] {
      set hold [lindex [dict get $after $endpoint] 1]
      if {$hold eq "" || $hold >= $hold_margin} continue
      set path [find_timing_paths -corner ff -path_delay min -to [get_pins $endpoint]]
      set spare_pin ""
      foreach pin [[$path path] pins] {
        if {[get_property $pin direction] ne "input" || [catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL"} continue
        if {[lsearch -exact [dict values $cells] [$iterm getInst]] >= 0} {
          set spare_pin $iterm
          break
        }
      }
      if {$spare_pin eq ""} {
        say "  $group: $endpoint at $hold ps of hold at FF on a path without spares, left as the base has it"
        continue
      }
      if {![llength $buffers_left]} {
        break
      }
      set buffers_left [lassign $buffers_left buffer]
      say "  $group: $endpoint at $hold ps of hold at FF, spare $buffer put in front of [plain_name [pin_name $spare_pin]]"
      delay_pin $cells $spare_pin $buffer
      set after [estimate_after $endpoints]
      set short 1
      break
    }
  }
  set worst_setup inf
  set worst_hold inf
  dict for {pin figures} $after {
    lassign $figures setup hold
    if {$setup ne ""} { set worst_setup [expr {min($worst_setup, $setup)}] }
    if {$hold ne ""} { set worst_hold [expr {min($worst_hold, $hold)}] }
  }
  if {$worst_setup >= $setup_margin && $worst_hold >= $hold_margin} {
    say "  $group: worst setup $worst_setup ps at SS, worst hold $worst_hold ps at FF, taken"
    set chosen $group
    break
  }
  say "  $group: worst setup $worst_setup ps at SS, worst hold $worst_hold ps at FF, not taken"
  undo_mapping
  restore_dont_touch $cells
}
if {$chosen eq ""} {
  error "no spare group meets $setup_margin ps of setup at SS and $hold_margin ps of hold at FF"
}
restore_dont_touch $cells
set used [dict create]
foreach {role pin source} $mapping {
  dict set used $role [dict get $cells $role]
}
foreach buffer {buf_0 buf_1} {
  if {[[[dict get $cells $buffer] findITerm A] getNet] ne "NULL" && ![string match spare_*_tie_* \
      [[[[dict get $cells $buffer] findITerm A] getNet] getName]]} {
    dict set used $buffer [dict get $cells $buffer]
  }
}

# Prove the changed register inputs against the patched RTL by exhaustive simulation
# over the registers that they read. The core reset, frame_error and read_value[1]
# stand as found above.
say "\n== Proof of group $chosen's mapping (exhaustive simulation)"
set flop_qn [output_net $flop QN]
proc prove {label net keys extra expected_script} {
  set count [expr {[llength $keys] + [llength $extra] / 2}]
  lassign [columns $count] column_list mask
  set leaves [register_leaves $keys [lrange $column_list 0 [expr {[llength $keys] - 1}]] $mask]
  foreach key $keys column [lrange $column_list 0 [expr {[llength $keys] - 1}]] {
    set value($key) $column
  }
  foreach {name nets} $extra column [lrange $column_list [llength $keys] end] {
    set value($name) $column
    foreach member $nets {
      lassign $member source polarity
      dict set leaves [$source getName] [expr {$polarity ? $column : $mask ^ $column}]
    }
  }
  set hit $mask
  for {set bit 0} {$bit < 12} {incr bit} {
    set hit [expr {$hit & ($mask ^ $value(addr_$bit))}]
  }
  set expected [expr "($expected_script) & \$mask"]
  if {[evaluate $net $leaves $mask] != $expected} {
    error "$label: the mapped netlist differs from the patched RTL"
  }
  say "  $label: equal over $count variables ([expr {1 << $count}] patterns)"
}
set address_keys {addr_0 addr_1 addr_2 addr_3 addr_4 addr_5 addr_6 addr_7 addr_8 addr_9 addr_10 addr_11}
set reset_leaves [lmap net $reset_nets {list $net 1}]
set stop_leaf [list [list $flop_qn 0]]
set frame_leaves [concat [list [list $frame_qn 0]] [lmap net $frame_nets {list $net 1}]]
prove "stop_on_error next state, [plain_name [pin_name [$flop findITerm D]]]" [[$flop findITerm D] getNet] \
  [concat {commit write wdata_1} $address_keys] [list rst $reset_leaves stop $stop_leaf] \
  {~$value(rst) & (($value(commit) & $value(write) & $hit & $value(wdata_1)) \
    | (~($value(commit) & $value(write) & $hit) & $value(stop)))}
prove "HOLD next state, [plain_name [pin_name [$hold_flop findITerm D]]]" [[$hold_flop findITerm D] getNet] \
  [concat {commit write wdata_0 hold} $address_keys] [list rst $reset_leaves stop $stop_leaf frame $frame_leaves] \
  {$value(rst) | ($value(stop) & $value(frame)) | ($value(commit) & $value(write) & $hit & $value(wdata_0)) \
    | (~($value(commit) & $value(write) & $hit) & $value(hold))}
set entry_leaf [list [list $read_entry [expr {$read_polarity eq "true"}]]]
prove "read_data\[1\] next state, [plain_name [pin_name [$read_flop findITerm D]]]" [[$read_flop findITerm D] getNet] \
  [concat {commit write read_data_1} $address_keys] [list value_1 $entry_leaf stop $stop_leaf] \
  {($value(commit) & ~$value(write) & ($value(value_1) | ($hit & $value(stop)))) \
    | (~($value(commit) & ~$value(write)) & $value(read_data_1))}

# Check the spare flop's scan and clock pins, and that the used cells' other inputs left
# their ties
foreach pin {SE SI CLK} {
  if {[[$flop findITerm $pin] getNet] eq "NULL"} {
    error "[plain_name [$flop getName]]/$pin is not connected"
  }
}
dict for {role inst} $used {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SE SI CLK}} continue
    if {[$iterm getNet] eq "NULL" || [string match spare_*_tie_* [[$iterm getNet] getName]]} {
      error "[plain_name [pin_name $iterm]] is still tied"
    }
  }
}

# Check that no cell was added, removed, moved or resized
set cells_after 0
foreach inst [$block getInsts] {
  incr cells_after
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    error "cell [plain_name $name] was added, moved or resized"
  }
}
if {$cells_after != [dict size $cells_before]} {
  error "[expr {[dict size $cells_before] - $cells_after}] cells were removed"
}

# Base layers of a net's wiring
proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set layers {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set bottom [[[$decoder getTechVia] getBottomLayer] getName]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set bottom [[[$decoder getVia] getBottomLayer] getName]
    } else {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        lappend layers [[$decoder getLayer] getName]
      }
      continue
    }
    regsub {^M} $bottom V via
    lappend layers $via
  }
  return [lsort -unique -command layer_order $layers]
}
proc layer_order {first second} {
  set rank {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9}
  expr {[lsearch $rank $first] - [lsearch $rank $second]}
}

# Kinds of the changed nets for the routing stage
set entries {}
set counts [dict create new 0 branch 0 moved 0 tie 0]
set scan_nets 0
say "\n== Changed nets (kind, pins added, pins removed, base layers)"
dict for {name pins} $changes {
  set net [$block findNet $name]
  set added [lsort -unique [lmap change $pins {expr {[lindex $change 0] eq "added" ? [lindex $change 1] : [continue]}}]]
  set removed [lsort -unique [lmap change $pins {expr {[lindex $change 0] eq "removed" ? [lindex $change 1] : [continue]}}]]
  set both [lmap pin $added {expr {$pin in $removed ? $pin : [continue]}}]
  set added [lmap pin $added {expr {$pin in $both ? [continue] : $pin}}]
  set removed [lmap pin $removed {expr {$pin in $both ? [continue] : $pin}}]
  if {![llength $added] && ![llength $removed]} continue
  if {$net in $created_nets} {
    set kind new
    set layers {}
  } else {
    set layers [wire_layers $net]
    if {[string match spare_*_tie_* $name]} {
      set kind tie
    } elseif {[llength $removed]} {
      set kind moved
    } else {
      set kind branch
    }
  }
  set scan [expr {$net eq $flop_qn && $kind ne "new"}]
  incr scan_nets $scan
  dict incr counts $kind
  lappend entries [json::write object name [json::write string $name] kind [json::write string $kind] \
    scan [expr {$scan ? "true" : "false"}] \
    pins_added [json::write array {*}[lmap pin $added {json::write string $pin}]] \
    pins_removed [json::write array {*}[lmap pin $removed {json::write string $pin}]] \
    base_layers [json::write array {*}[lmap layer $layers {json::write string $layer}]]]
  say [format "  %-44s %-7s +%s -%s %s" [plain_name $name] $kind [join [lmap pin $added {plain_name $pin}] ,] \
    [join [lmap pin $removed {plain_name $pin}] ,] [expr {[llength $layers] ? [join $layers ,] : "-"}]]
}
set tie_nets [dict get $counts tie]
set signal_nets [expr {[llength $entries] - $tie_nets - $scan_nets}]
say "Changed nets: [llength $entries] (new [dict get $counts new], branch [dict get $counts branch],\
  moved [dict get $counts moved], tie $tie_nets); plan for nets_rerouted: $signal_nets signal nets joined +\
  $tie_nets tie nets + $scan_nets scan net = [llength $entries]"

# New nets' estimated wire: the rectilinear span of their pins, at the flow's signal RC
say "\n== New nets, estimated wire (half perimeter of the pins, 0.173 fF and 32 ohm a micron)"
foreach net $created_nets {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set driver [driver_of $net]
  say [format "  %-28s %-26s %5.1f um %5.2f fF %5.2f ps wire RC" [$net getName] \
    [[[$driver getInst] getMaster] getName] $length [expr {0.173 * $length}] \
    [expr {0.5 * 0.0323 * 0.173 * $length * $length}]]
}

# Timing before and after
say "\n== Timing at 1.081 ns: setup at SS and hold at FF in ps, worst path through or into each pin"
say [format "  %-44s %9s %9s %9s %9s" pin "setup" "after" "hold" "after"]
dict for {pin figures} $after {
  set before [expr {[dict exists $before_extracted $pin] ? [dict get $before_extracted $pin] : {- -}}]
  say [format "  %-44s %9s %9s %9s %9s" $pin {*}[lmap figure [list [lindex $before 0] [lindex $figures 0] \
    [lindex $before 1] [lindex $figures 1]] {expr {$figure eq "" ? "-" : $figure}}]]
}
say "Before: sign-off's extraction of the base. After: that plus the change in the placement estimate; the spare\
  flop's input has only the estimate."

# Spares used
say "\n== Spares used in group $chosen"
set spare_entries {}
dict for {role inst} $used {
  set function [expr {[dict exists $functions $role] ? [dict get $functions $role] : "hold delay"}]
  lassign [centre $inst] x y
  say [format "  %-24s %-20s (%s, %s) %s" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y] $function]
  regexp "^spare_${chosen}_(.+)\$" [$inst getName] -> spare_role
  lappend spare_entries [json::write object name [json::write string [$inst getName]] role [json::write string $spare_role] \
    master [json::write string [[$inst getMaster] getName]] function [json::write string $function]]
}

# Write the list for the routing stage, the report and the database
set file [open $::env(ECO_NETS_JSON) w]
puts $file [json::write object \
  start_db [json::write string [file normalize $::env(ECO_START_DB)]] \
  group [json::write string $chosen] \
  nets_rerouted [llength $entries] \
  plan [json::write object signal_nets $signal_nets tie_nets $tie_nets scan_nets $scan_nets] \
  spares [json::write array {*}$spare_entries] \
  nets [json::write array {*}$entries]]
close $file
set file [open $reports/eco_spares.txt w]
puts $file "# STOP_ON_ERROR mapped onto spare group $chosen of [file tail $::env(ECO_START_DB)], written by eco/scripts/eco_spares.tcl"
puts $file [join $report_lines \n]
close $file
write_db $::env(ECO_OUTPUT_DB)
if {[info exists ::env(ECO_MAPPED_NETLIST)]} {
  write_verilog $::env(ECO_MAPPED_NETLIST)
}
puts "ECO spares: group $chosen, [dict size $used] spares, [llength $entries] nets changed, in [expr {[clock seconds] - $started}] s"
