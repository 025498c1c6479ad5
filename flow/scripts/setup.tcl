# OpenROAD session setup

set_thread_count 8
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set flow_dir $::env(FLOW_DIR)
set build_dir $::env(BUILD_DIR)
set sdc_file $::env(FLOW_SDC)

# Read the physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram7_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}

# Read the LVT and SLVT views and the SRAM views at each corner of the stage: the slow
# one alone up to placement, slow and fast from the clock tree on. Each output-pin timing
# group of the kit draws a warning, so those are silenced.
suppress_message STA 1212
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "ss"}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  set kit_corner [string toupper $corner]
  foreach flavour {LVT SLVT} {
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_AO_${flavour}_${kit_corner}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${kit_corner}_nldm_220122.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_OA_${flavour}_${kit_corner}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${kit_corner}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SEQ_${flavour}_${kit_corner}_nldm_220123.lib
  }
  foreach macro {fakeram_256x128 fakeram7_128x64 fakeregfile_64x64} {
    read_liberty {*}$corner_option $lib_dir/$macro.lib
  }
}

# Settings that need the loaded design
proc design_settings {} {
  # Read constraints, stopping on a name that matches nothing
  utl::teeStringBegin
  read_sdc $::sdc_file
  set messages [utl::teeStringEnd]
  if {[regexp {STA-0(349|351|354|361|363|366|471)} $messages]} {
    error "the constraints name an object that does not exist"
  }

  # Set wire parasitics. The platform gives M8 and M9 no resistance, which stops any
  # drop analysis, so they take the extraction rules' values.
  source $::platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  # Time clock wires as M5, where the tree is routed, in place of the platform's average
  # of 51 ohm/um, which made the tree's leaf wires look slower than the extracted ones
  set_wire_rc -clock -layer M5

  # Limit the resizer to the synthesis cells and scan flops. SLVT stays out of repair
  # until timing repair needs it, so that its share stays under 25%.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQ* DFFASRHQN* DFFLQ* SDFL* *_ASAP7_75t_SL}

  # Build trees on the scan enable and reset nets, not chains
  set_max_fanout 24 [current_design]

  # Route signals on M2 to M7, clocks from M4
  if {[[ord::get_db_block] getRows] ne ""} {
    set_routing_layers -signal M2-M7 -clock M4-M7
  }
}
