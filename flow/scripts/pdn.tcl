# rdo_ranker power grid

source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $build_dir/2_3_pins.odb
design_settings

# Connect supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Check every supply pin is on its net
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

# Draw cell rails on M1 and M2
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Draw the M8 and M9 mesh, whose M9 straps are the block's supply pins. No strap runs
# on M3 to M7: the rails reach M9 through via stacks. Each M8 strap runs midway between
# two rails, because one over a rail of the other net would block that rail's stacks
# along its whole length.
add_pdn_stripe -grid core -layer M8 -width 0.08 -spacing 5.32 -pitch 10.8 -offset 2.835
add_pdn_stripe -grid core -layer M9 -width 0.96 -spacing 1.74 -pitch 5.4 -offset 1.35

# Stack vias up to M9. Two cuts a level keep each stack's pads on M3 to M7 short, so
# that they block few vertical tracks, and the cut pitch keeps V6 and V8 arrays at the
# deck's spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the SRAMs' M4 stripes to the M9 straps above them. The grid's halo stays inside
# the row halo, so that the first rail beside a macro keeps its stacks.
define_pdn_grid -name sram -macro -voltage_domains CORE \
  -cells {fakeram_256x128 fakeram7_128x64 fakeregfile_64x64} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch 0.114 -max_columns 2

pdngen

# Check the grid reaches every tap, end cap and macro; cells follow after placement
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $build_dir/2_4_pdn.odb
