# Repair, detailed placement and the placed checks and timing
source $::env(FLOW_DIR)/common.tcl
read_timing_libraries
read_db $build/place_stitched.odb
connect_all_supplies
set_layer_parasitics
set failures {}

# Functional constraints at the slow corner, 5% OCV on cells and nets
read_sdc $::env(FUNC_SDC)
set derate $::env(OCV_DERATE)
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early [expr {1.0 - $derate}] $kind
  set_timing_derate -late [expr {1.0 + $derate}] $kind
}

# Electrical repair on the global placement, then legal rows
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Macros on the manufacturing grid, inside the core, apart from each other
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro [$inst getName] is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] is outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other != $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# Every supply pin on the grid
connect_all_supplies
set unconnected [unconnected_supply_pins]
if {[llength $unconnected]} {
  lappend failures "[llength $unconnected] supply pins unconnected, first [lindex $unconnected 0]"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/power_grid_$net.rpt} message]} {
    lappend failures "supply $net: $message"
  }
}

# Every endpoint constrained and every register clocked
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_report [sta::redirect_string_end]
set report [open $reports/place_check_setup.rpt w]
puts $report $setup_report
close $report
foreach line [split $setup_report \n] {
  if {[regexp {^Warning: (.*)$} $line -> message]} {
    puts "check_setup: $message"
    if {[regexp {unconstrained endpoints|no clock} $message]} {
      lappend failures "check_setup: $message (see $reports/place_check_setup.rpt)"
    }
  }
}

# Slack per clock and the worst paths
set summary [open $reports/place_summary.txt w]
set all_wns ""
set all_tns 0.0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set total 0.0
  set wns ""
  foreach path [find_timing_paths -path_delay max -to [get_clocks $name] -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$wns == "" || $slack < $wns} {
      set wns $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  if {$wns == ""} {
    set line [format "%-12s no paths" $name]
  } else {
    set line [format "%-12s WNS %8.3f ns  TNS %10.3f ns" $name $wns $total]
    if {$all_wns == "" || $wns < $all_wns} {
      set all_wns $wns
    }
    set all_tns [expr {$all_tns + $total}]
  }
  puts $line
  puts $summary $line
}
set line [format "%-12s WNS %8.3f ns  TNS %10.3f ns" all $all_wns $all_tns]
puts $line
puts $summary $line
puts $summary [format "cell and macro area %.0f um2, %.1f%% of the rows" [expr {1e12 * [rsz::design_area]}] [expr {100 * [rsz::utilization]}]]
close $summary

report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 \
  > $reports/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

write_db $build/place.odb

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  exit 1
}
