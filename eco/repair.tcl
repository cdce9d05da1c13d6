# Timing repair of the ECO in every mode at both corners
# The 1.0 cells keep their masters and places: only the new counter logic may be sized, and the
# repair may add buffers, which are placed among the locked cells like the counter logic.
set checkpoint 2_route.odb
source [file dirname [info script]]/../flow/modes.tcl
source [file dirname [info script]]/edit_procs.tcl

set block [ord::get_db_block]
set start [clock seconds]

# time each scene on the routed ECO's extraction
foreach scene [get_scenes *] {
  read_spef -corner $scene $results/2_route.spef
}
report_scenes eco_routed

# hold every 1.0 cell
set base_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match *_saturate_* $name]} continue
  $inst setDoNotTouch 1
  dict set base_cells $name 1
}
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set nets_before [all_net_pins]

# Repair with the same margins as the 1.0 ECO, 5 ps on setup and on hold.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M5-$max_routing_layer
set_dont_use $dont_use_cells
global_route -start_incremental
repair_design -slew_margin 25 -max_utilization [expr {100 * $max_utilization}]
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_iterations 200 \
  -max_utilization [expr {100 * $max_utilization}]
repair_timing -hold -hold_margin 5 -max_utilization [expr {100 * $max_utilization}]

# place the new and resized cells among the locked ones
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
set fill_removed 0
if {[llength $changed]} {
  set fill_removed [place_among_locked $changed]
}
set rerouted [clear_changed_nets $nets_before]
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
global_connect

set channel [open $reports/repair.txt w]
puts $channel "cells new or resized [llength $changed]"
foreach inst $changed {
  puts $channel "  [$inst getName] [[$inst getMaster] getName]"
}
puts $channel "fill cells removed $fill_removed"
puts $channel "nets to route [llength $rerouted]"
puts $channel "seconds [expr {[clock seconds] - $start}]"
close $channel
puts "Repair: [llength $changed] cells new or resized, [llength $rerouted] nets to route"

write_db $results/3_repair.odb
