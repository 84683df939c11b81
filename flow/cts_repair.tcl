# Timing repair on the clock trees: setup at func slow, functional hold at both corners, then scan hold
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/backend.tcl
set scene $::env(REPAIR_SCENE)

# Hold repair in a session of one corner cannot see the slow corner's setup, and put delay cells on the mode
# loops' paths (0.5 ns at the slow corner). Functional hold is therefore repaired with both corners loaded. In
# scan_shift such a session found hold misses at every flop and gave up, so scan hold is repaired one corner at a
# time, as before.
if {$scene == "func"} {
  read_mode_corners $build/$::env(REPAIR_FROM).odb func
} else {
  regexp {^(.*)_(slow|fast)$} $scene -> mode corner
  read_mode $build/$::env(REPAIR_FROM).odb $mode $corner
}
estimate_parasitics -placement
set cells_before [llength [[ord::get_db_block] getInsts]]
set_repair_dont_use

# repair_design leaves nets held by case analysis alone, and test_mode and scan_en reach across the die, so they
# are released for it.
if {$scene == "func_slow"} {
  unset_case_analysis [get_ports {test_mode scan_en}]
  repair_design
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  repair_timing -setup
  puts "removed [remove_buffer_chains] chained rebuffer cells"
  estimate_parasitics -placement
  repair_timing -setup -skip_buffering
} else {
  puts "delayed [delay_scan_inputs $::env(HOLD_MARGIN) $scene] scan inputs"
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

set summary [open $reports/cts_repair_$scene.txt w]
puts $summary "$scene: [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] cells added, hold cells in all [llength [get_cells -quiet hold*]]"
puts $summary [format "cell and macro area %.0f um2, %.1f%% of the rows" [expr {1e12 * [rsz::design_area]}] [expr {100 * [rsz::utilization]}]]
close $summary
if {$scene == "func_slow"} {
  report_macro_clocks $reports/cts_sram_clocks.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical_$scene.rpt

write_db $build/cts_$scene.odb
