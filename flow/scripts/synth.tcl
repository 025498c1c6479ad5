# rdo_ranker synthesis

yosys -import
set top rdo_ranker
set out_dir $::env(SYNTH_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Unpack the slow LVT views, which ABC cannot read compressed
set libs {}
foreach group {AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120} {
  set unpacked $out_dir/asap7sc7p5t_$group.lib
  exec gzip -dc $lib_dir/asap7sc7p5t_$group.lib.gz > $unpacked
  lappend libs $unpacked
}
set seq_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
lappend libs $seq_lib

# Read cells and macros as black boxes
foreach lib $libs {
  read_liberty -lib $lib
}
set macro_libs {}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeregfile_64x64} {
  lappend macro_libs $lib_dir/$macro.lib
  read_liberty -lib $lib_dir/$macro.lib
}

# Elaborate one module per instance
read_slang --threads 1 --keep-hierarchy --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Drop assertions
chformal -remove
delete t:\$print

# Map to generic gates with the coarse steps of Yosys's synth run by hand, to add
# -nowiden to memory. A widened array stores several elements in one word, and its flops
# would be named after the wrong element (rank[0][7] for rank[2][1]), which the RTL
# comparison cannot pair. Every module stays apart until the end, so that each register
# and each lane group keeps its instance path: the lane check and the crossing
# constraints find cells by those names.
yosys proc
check
opt_expr
opt_clean
check
opt -nodffe -nosdff
fsm
opt
wreduce
peepopt
opt_clean

# Count cells of one type in each module, with the sum of a width parameter. Module
# names hold no slash, but cell names can.
proc count_cells {type width} {
  set counts [dict create]
  foreach name [split [string trim [tee -q -s result.string select -list t:$type]] \n] {
    set split_at [string first / $name]
    set module [string range $name 0 [expr {$split_at - 1}]]
    set cell [string range $name [expr {$split_at + 1}] end]
    dict lappend counts $module [rtlil::get_param -uint $module $cell $width]
  }
  return $counts
}
set multipliers [count_cells {$mul} Y_WIDTH]

booth
alumacc
share
opt
memory -nomap -nowiden
opt_clean

# Count adders and full adders on a copy with the sums of products unpacked, as the
# mapping below unpacks them
design -save coarse
maccmap
set adders [count_cells {$alu} Y_WIDTH]
set full_adders [count_cells {$fa} WIDTH]
design -load coarse
set arithmetic [open $out_dir/arithmetic_by_module.txt w]
foreach {kind counts} [list multipliers $multipliers adders $adders full_adders $full_adders] {
  dict for {module widths} $counts {
    puts $arithmetic "$kind $module [llength $widths] [tcl::mathop::+ {*}$widths]"
  }
}
close $arithmetic

# Map the rest
opt -fast -full
memory_map
opt -full

# Map the carry-save trees' full and half adders onto the kit's FAx1 and HAxp5, and
# the adders and comparators as Brent-Kung prefix trees, in every unit. The paths of
# trial area-v3, mapped so, kept at least +2.4 ps at SS after the tree's timing repair
# in every unit (the ACS loop +18.1 ps), and +4.7 ps on the global routes against
# +5.1 ps for release 1.1's Kogge-Stone and gate-level mapping, with 25,400 fewer cells.
maccmap
techmap -map $::env(FLOW_HOME)/platforms/asap7/yoSys/cells_adders_L.v
techmap
opt -fast
hierarchy -check
stat
check
opt -purge

# Name flops exactly after their register bits, and give the _reg suffix to the wires
# instead. The RTL comparison pairs registers by these names. Yosys keeps the suffix on
# a flop that drives a port.
splitnets
yosys rename -wire -move-to-cell -suffix _reg t:\$_*DFF*

# Map flops. DFFHQx4 has no scan twin, and an asynchronous reset would have none either.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# Map logic for the core period
set constr [open $out_dir/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 3.898"
close $constr
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
abc -script $::env(FLOW_DIR)/scripts/abc.script {*}$lib_args {*}$dont_use_args \
  -constr $out_dir/abc.constr -D $::env(CORE_PERIOD_PS)
splitnets
opt_clean -purge

# Count cells by module
set stat_args $lib_args
foreach lib $macro_libs {
  lappend stat_args -liberty $lib
}
tee -o $out_dir/cells_by_module.json stat -json {*}$stat_args
tee -o $out_dir/cells_by_module.txt stat {*}$stat_args

# Flatten with instance paths in cell names. Flatten leaves the cells of a module
# private names such as $flatten\u_lane0.\u_acs0.$abc$..., which write_verilog would
# replace by bare numbers, so they are renamed to the path and their number first.
# The listing is split by line because a Tcl list would eat its backslashes.
flatten
yosys cd $top
set renamed 0
foreach cell [split [string trim [tee -q -s result.string select -list c:*]] \n] {
  set name [string range $cell [string length $top/] end]
  if {[regexp {^\$flatten(.*?)\.\$.*\$(\d+)$} $name -> path id]} {
    set path [string map [list \\ ""] $path]
    tee -q rename $name "\\$path._${id}_"
    incr renamed
  } elseif {[regexp {^([^$].*)\[(\d+)\]_reg$} $name -> register bit]} {
    tee -q rename $name "\\${register}_reg\[$bit\]"
  }
}
yosys cd
puts "Renamed $renamed cells with their instance path"
opt_clean -purge

# Tie constants and buffer feed-throughs
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Check and write the netlist
tee -o $out_dir/check.txt check -assert -mapped
tee -o $out_dir/stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$top.v
