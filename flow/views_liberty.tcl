# A timing model read by OpenSTA
set path $::env(VIEWS_LIBERTY)
set top $::env(DESIGN_TOP)
if {![file exists $path] || [file size $path] == 0} {
  puts "VIEWS CHECK FAILED: $path is missing or empty"
  exit 1
}
read_liberty $path
set cell [lindex [get_lib_cells */$top] 0]
if {$cell == ""} {
  puts "VIEWS CHECK FAILED: [file tail $path] holds no cell $top"
  exit 1
}

# Pins and arcs of the cell
# report_lib_cell stops with a segmentation fault on the clock insertion arcs (min_clock_tree_path and
# max_clock_tree_path), which have no related pin, so the arcs are listed here.
set name [get_full_name $cell]
puts "Cell $name"
set pins [get_lib_pins $name/*]
foreach pin $pins {
  puts "  pin [get_name $pin] [get_property $pin direction]"
}
set arcs [$cell timing_arc_sets]
foreach arc $arcs {
  set from [$arc from]
  puts "  arc [expr {$from == "NULL" ? "clock tree" : [get_name $from]}] -> [get_name [$arc to]] [$arc role]"
}
puts "VIEW [file tail $path]: cell $name, [llength $pins] pins, [llength $arcs] timing arc sets"
if {[llength $pins] < $::env(VIEWS_PORTS) || ![llength $arcs]} {
  puts "VIEWS CHECK FAILED: [file tail $path] has [llength $pins] pins and [llength $arcs] arc sets"
  exit 1
}

# Forwarded clock arcs
# tx_clk_out follows tx_clk through a non-inverting delay. Its rise must come from the rising edge of tx_clk and
# its fall from the falling edge, and neither delay may be negative or more than 1.5 times the other. The delays
# need a timing graph, so the cell is placed in a small wrapper with only those two ports connected.
if {[get_lib_pins -quiet $name/tx_clk_out] == "" || [get_lib_pins -quiet $name/tx_clk] == ""} {
  puts "VIEWS CHECK FAILED: [file tail $path] has no pin tx_clk_out or tx_clk"
  exit 1
}
set wrapper [file tempfile wrapper_path views_liberty.v]
puts $wrapper "module views_forwarded_clock (input tx_clk, output tx_clk_out);"
puts $wrapper "  $top u_chip (.tx_clk(tx_clk), .tx_clk_out(tx_clk_out));"
puts $wrapper "endmodule"
close $wrapper
read_verilog $wrapper_path
file delete $wrapper_path
link_design views_forwarded_clock

set failures {}
set edge_names {rise rising fall falling}
foreach load {2.0 10.0} {
  set_load $load [get_ports tx_clk_out]
  set delays [dict create]
  foreach edge [get_timing_edges -from [get_pins u_chip/tx_clk] -to [get_pins u_chip/tx_clk_out]] {
    foreach arc [$edge timing_arcs] {
      set from [$arc from_edge_name]
      set to [$arc to_edge_name]
      set values [$edge arc_delays $arc]
      set late [expr {[tcl::mathfunc::max {*}$values] * 1e9}]
      set early [expr {[tcl::mathfunc::min {*}$values] * 1e9}]
      set arc_name "$to from the [dict get $edge_names $from] edge of tx_clk"
      puts [format "  tx_clk_out %s, %.3f ns at %.0f pF" $arc_name $late $load]
      dict lappend delays $from:$to $late
      if {$from != $to} {
        lappend failures [format "tx_clk_out has a %s (%.3f ns at %.0f pF)" $arc_name $late $load]
      }
      if {$early < 0} {
        lappend failures [format "tx_clk_out has a negative delay for its %s (%.3f ns at %.0f pF)" $arc_name $early $load]
      }
    }
  }

  foreach transition {rise fall} other {fall rise} {
    set arc_name "$transition from the [dict get $edge_names $transition] edge of tx_clk"
    if {![dict exists $delays $transition:$transition]} {
      lappend failures "tx_clk_out has no $arc_name"
      continue
    }
    if {[llength [dict get $delays $transition:$transition]] > 1} {
      lappend failures "tx_clk_out has more than one $arc_name"
    }
    if {![dict exists $delays $other:$other]} {
      continue
    }
    set other_delay [lindex [dict get $delays $other:$other] 0]
    dict for {key values} $delays {
      if {[lindex [split $key :] 1] != $transition} {
        continue
      }
      foreach delay $values {
        if {$delay > 1.5 * $other_delay} {
          lappend failures [format "tx_clk_out %s delay %.3f ns is more than 1.5 times its %s delay %.3f ns at %.0f pF" \
            $transition $delay $other $other_delay $load]
        }
      }
    }
  }

  if {$load == 10.0 && [dict exists $delays rise:rise] && [dict exists $delays fall:fall]} {
    puts [format "VIEW %s: tx_clk_out rise %.2f ns from the rising edge and fall %.2f ns from the falling edge of\
      tx_clk at 10 pF" [file tail $path] [lindex [dict get $delays rise:rise] 0] [lindex [dict get $delays fall:fall] 0]]
  }
}
foreach failure $failures {
  puts "VIEWS CHECK FAILED: [file tail $path]: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "VIEWS READ [file tail $path]"
