# Detailed routing of the ECO nets
set timed 0
set checkpoint 5_3_eco_global.odb
source [file dirname [info script]]/open.tcl

set block [ord::get_db_block]
set start [clock seconds]

# take the wires off the nets of pins that an earlier attempt found without an access point
set clear_pins [expr {[info exists ::env(ECO_CLEAR_PINS)] ? $::env(ECO_CLEAR_PINS) : ""}]
foreach pin [regexp -all -inline {\S+} $clear_pins] {
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "No instance for the pin $pin"
  }
  set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "Routing [$net getName] again for the pin $pin"
}

# Route the nets that eco.tcl cleared, around the wires that stay. The router stops with
# DRT-0206 on a net whose wires do not join all its pins.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M5-$max_routing_layer
detailed_route \
  -output_drc $reports/drc_eco_route.rpt \
  -droute_end_iter 64 \
  -verbose 1

# Stop on a net with two pins or more and no wire.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    puts "Net without a wire after the ECO: [$net getName]"
  }
}
if {$unrouted} {
  error "$unrouted nets have no wire after the ECO"
}

# The kit's LEF has no antenna rules and no diode cell, so the check is only recorded.
check_antennas -report_file $reports/antenna_eco_route.log

# count the violations that the router left behind
set markers 0
foreach category [$block getMarkerCategories] {
  incr markers [$category getMarkerCount]
}
set channel [open $reports/eco_route.txt a]
puts $channel "router violations $markers"
puts $channel "detailed routing seconds [expr {[clock seconds] - $start}]"
close $channel
puts "ECO detailed routing: $markers router violations"

# Write the database before any extraction, which drops the router's patches. The ECO's timing is
# read from a fresh extraction in a session of its own.
write_db $results/5_3_eco.odb
