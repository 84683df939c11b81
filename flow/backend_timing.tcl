# Timing of a stage's database in one mode at one corner, with that corner's libraries alone
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/backend.tcl
set stage $::env(TIMING_STAGE)
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
read_mode $build/$stage.odb $mode $corner
if {$stage == "cts"} {
  estimate_parasitics -placement
} else {
  extract_routed $corner ${stage}_$corner
}
set name ${stage}_${mode}_$corner

# Slack per clock, setup and hold
proc clock_slack {clock delay} {
  set wns ""
  set tns 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay $delay -to [get_clocks $clock] -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$wns == "" || $slack < $wns} {
      set wns $slack
    }
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr failing
    }
  }
  if {$wns == ""} {
    return [format "%-12s %-5s no paths" $clock $delay]
  }
  return [format "%-12s %-5s WNS %8.3f ns  TNS %10.3f ns  failing %6d" $clock $delay $wns $tns $failing]
}

set summary [open $reports/${name}_timing.txt w]
foreach clock [all_clocks] {
  foreach delay {max min} {
    set line [clock_slack [get_name $clock] $delay]
    puts $line
    puts $summary $line
  }
}
close $summary
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $reports/${name}_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $reports/${name}_hold.rpt

# TX window at the forwarded clock
# A later tx_clk_out gains setup slack and loses as much hold slack, so the slack on each side, over one delay
# cell's delay at this corner, bounds how many cells the delay line can gain or lose.
if {$mode == "func"} {
  set outputs [get_ports {tx_data[*] tx_valid}]
  set setup [get_property [lindex [find_timing_paths -path_delay max -to $outputs] 0] slack]
  set hold [get_property [lindex [find_timing_paths -path_delay min -to $outputs] 0] slack]
  set chain {}
  foreach cell [get_cells -filter "ref_name == sg13g2_dlygate4sd3_1 && name =~ *u_clock_delay*"] {
    lappend chain [get_full_name $cell]
  }
  set chain [lsort -dictionary $chain]
  set first [lindex $chain 0]
  set last [lindex $chain end]
  set chain_delay [expr {[get_property [get_pins $last/X] arrival_max_rise] - [get_property [get_pins $first/A] arrival_max_rise]}]
  set cell_delay [expr {$chain_delay / [llength $chain]}]
  set report [open $reports/${stage}_tx_window_$corner.txt w]
  puts $report [format "corner %s: TX output setup slack %.3f ns, hold slack %.3f ns" $corner $setup $hold]
  puts $report [format "delay line %d cells, %.3f ns, %.3f ns a cell" [llength $chain] $chain_delay $cell_delay]
  puts $report [format "cells that may be added %d, removed %d" \
    [expr {int(floor($hold / $cell_delay))}] [expr {int(floor($setup / $cell_delay))}]]
  close $report
  report_checks -path_delay min_max -to $outputs -format full_clock_expanded -digits 3 > $reports/${stage}_tx_paths_$corner.rpt
}
