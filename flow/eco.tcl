# Timing ECO on the routed database, which keeps its routing
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/backend.tcl
set step $::env(ECO_STEP)
set from $::env(ECO_FROM)
set block ""

# Extracted parasitics of both corners as SPEF files, with sign-off's capacitance factors
# extract_parasitics rewrites every signal wire of the session's database: it joins the router's two-point paths
# into paths with turns and drops the patch rectangles. The detailed router reads a turn whose next point carries
# an extension as one diagonal segment (DRT-1010), so a session that extracts never writes its database, and the
# repair sessions read the SPEF files instead.
proc write_corner_spefs {name} {
  global build
  foreach {corner factor} {slow 1.12 fast 0.88} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef $build/${name}_$corner.spef
  }
}

proc slack_line {label} {
  set line [format "%-40s setup WNS %7.3f TNS %9.3f ns, hold WNS %7.3f TNS %9.3f ns" $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
  puts $line
  return $line
}

# SRAM inputs over their slew limit get a stronger driver of the same kind
# Repair left the placement's buf_2 drivers of eight FIFO address and data pins as they were, 250 um from the
# pins across the halo, with 0.65 to 0.77 ns of slew at the slow corner against the macro's 0.595 ns. A driver
# with no stronger cell of its kind keeps only the SRAM pin and its diode, and its other loads (a scan chain's next
# flop 420 um away, for one bank register) go behind a buffer beside it.
proc stronger_cell {name size} {
  if {![regexp {^(.*)_(\d+)$} $name -> kind strength]} {
    return ""
  }
  set best ""
  foreach candidate [lsort -integer -decreasing {1 2 4 8 16}] {
    if {$candidate > $strength && $candidate <= $size && $best == ""
        && [[ord::get_db] findMaster ${kind}_$candidate] != "NULL"} {
      set best ${kind}_$candidate
    }
  }
  return $best
}

proc resize_macro_input_drivers {size} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13*" *] -filter "direction == input"] {
    dict set pins [get_full_name $pin] $pin
  }
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 3
  set text [sta::redirect_string_end]
  set resized 0
  set handled {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> name] || ![dict exists $pins $name]} {
      continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects [dict get $pins $name]] -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    if {[dict exists $handled [get_full_name $cell]]} {
      continue
    }
    dict set handled [get_full_name $cell] 1
    set master [get_property $cell ref_name]
    set stronger [stronger_cell $master $size]
    if {$stronger != ""} {
      puts "$name: [get_full_name $cell] $master to $stronger"
      replace_cell $cell $stronger
      incr resized
      continue
    }
    set others {}
    foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      set load_master [get_property [get_cells -of_objects $load] ref_name]
      if {![string match RM_IHPSG13* $load_master] && $load_master != "sg13g2_antennanp"} {
        lappend others $load
      }
    }
    if {![llength $others]} {
      puts "$name: [get_full_name $cell] ($master) has no stronger cell of its kind and no other load"
      continue
    }
    set buffer sram_input_buffer_${resized}_
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $others -buffer_name $buffer
    set location [[sta::sta_to_db_inst $cell] getLocation]
    set inst [sta::sta_to_db_inst [get_cells ${buffer}*]]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    puts "$name: [llength $others] other loads of [get_full_name $cell] behind [$inst getName]"
    incr resized
  }
  return $resized
}

# Signal nets without a wire, which the detailed router will route
proc unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] == "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      incr count
    }
  }
  return $count
}

proc placed_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::env(FILL_CELLS)} {
      incr count
    }
  }
  return $count
}

proc route_changed_nets {name} {
  global reports
  set_thread_count $::env(ROUTE_THREADS)
  detailed_route -output_drc $reports/${name}_drc.rpt -verbose 1
}

