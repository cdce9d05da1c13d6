# Clock insertion and skew of one mode
# Times the database with the mode's own constraints and writes one row for each clock domain to
# reports/targets_MODE.txt, which targets.tcl judges. A domain holds the register and macro clock pins
# below its controller (clk_spec, clk_fit) or below the pclk mux, in every mode. Anything that keeps a
# domain from being measured stops the script, so the mode then has no rows and fails.
source [file dirname [info script]]/../flow/open.tcl

set mode $::env(TARGETS_MODE)
set sdc $::env(TARGETS_SDC)
set database $::env(TARGETS_DB)
set spef $::env(TARGETS_SPEF)
puts "Measuring the $mode mode of $database with $sdc"
foreach file [concat $database $sdc $spef] {
  if {![file exists $file]} {
    error "No file $file"
  }
}

# the clock that each domain runs on in each mode
set expected_clocks {
  func {clk_spec clk_spec clk_fit clk_fit pclk pclk}
  shift {clk_spec scan_clk clk_fit scan_clk pclk scan_clk}
  capture {clk_spec clk_spec clk_fit clk_fit pclk scan_clk}
}
if {![dict exists $expected_clocks $mode]} {
  error "Unknown mode $mode"
}
set domains [dict keys [dict get $expected_clocks $mode]]

# domain roots, by instance name
set roots {u_occ_spec.* clk_spec u_occ_fit.* clk_fit u_pclk_mux.* pclk}

# both corners, the database, the mode's constraints and the wires
define_corners ss ff
foreach lib [concat $cell_libs(SS) $macro_libs] {
  read_liberty -corner ss $lib
}
foreach lib [concat $cell_libs(FF) $macro_libs] {
  read_liberty -corner ff $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $sdc
source $kit_dir/setRC.tcl
if {$spef ne ""} {
  read_spef -corner ss $spef
  read_spef -corner ff $spef
} else {
  # clock wires on M6, as the flow's stage reports estimate them
  puts "No SPEF given: wires estimated from the placement"
  set_wire_rc -clock -layer M6
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M5-$max_routing_layer
  estimate_parasitics -placement
}
if {![llength [all_clocks]]} {
  error "The $mode constraints define no clock"
}

# Walk up the clock net through buffers, inverters and clock gates to the domain's root.
set domain_of_net [dict create]
proc net_domain {net trail} {
  global domain_of_net roots
  if {![llength $net] || $net eq "NULL"} {
    error "[lindex $trail end] has no clock net above it"
  }
  set name [get_full_name $net]
  if {[dict exists $domain_of_net $name]} {
    return [dict get $domain_of_net $name]
  }
  if {[llength $trail] > 40} {
    error "Clock path above [lindex $trail 0] has over 40 stages"
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    error "Clock net $name above [lindex $trail 0] has [llength $drivers] driving pins and no domain root"
  }
  set cell [get_cells -of_objects [lindex $drivers 0]]
  set cell_name [get_full_name $cell]
  set domain ""
  foreach {pattern root_domain} $roots {
    if {[string match $pattern $cell_name]} {
      set domain $root_domain
      break
    }
  }
  if {$domain eq ""} {
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      set inputs [get_pins -of_objects $cell -filter "name == CLK"]
    } else {
      set inputs [get_pins -of_objects $cell -filter "direction == input"]
    }
    if {[llength $inputs] != 1} {
      error "$cell_name ($master) on the clock path of [lindex $trail 0] is no buffer, inverter or clock gate"
    }
    set domain [net_domain [get_nets -quiet -of_objects [lindex $inputs 0]] [concat $trail $cell_name]]
  }
  dict set domain_of_net $name $domain
  return $domain
}

# Register clock pins and macro clock pins, each once, since the timer lists each macro's rclk among
# the registers.
set sinks [dict create]
set macros [get_cells -quiet * -filter "ref_name =~ fakeregfile*"]
set pins [get_pins -quiet [all_registers -clock_pins]]
foreach pin_name {rclk wclk} {
  set pins [concat $pins [get_pins -quiet -of_objects $macros -filter "name == $pin_name"]]
}
foreach pin $pins {
  dict set sinks [get_full_name $pin] $pin
}

# late arrival of every sink at SS, by domain
set arrivals [dict create]
foreach domain $domains {
  dict set arrivals $domain {}
}
dict for {name pin} $sinks {
  if {[string match u_occ_* $name]} continue
  set domain [net_domain [get_nets -quiet -of_objects $pin] [list $name]]
  set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
  set expected [dict get $expected_clocks $mode $domain]
  if {$clocks ne [list $expected]} {
    error "$name of the $domain domain is reached by [llength $clocks] clocks ($clocks), expected $expected alone"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "$name has no propagated arrival"
  }
  dict lappend arrivals $domain $arrival
}

# one row for each domain
set rows {}
foreach domain $domains {
  set times [lsort -real [dict get $arrivals $domain]]
  if {![llength $times]} {
    error "The $domain domain has no clock pin in the $mode mode"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  lappend rows [format "%-8s %-9s %-9s %6d %10.1f %10.1f %10.1f %10.1f" $mode $domain \
    [dict get $expected_clocks $mode $domain] [llength $times] [lindex $times 0] [lindex $times end] $mean \
    [expr {[lindex $times end] - [lindex $times 0]}]]
}

# Write the rows under a temporary name first, so that a stopped session leaves no file.
set report $reports/targets_$mode.txt
set channel [open $report.tmp w]
puts $channel [join $rows "\n"]
close $channel
file rename -force $report.tmp $report
puts [join $rows "\n"]
puts "Wrote $report"
