# Falling-edge bank register clock moved up the core_clk tree on the routed database
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/backend.tcl
set from $::env(ECO_FROM)
set to $::env(ECO_TO)

# The clock tree stage hung the bank registers' inverter on a leaf net 1 mm away, because its placement estimate
# put the registers below it at the core_clk mean. After routing, its 600 registers came 1.47 ns after the mean
# in scan_shift at the slow corner, where sign-off allows 1.2 ns. The inverter's input goes to the tree net
# higher up whose arrival puts them nearest the mean, and only that pin's two nets are routed again.
read_mode $build/$from.odb scan_shift slow
read_spef $build/${from}_slow.spef
report_worst_slack -max
set block [ord::get_db_block]

# Nets whose extracted network falls apart
# The detailed router can start a branch with a via on the middle of an earlier segment of the same net. The
# layout joins them and the extractor does not: in build 1 of commit 35b6a74 the tie net spare_114_low_1 came out
# in two pieces, and sign-off failed its parasitics check. Such nets are routed again below. Chip ports reach their
# pads with no wire, and nets that drive nothing need none, so only nets with loads of their own count.
proc split_nets {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set nets {}
  foreach line [split $annotation "\n"] {
    set pin [get_pins -quiet [string trim $line]]
    if {$pin == ""} {
      continue
    }
    set net [$pin net]
    if {$net != "NULL" && $net != "" && [get_ports -quiet -of_objects $net] == ""
        && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend nets [[sta::sta_to_db_net $net] getName]
    }
  }
  return [lsort -unique $nets]
}
set split [split_nets]
set half_period [expr {[get_property [get_clocks core_clk] period] / 2}]

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# The inverter is the first one above a bank's falling-edge register, through the buffers of its tree
set inverter ""
foreach inst [$block getInsts] {
  if {[string match {u_core.u_store.g_bank*_DFF_N_} [$inst getName]]} {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    while {$driver != "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver != "NULL" && [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} {
      set inverter [$driver getInst]
    }
    break
  }
}
if {$inverter == ""} {
  error "no inverter found above the banks' falling-edge registers"
}

# Arrivals of the inverted registers and of the rising-edge registers, each from its own edge
set inverted {}
set rising {}
set rising_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  # Spare flops have their clock pins tied.
  if {[string match spare_* [get_full_name $pin]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {[string match {u_core.u_store.g_bank*_DFF_N_/CLK} [get_full_name $pin]]} {
    lappend inverted [expr {$arrival - $half_period}]
  } elseif {$arrival < $half_period} {
    lappend rising $arrival
    lappend rising_pins [list $pin $arrival]
  }
}
set input [$inverter findITerm A]
set late [expr {[mean $inverted] - [mean $rising]}]
set input_arrival [get_property [sta_pin $input] arrival_max_fall]
set report [open $reports/eco_clock.txt w]
puts $report [format "%s: %d registers %.3f ns after the mean of %d rising-edge registers, input on %s" \
  [$inverter getName] [llength $inverted] $late [llength $rising] [[$input getNet] getName]]

# Early registers
# In scan_shift every register is on a port path through scan_en, and sign-off holds each one's clock to within
# 1.2 ns of the mean. The clock tree stage left two bank write data registers on a leaf 1.39 ns ahead of the mean
# here (1.24 ns by sign-off's count). Registers more than 1.1 ns ahead get two buffers in their clock, about
# 0.3 ns, which their hold slack (0.63 ns at the fast corner in func) can spare. SRAM clock pins are left where
# the tree put them, since their read paths count on it.
set early_limit 1.1
set rising_mean [mean $rising]
set early {}
foreach entry $rising_pins {
  lassign $entry pin arrival
  set iterm [sta::sta_to_db_pin $pin]
  if {$arrival < $rising_mean - $early_limit && ![[[$iterm getInst] getMaster] isBlock]} {
    set net [$iterm getNet]
    dict lappend early [$net getName] $pin
    puts $report [format "%s on %s %.3f ns ahead of the mean of %.3f ns" [get_full_name $pin] [$net getName] \
      [expr {$rising_mean - $arrival}] $rising_mean]
  }
}

# Candidates: the tree nets above the present one, each with the wire to the inverter at about 0.2 ns a
# millimetre, and at most seven loads before the move
lassign [$inverter getLocation] x y
set net [$input getNet]
set best ""
while {[set driver [$net getFirstOutput]] != "NULL"} {
  set driver_inst [$driver getInst]
  lassign [$driver_inst getLocation] driver_x driver_y
  set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / 1e3}]
  set shift [expr {$input_arrival - [get_property [sta_pin $driver] arrival_max_fall] - 2e-4 * $distance}]
  set loads [expr {[llength [$net getITerms]] - 1}]
  puts $report [format "  %-40s driver %-36s %d loads, %4.0f um, registers %.3f ns after the mean" [$net getName] \
    [$driver_inst getName] $loads $distance [expr {$late - $shift}]]
  if {$net != [$input getNet] && $loads < 8 && ($best == "" || abs($late - $shift) < [lindex $best 1])} {
    set best [list $net [expr {abs($late - $shift)}]]
  }
  set upstream ""
  foreach iterm [$driver_inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
      set upstream [$iterm getNet]
    }
  }
  if {$upstream == "" || [$upstream isSpecial]} {
    break
  }
  set net $upstream
}
if {$best == ""} {
  error "no tree net above [[$input getNet] getName] with room for the inverter"
}

