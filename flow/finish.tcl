# Final database, DEF and netlist, with the placement and supply checks
source $::env(FLOW_DIR)/common.tcl
read_timing_libraries
read_db $build/eco.odb
connect_all_supplies

# Bond pads of the reserved pads
# A reserved pad and its bond pad touch on their pad pins, which have no net, and LVS reads the touching pins as a
# short. Each pair gets a net of its own.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set bond [$block findInst IO_BOND_[$inst getName]]
  set pad [$inst findITerm pad]
  if {$bond == "NULL" || $pad == "NULL" || [$pad getNet] != "NULL"} {
    continue
  }
  set net [odb::dbNet_create $block [$inst getName]_bond]
  $pad connect $net
  [$bond findITerm pad] connect $net
  puts "bond pad net [$net getName]"
}

check_placement -verbose
set unconnected [unconnected_supply_pins]
if {[llength $unconnected]} {
  error "[llength $unconnected] supply pins unconnected, first [lindex $unconnected 0]"
}

report_design_area > $reports/final_area.txt
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
