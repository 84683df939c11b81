# Final database, DEF and netlist, with the placement and supply checks
source $::env(FLOW_DIR)/common.tcl
read_timing_libraries
read_db $build/eco_clock.odb
connect_all_supplies

check_placement -verbose
set unconnected [unconnected_supply_pins]
if {[llength $unconnected]} {
  error "[llength $unconnected] supply pins unconnected, first [lindex $unconnected 0]"
}

report_design_area > $reports/final_area.txt
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
