# Core ring, stripes, follow-pins and the SRAM grids
source $::env(FLOW_DIR)/common.tcl
read_db $build/floorplan.odb

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid on the top metals, fed from the core supply pads
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} \
  -widths $::env(CORE_RING_WIDTH) -spacings $::env(CORE_RING_SPACING) \
  -core_offsets $::env(CORE_RING_OFFSET) -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(STRIPE_WIDTH) \
  -pitch $::env(STRIPE_PITCH) -offset [expr {$::env(STRIPE_PITCH) / 4}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(STRIPE_WIDTH) \
  -pitch $::env(STRIPE_PITCH) -offset [expr {$::env(STRIPE_PITCH) / 4}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 straps across the Metal4 supply pins, joined to TopMetal1
define_pdn_grid -name sram -macro -cells [list $::env(BANK_MACRO) $::env(FIFO_MACRO)] \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $::env(MACRO_STRAP_WIDTH) \
  -pitch $::env(MACRO_STRAP_PITCH) -offset [expr {$::env(MACRO_STRAP_PITCH) / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Every supply pin on the grid
set unconnected [unconnected_supply_pins]
if {[llength $unconnected]} {
  error "[llength $unconnected] supply pins unconnected, first [lindex $unconnected 0]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/power_grid_$net.rpt
}

write_db $build/pdn.odb
