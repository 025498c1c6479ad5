# rdo_ranker detailed placement

source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $build_dir/3_1_place_global.odb
design_settings

# Place the spare groups, fixed, before the ports are buffered and the cells legalized
source $::env(FLOW_DIR)/scripts/spares.tcl

# Put each quantizer step product register on the gate that drives its D pin. The
# multiplier into them is the block's longest stage, and global placement can leave the
# registers at their loads, up to 90 um away. Their outputs have over 140 ps to spare,
# so the wire goes there, where repair_design below buffers it.
set block [ord::get_db_block]
set registers 0
set moved 0
foreach inst [$block getInsts] {
  if {![string match u_lane*.u_quant_candidates.step_product_n* [$inst getName]]} {
    continue
  }
  incr registers
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      $inst setLocation {*}[[$iterm getInst] getLocation]
      incr moved
    }
  }
}
puts "Step product registers placed at their D drivers: $moved of $registers"
if {$registers != 58 || $moved != $registers} {
  error "expected 58 step product registers, each with one D driver"
}

# Buffer the ports and repair slew, capacitance and fanout at the slow corner
buffer_ports
estimate_parasitics -placement
repair_design

# Legalize. The lane regions keep other cells out, so a repair buffer that lands in a
# region may have to move half a region's width to leave it.
detailed_placement -max_displacement 80
optimize_mirroring
check_placement -verbose

# Connect the new buffers' supplies and check every cell reaches the grid
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build_dir/3_2_place_detail.odb
