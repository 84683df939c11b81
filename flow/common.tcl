# Libraries, threads and layers shared by the OpenROAD stages
set_thread_count $::env(NUM_THREADS)

set build $::env(BUILD_DIR)
set reports $build/reports

proc read_libraries {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_timing_libraries
}

proc read_timing_libraries {} {
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
}

# Functional constraints at the slow corner, 5% OCV on cells and nets, and the repair limits
# Repair keeps slews under REPAIR_MAX_SLEW and leaves out REPAIR_DONT_USE: against the kit's own 2.5 ns limit it
# built fanout trees eight sg13g2_buf_1 deep, with slews of up to 1.8 ns.
proc read_func_constraints {} {
  read_sdc $::env(FUNC_SDC)
  set derate $::env(OCV_DERATE)
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early [expr {1.0 - $derate}] $kind
    set_timing_derate -late [expr {1.0 + $derate}] $kind
  }
  set_dont_use $::env(REPAIR_DONT_USE)
  set_max_transition $::env(REPAIR_MAX_SLEW) [current_design]
}

proc set_layer_parasitics {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# global_connect skips do-not-touch cells, so they are released for it
proc release_kept_cells {} {
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend kept $inst
    }
  }
  return $kept
}

proc restore_kept_cells {kept} {
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
}

proc connect_supplies {} {
  set kept [release_kept_cells]
  add_global_connection -net VDD -pin_pattern {^(VDD|vdd|VDD!|VDDARRAY!)$} -power
  add_global_connection -net VSS -pin_pattern {^(VSS|vss|VSS!)$} -ground
  add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
  add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
  global_connect
  restore_kept_cells $kept
}

proc connect_all_supplies {} {
  set kept [release_kept_cells]
  global_connect
  restore_kept_cells $kept
}

proc unconnected_supply_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}
