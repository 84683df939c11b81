# Global placement of the scan netlist, before the chains are stitched
source $::env(FLOW_DIR)/common.tcl
read_timing_libraries
read_db $build/place_scan.odb
set_layer_parasitics

# Timing-driven placement stays off: the chains are stitched after this step and the
# unstitched scan inputs would leave it timing an incomplete netlist.
global_placement -skip_io -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

write_db $build/place_global.odb
