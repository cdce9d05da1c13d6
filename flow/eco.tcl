# Timing ECO on the routed database, in every mode at both corners
# The routed wires are read from the SPEF that eco_extract.tcl wrote in a session of its own, since
# an extraction in this session would rewrite the wires' encoding and break the nets on write. This
# session repairs, legalizes the new and resized cells among locked ones, takes the wires off every
# net whose pins changed or moved, and routes those nets globally. eco_detail_route.tcl routes them
# in detail in a session of its own.
set checkpoint 5_2_detail_route.odb
source [file dirname [info script]]/modes.tcl

set block [ord::get_db_block]
set start [clock seconds]

# Time each scene on the extracted wires. The one extraction rule set serves both corners.
foreach scene [get_scenes *] {
  read_spef -corner $scene $results/eco_input.spef
}
report_scenes eco_before

# return a cell's master, location and orientation
proc cell_state {inst} {
  lassign [$inst getLocation] x y
  return [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
}

# return the sorted pins of a net
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_pins $net]
}

# Repair slew, setup at the slow corner and hold at the fast one in all modes at once. Nets that the
# repair changes are timed on the global router's estimate, the rest on the extracted wires.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M5-$max_routing_layer
set_dont_use $dont_use_cells
global_route -start_incremental
repair_design -slew_margin 25 -max_utilization [expr {100 * $max_utilization}]
set repair_iterations 200
# Keep 5 ps of margin on both checks against sign-off's extraction. On run 11 the extracted wires here
# gave the same hold misses as sign-off (-5.2 ps over 3 endpoints in func, -6.4 ps over 27 in shift).
# A 15 ps hold margin asked for 6,531 buffers in run 12, since global route repairs hold to 10 ps.
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_iterations $repair_iterations \
  -max_utilization [expr {100 * $max_utilization}]
set hold_margin 5
repair_timing -hold -hold_margin $hold_margin -max_utilization [expr {100 * $max_utilization}]

# Legalize the new and resized cells only. Every other cell is locked, so that its wires stay valid.
set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
    incr changed
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "ECO cells new or changed: $changed"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# A threshold swap keeps the outline and pins of a cell, so only a new master of another size or a
# move counts as a moved pin.
proc footprint {state} {
  lassign $state master x y orient
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return [list $base $x $y $orient]
}
set moved [dict create]
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
  }
  if {![dict exists $cells_before $name] || [footprint [dict get $cells_before $name]] ne [footprint [cell_state $inst]]} {
    dict set moved $name 1
  }
}
set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]

# Take the wires off every net whose pins changed or moved.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set reroute [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  if {!$reroute} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set reroute 1
        break
      }
    }
  }
  if {!$reroute} continue
  incr rerouted
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO nets to route again: $rerouted ([dict size $moved] cells new, resized or moved)"

# route the changed nets globally
global_route -end_incremental -congestion_report_file $reports/congestion_eco_route.rpt
global_connect

set channel [open $reports/eco_route.txt w]
puts $channel "cells added $added"
puts $channel "cells removed $removed"
puts $channel "cells new or changed $changed"
puts $channel "nets routed again $rerouted"
puts $channel "seconds [expr {[clock seconds] - $start}]"
close $channel
write_db $results/5_3_eco_global.odb