proc drc_markers {name} {
  global reports
  if {![file exists $reports/${name}_drc.rpt]} {
    return 0
  }
  set file [open $reports/${name}_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $markers
}

if {$step == "extract"} {
  read_mode $build/$from.odb func slow
  write_corner_spefs $from
  exit
}

if {$step == "timing"} {
  set mode $::env(ECO_MODE)
  set corner $::env(ECO_CORNER)
  read_mode $build/$from.odb $mode $corner
  extract_routed $corner ${from}_timing_$corner
  set report [open $reports/eco_timing_${from}_${mode}_$corner.txt w]
  puts $report [slack_line "$from.odb $mode $corner"]
  close $report
  report_checks -path_delay min_max -group_path_count 5 -sort_by_slack -digits 3 > $reports/eco_timing_${from}_${mode}_$corner.rpt
  exit
}

# Repair sessions: setup and slew at func slow, then hold at both corners in each mode
set to $::env(ECO_TO)
set mode $::env(ECO_MODE)
if {$step == "setup"} {
  read_mode $build/$from.odb $mode slow
} else {
  read_mode_corners $build/$from.odb $mode
}
set block [ord::get_db_block]

# The incremental global route below starts from a global route of the whole netlist. It writes new guides but
# leaves every wire as it is.
# The adjustments are those of flow/route.tcl.
foreach {layer adjustment} {Metal2 0.6 Metal3 0.5 Metal4 0.0 Metal5 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/${to}_congestion.rpt

# Nets keep their extracted parasitics, and those that repair changes are estimated from the placement. With no
# source of estimates set, repair fell back on wire load models, which gave the changed nets almost no wire:
# setup repair reported +0.001 ns, and the extraction after routing -0.240 ns. Estimating every net first and
# reading the SPEF files over that stopped repair on EST-0104 (inconsistent parasitics state).
if {$step == "setup"} {
  read_spef $build/${from}_slow.spef
} else {
  read_spef -corner slow $build/${from}_slow.spef
  read_spef -corner fast $build/${from}_fast.spef
}
est::set_parasitics_src placement
set before [slack_line "$to before, extracted"]
remove_fillers
set_repair_dont_use
set cells_before [placed_cells]

# Every change from here to the legalized placement marks its nets for the incremental global route, which takes
# their wires away so that the detailed router routes them again. Cells that repair_design resized outside such
# a window kept their old wires, and the detailed router stopped on their unconnected pins (DRT-0206).
global_route -start_incremental
if {$step == "setup"} {
  puts "resized the drivers of [resize_macro_input_drivers 8] SRAM inputs"
  repair_design
  # Buffer removal crashed setup repair (signal 11 in UnbufferMove) on these parasitics, so setup repair only
  # sizes cells and swaps pins. The rerouted nets of the changed cells came out 0.06 to 0.08 ns slower than their
  # estimates on the decoder's loop, which the 0.1 ns margin covers.
  repair_timing -setup -setup_margin 0.1 -skip_buffering -skip_gate_cloning -skip_buffer_removal
  # The TX data ports are timed only in sessions of one corner (see read_mode_corners), so their hold at the slow
  # corner is repaired here. With the TX pad registers balanced to the tx_clk tree, data left them 0.37 ns too
  # early for the 1.0 ns output hold at the forwarded clock, with 2 ns of setup slack to spare.
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
} else {
  puts "delayed [delay_scan_inputs $::env(HOLD_MARGIN) $to] scan inputs"
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/${to}_congestion_incremental.rpt
check_placement -verbose
set estimated [slack_line "$to after, changed nets estimated"]

filler_placement $::env(FILL_CELLS)
connect_all_supplies
set unrouted [unrouted_nets]
route_changed_nets $to
set rounds 0
while {[set antennas [check_antennas -report_file $reports/${to}_antennas.rpt]] > 0 && $rounds < 3} {
  remove_fillers
  repair_antennas sg13g2_antennanp
  filler_placement $::env(FILL_CELLS)
  connect_all_supplies
  route_changed_nets $to
  incr rounds
}
set markers [drc_markers $to]

set summary [open $reports/$to.txt w]
puts $summary $before
puts $summary $estimated
puts $summary "$to: [expr {[placed_cells] - $cells_before}] cells added, $unrouted nets routed again"
puts $summary "$to: router DRC markers $markers, antenna violations $antennas after $rounds repair rounds"
close $summary
write_db $build/$to.odb

# Parasitics for the next session, after the database is written
write_corner_spefs $to

if {$markers > 0 || $antennas > 0} {
  error "$to left $markers DRC markers and $antennas antenna violations"
}
