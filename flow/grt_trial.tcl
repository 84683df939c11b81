# Global-route trial of the placed database, to size the bank channels
source $::env(FLOW_DIR)/common.tcl
read_timing_libraries
read_db $build/place.odb
set_layer_parasitics

# Metal2 and Metal3 keep room for pin access, as detailed routing on the kit needs at this size
set adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
dict for {layer adjustment} $adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose

# Congestion picture and map
# The heat map is filled only while a picture shows it, so the picture is drawn twice.
set picture [file normalize $reports/grt_trial_congestion.png]
foreach pass {fill draw} {
  save_image -width 2000 -display_option {{Heat Maps/Routing Congestion} true} -display_option {{Nets/*} false} $picture
}
gui::dump_heatmap Routing $reports/grt_trial_congestion.csv

# Horizontal wires across each bank channel, at both ends of the bank column and in its middle, against the
# tracks that the adjusted Metal3 and Metal5 leave there
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == $::env(BANK_MACRO)} {
    lappend banks [list [[$inst getBBox] yMin] $inst]
  }
}
set banks [lsort -integer -decreasing -index 0 $banks]
set column [[lindex $banks 0 1] getBBox]
set cuts [list [$column xMin] [expr {([$column xMin] + [$column xMax]) / 2}] [$column xMax]]
set channels {}
for {set pair 0} {$pair < 4} {incr pair} {
  lappend channels [list [[[lindex $banks [expr {2 * $pair + 1}] 1] getBBox] yMax] [[[lindex $banks [expr {2 * $pair}] 1] getBBox] yMin]]
}
set horizontal {}
dict for {layer adjustment} $adjustments {
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] == "HORIZONTAL"} {
    dict set horizontal $layer $adjustment
  }
}

foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {![dict exists $horizontal $layer]} {
      continue
    }
    set box [$guide getBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach channel $channels {
      lassign $channel y0 y1
      if {$y < $y0 || $y >= $y1} {
        continue
      }
      foreach cut $cuts {
        if {[$box xMin] < $cut && [$box xMax] > $cut} {
          dict incr crossing "$channel $cut"
        }
      }
    }
  }
}

set pitch [expr {$::env(TRACK_PITCH_Y) * $dbu}]
set report [open $reports/grt_trial.txt w]
puts $report [format "%-8s %8s %10s %10s %10s %10s %12s" channel "width um" "west" "middle" "east" capacity "least um"]
set index 0
foreach channel $channels {
  lassign $channel y0 y1
  set capacity 0.0
  foreach {layer adjustment} $horizontal {
    set capacity [expr {$capacity + ($y1 - $y0) / $pitch * (1.0 - $adjustment)}]
  }
  set demand {}
  foreach cut $cuts {
    lappend demand [expr {[dict exists $crossing "$channel $cut"] ? [dict get $crossing "$channel $cut"] : 0}]
  }
  set width [expr {($y1 - $y0) / double($dbu)}]
  puts $report [format "%-8d %8.1f %10d %10d %10d %10.0f %12.1f" $index $width {*}$demand $capacity \
    [expr {$width * [tcl::mathfunc::max {*}$demand] / $capacity}]]
  incr index
}
close $report
