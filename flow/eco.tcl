# Timing ECO on the routed database: slew, setup and hold at func slow, then hold at func fast, on extracted
# parasitics. The last round routes the chip again.
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/backend.tcl
set scene $::env(ECO_SCENE)
regexp {^(.*)_(slow|fast)$} $scene -> mode corner
read_mode $build/$::env(ECO_FROM).odb $mode $corner
set block [ord::get_db_block]
extract_routed $corner eco_$scene
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
remove_fillers
set_repair_dont_use

# The diodes beside the SRAMs load their output pins after repair, and sign-off read up to 129 fF on FIFO read
# data against the 64 fF limit. Buffer removal crashed setup repair (signal 11 in UnbufferMove) on these
# parasitics, so setup repair only sizes cells and swaps pins.
if {$corner == "slow"} {
  repair_design
  if {$setup_before < 0} {
    repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal
  }
} else {
  puts "delayed [delay_scan_inputs $::env(HOLD_MARGIN) eco_$scene] scan inputs"
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

set summary [open $reports/eco_$scene.txt w]
puts $summary [format "%s: setup %.3f ns, hold %.3f ns before, on extracted parasitics" $scene $setup_before $hold_before]
puts $summary [format "%s: setup %.3f ns, hold %.3f ns after, with the new cells' nets estimated" $scene \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# Routing again
# A detailed route of only the touched nets stopped on wires read back from the routed database
# (DRT-1010, non-orthogonal wires on nets that were not touched), so the last round removes every signal wire
# and routes the chip again from a new global route.
if {$scene == "func_fast"} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # Layer adjustments as in the route stage
  foreach {layer adjustment} {Metal2 0.65 Metal3 0.5 Metal4 0.1 Metal5 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_report_file $reports/eco_congestion.rpt
  filler_placement $::env(FILL_CELLS)
  connect_all_supplies
  set_thread_count $::env(ROUTE_THREADS)
  proc route_detail {} {
    global reports
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  }
  route_detail
  set rounds 0
  while {[set antennas [check_antennas -report_file $reports/eco_antennas.rpt]] > 0 && $rounds < 3} {
    remove_fillers
    repair_antennas sg13g2_antennanp
    filler_placement $::env(FILL_CELLS)
    connect_all_supplies
    route_detail
    incr rounds
  }
  set markers 0
  if {[file exists $reports/eco_drc.rpt]} {
    set file [open $reports/eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  puts $summary "routed again: router DRC markers $markers, antenna violations $antennas after $rounds repair rounds"
}
close $summary
write_db $build/eco_$scene.odb
