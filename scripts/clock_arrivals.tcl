# Clock arrival of every sink of one domain at SS, and the clock path of its latest sinks
# Reads a final database with its extracted parasitics, as scripts/targets.tcl does, and writes
# ARRIVALS_OUT: one line for each register or macro clock pin of CLOCK with its late arrival in ps,
# then, for the PATH_SINKS latest pins (all by default), each stage of the path from the clock port: the driving pin,
# its arrival, the net, the net's pin count and its wire and pin capacitance at SS.
# scripts/clock_compare.py lines up two such files.
set timed 1
set checkpoint final.odb
source [file dirname [info script]]/../flow/open.tcl

set clock $::env(CLOCK)
set out_file $::env(ARRIVALS_OUT)
set path_sinks [expr {[info exists ::env(PATH_SINKS)] ? $::env(PATH_SINKS) : 1000000}]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef -corner ss $results/final.spef
read_spef -corner ff $results/final.spef

set sinks {}
set listed [dict create]
foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
  set name [get_full_name $pin]
  if {[string match u_occ_* $name]} continue
  lappend sinks $pin
  dict set listed $name 1
}
foreach macro [get_cells * -filter "ref_name =~ fakeregfile*"] {
  foreach pin [get_pins -of_objects $macro -filter "name == rclk || name == wclk"] {
    set clocks [get_property $pin clocks]
    # all_registers may already have given the macro's clock pin
    if {[llength $clocks] == 1 && [get_full_name [lindex $clocks 0]] eq $clock
        && ![dict exists $listed [get_full_name $pin]]} {
      lappend sinks $pin
    }
  }
}
if {![llength $sinks]} {
  error "Clock $clock reaches no sink"
}

set rows {}
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "Clock pin [get_full_name $pin] has no propagated arrival"
  }
  lappend rows [list [get_full_name $pin] $arrival]
}
set rows [lsort -real -decreasing -index 1 $rows]

set file [open $out_file w]
puts $file "# sink arrival_ss_ps, $clock, [llength $rows] sinks, database $results/$checkpoint"
foreach row $rows {
  puts $file [format "sink %s %.2f" {*}$row]
}

# walk each of the latest sinks' clock path back to the port, one stage per driving pin
proc net_caps {net} {
  set pins [llength [get_pins -of_objects $net]]
  set wire [sta::format_capacitance [$net wire_capacitance $::scene max] 3]
  set pin_cap [sta::format_capacitance [$net pin_capacitance $::scene max] 3]
  return [list $pins $wire $pin_cap]
}
set ::scene [sta::find_scene ss]
if {$::scene eq ""} {
  error "No scene named ss"
}
foreach row [lrange $rows 0 [expr {$path_sinks - 1}]] {
  set sink [lindex $row 0]
  set pin [get_pins $sink]
  set stages {}
  for {set depth 0} {$depth < 60} {incr depth} {
    set net [get_nets -of_objects $pin]
    if {$net eq ""} break
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set ports [get_ports -quiet -of_objects $net]
    lassign [net_caps $net] pins wire pin_cap
    if {[llength $drivers] != 1} {
      lappend stages [format "  port %s net %s pins %d wire_ff %s pin_ff %s" [get_full_name [lindex $ports 0]] \
        [get_full_name $net] $pins $wire $pin_cap]
      break
    }
    set driver [lindex $drivers 0]
    set cell [get_cells -of_objects $driver]
    lappend stages [format "  drive %s %s %.2f net %s pins %d wire_ff %s pin_ff %s" [get_full_name $driver] \
      [get_property $cell ref_name] [get_property $driver arrival_max_rise] [get_full_name $net] $pins $wire $pin_cap]
    # follow the cell's clock input: the first input pin that a clock reaches
    set next ""
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {[llength [get_property $input clocks]]} {
        set next $input
        break
      }
    }
    if {$next eq ""} break
    set pin $next
  }
  puts $file "path $sink"
  foreach stage [lreverse $stages] {
    puts $file $stage
  }
}
close $file
puts "Wrote $out_file"
