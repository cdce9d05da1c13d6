# Detailed routing of the changed nets
set timed 0
set checkpoint $::env(CHECKPOINT)
source [file dirname [info script]]/../flow/open.tcl

set block [ord::get_db_block]
set start [clock seconds]

# Take the wires off the nets of pins that an earlier attempt found without an access point.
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

# The database keeps the markers of earlier steps: the power grid's 27 missing-via warnings (PDN-0110)
# since the 1.0 grid stage, and the router's category of the last routing. Report them, and drop the
# router's, so that the count below is what this routing leaves.
set report [open $reports/$::env(ROUTE_REPORT) w]
foreach category [$block getMarkerCategories] {
  puts $report "markers kept from earlier steps: [$category getName] ([$category getSource]) [$category getMarkerCount]"
  if {[$category getSource] eq "DRT"} {
    odb::dbMarkerCategory_destroy $category
  }
}

# route the nets without wires around the wires that stay
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M5-$max_routing_layer
detailed_route \
  -output_drc $reports/[file rootname $::env(ROUTE_REPORT)]_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

# stop on a net with two pins or more and no wire
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    puts "Net without a wire after routing: [$net getName]"
  }
}
if {$unrouted} {
  error "$unrouted nets have no wire after routing"
}

# count what this routing left
set category [$block findMarkerCategory DRC]
if {$category eq "NULL" || [$category getSource] ne "DRT"} {
  error "Detailed routing left no marker category of its own"
}
set markers [$category getMarkerCount]
puts $report "router violations $markers"
puts $report "detailed routing seconds [expr {[clock seconds] - $start}]"
close $report
puts "Detailed routing: $markers router violations"

# Write the database before any extraction, which drops the router's patches.
write_db $results/$::env(ROUTED)
