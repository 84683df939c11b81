# Modes and corners of the stages after placement

proc corner_libraries {corner} {
  if {$corner == "slow"} {
    return $::env(SLOW_LIBS)
  }
  return $::env(FAST_LIBS)
}

proc mode_constraints {mode} {
  return $::env([string toupper $mode]_SDC)
}

# One mode at one corner, with propagated clocks and the flow's slew limit for repair
# Each session holds a single mode and corner: with two modes, paths of one were timed with the other's clocks,
# and with two corners the forwarded clock's latency mixed them.
proc read_mode {database mode corner} {
  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
  read_db $database
  read_sdc [mode_constraints $mode]
  set_propagated_clock [all_clocks]
  set_max_transition $::env(REPAIR_MAX_SLEW) [current_design]
  set_layer_parasitics
}

# Registers on a net, through buffers and at most the given number of gates
proc net_registers {net gates} {
  set registers {}
  foreach load [$net getITerms] {
    set cell [$load getInst]
    if {![$load isInputSignal] || [[$cell getMaster] isBlock]} {
      continue
    }
    if {[$cell findITerm CLK] != "NULL"} {
      lappend registers $cell
      continue
    }
    set buffer [string match sg13g2_buf_* [[$cell getMaster] getName]]
    if {!$buffer && $gates == 0} {
      continue
    }
    foreach output [$cell getITerms] {
      if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
        lappend registers {*}[net_registers [$output getNet] [expr {$buffer ? $gates : $gates - 1}]]
      }
    }
  }
  return $registers
}

# Registers that capture an SRAM port's read data: those the fewest gates behind its pins, at most two
proc read_registers {inst port} {
  foreach gates {0 1 2} {
    set registers {}
    foreach iterm [$inst getITerms] {
      if {[string match ${port}_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] != "NULL"} {
        lappend registers {*}[net_registers [$iterm getNet] $gates]
      }
    }
    if {[llength $registers]} {
      return [lsort -unique $registers]
    }
  }
  return {}
}

# SRAM clock ports whose read data is registered
proc read_clock_ports {} {
  set ports {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach port {A B} {
      set clock [$inst findITerm ${port}_CLK]
      if {$clock != "NULL" && [$clock getNet] != "NULL" && [llength [read_registers $inst $port]]} {
        lappend ports [list $inst $port]
      }
    }
  }
  return $ports
}

# Clock arrival at each SRAM clock pin against the registers on its read data
proc report_macro_clocks {file} {
  set report [open $file w]
  puts $report [format "%-48s %8s %8s %8s %8s %6s" "SRAM clock pin" "pin ns" "min ns" "mean ns" "max ns" "flops"]
  foreach entry [read_clock_ports] {
    lassign $entry inst port
    set arrivals {}
    foreach register [read_registers $inst $port] {
      lappend arrivals [get_property [get_pins "[$register getName]/CLK"] arrival_max_rise]
    }
    set sorted [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $report [format "%-48s %8.3f %8.3f %8.3f %8.3f %6d" [$inst getName]/${port}_CLK \
      [get_property [get_pins "[$inst getName]/${port}_CLK"] arrival_max_rise] \
      [lindex $sorted 0] $mean [lindex $sorted end] [llength $arrivals]]
  }
  close $report
}

# Cells for repair: the flow's list, but hold repair may use the delay cells, which synthesis keeps for the
# delay line alone
proc set_repair_dont_use {} {
  set_dont_use [concat [lsearch -all -inline -not $::env(DONT_USE_CELLS) sg13g2_dlygate*] $::env(REPAIR_DONT_USE)]
}