# The move puts the inverter's long wire on an upper tree net, which slows every register below that net. In the
# first build that made it with its registers 0.81 ns late, the RX input registers lost 0.1 ns of hold in
# scan_shift and three of them failed. So the inverter moves only when its registers are further from the mean
# than the 1.0 ns that the clock report allows.
set late_limit 1.0
if {abs($late) <= $late_limit} {
  puts $report [format "input left on %s, registers within %.1f ns of the mean" [[$input getNet] getName] $late_limit]
  set best ""
}
puts $report "nets routed again for an extracted network in pieces: [llength $split] $split"
if {$best == "" && [dict size $early] == 0 && [llength $split] == 0} {
  close $report
  write_db $build/$to.odb
  exit
}

# Incremental route of the two nets, with the adjustments of flow/route.tcl
foreach {layer adjustment} {Metal2 0.6 Metal3 0.5 Metal4 0.0 Metal5 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/${to}_congestion.rpt
global_route -start_incremental
set rerouted {}
if {$best != ""} {
  set old_net [$input getNet]
  $input disconnect
  $input connect [lindex $best 0]
  lappend rerouted $old_net [lindex $best 0]
}
foreach name $split {
  lappend rerouted [$block findNet $name]
}
foreach net $rerouted {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Delay buffers beside the early registers of each leaf
remove_fillers
set delay_buffers 0
dict for {net_name pins} $early {
  set x 0
  set y 0
  foreach pin $pins {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set location [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
  foreach stage {0 1} {
    set buffer eco_clock_delay_${delay_buffers}_
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $pins -buffer_name $buffer -net_name eco_clock_delay_$delay_buffers
    set inst [sta::sta_to_db_inst [get_cells ${buffer}*]]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    incr delay_buffers
  }
  puts $report "[llength $pins] registers on $net_name behind two sg13g2_buf_1"
}
if {$delay_buffers > 0} {
  detailed_placement
}
filler_placement $::env(FILL_CELLS)
connect_all_supplies
global_route -end_incremental -congestion_report_file $reports/${to}_congestion_incremental.rpt
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $reports/${to}_drc.rpt -verbose 1
set antennas [check_antennas -report_file $reports/${to}_antennas.rpt]

set markers 0
if {[file exists $reports/${to}_drc.rpt]} {
  set file [open $reports/${to}_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
if {$best != ""} {
  puts $report "input moved to [[lindex $best 0] getName]"
}

# The extraction drops the router's patches from the wires, so the database is written before it.
write_db $build/$to.odb
extract_routed slow ${to}_check
set still_split [split_nets]
puts $report "router DRC markers $markers, antenna violations $antennas, nets whose extracted network is in pieces\
  [llength $still_split] $still_split"
close $report
if {$markers > 0 || $antennas > 0 || [llength $still_split] > 0} {
  error "$to left $markers DRC markers, $antennas antenna violations and [llength $still_split] nets in pieces"
}
