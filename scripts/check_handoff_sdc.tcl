# Hand-off constraints check
source [file dirname [info script]]/../flow/libraries.tcl

set handoff [file normalize $::env(HANDOFF_DIR)]
set design $::env(DESIGN_TOP)
set mode $::env(MODE)
set sdc_file $handoff/${design}_$mode.sdc
set failures {}
puts "Checking $sdc_file"

# Refuse a source of any file outside the hand-off folder before the SDC is read, because reading it
# would run that file. A path that holds a variable or a command can't be resolved, so it counts as outside.
if {![file isfile $sdc_file]} {
  puts "FAIL $mode: no file $sdc_file"
  exit 1
}
set file [open $sdc_file]
set text [read $file]
close $file
foreach {match path} [regexp -all -inline -line {(?:^|[;\{\[])\s*source\s+(\S+)} $text] {
  set path [string trim $path "\"\{\}\]"]
  set resolved [file normalize [file join $handoff $path]]
  if {[regexp {[$\[]} $path] || [string first $handoff/ $resolved] != 0} {
    lappend failures "sources $path, outside $handoff"
  }
}
foreach failure $failures {
  puts "FAIL $mode: $failure"
}
if {[llength $failures]} {
  puts "FAIL $mode: not read, [llength $failures] sourced files outside the hand-off folder"
  exit 1
}

# read the kit's slow corner and the hand-off netlist
suppress_msg 1212
foreach lib [concat $cell_libs(SS) $macro_libs] {
  read_liberty $lib
}
read_verilog $handoff/$design.v
link_design $design

# read the constraints, keeping every message
sta::redirect_string_begin
set read_failed [catch {read_sdc $sdc_file} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$read_failed} {
  lappend failures "read_sdc stopped: $message"
}
foreach line [split $log \n] {
  if {[regexp {^(Error|Warning)} $line]} {
    lappend failures "read_sdc: $line"
  }
}

# read the extraction after the SDC, which would drop it
if {[catch {read_spef $handoff/${design}_ss.spef} message]} {
  lappend failures "read_spef stopped: $message"
}

# list unconstrained endpoints
sta::redirect_string_begin
set clean [check_setup -verbose -unconstrained_endpoints]
set report [sta::redirect_string_end]
set stated -1
set endpoints {}
foreach line [split $report \n] {
  if {[regexp {^Warning: There (?:are|is) ([0-9]+) unconstrained endpoints?\.$} $line -> count]} {
    set stated $count
  } elseif {[regexp {^  (\S+)$} $line -> pin]} {
    lappend endpoints $pin
  } elseif {[string trim $line] ne ""} {
    lappend failures "check_setup printed a line that this check can't read: $line"
  }
}
if {$stated < 0} {
  set stated 0
  if {!$clean || [llength $endpoints]} {
    lappend failures "check_setup found problems but gave no count of unconstrained endpoints"
  }
}
if {$stated != [llength $endpoints] || $clean != ($stated == 0)} {
  lappend failures "check_setup stated $stated unconstrained endpoints and listed [llength $endpoints]"
}

# OpenSTA also lists two kinds of endpoint that are not left open. One is bounded only by a
# set_max_delay from an input port without an input delay, as the shift mode bounds the functional
# inputs, and still has a timed path. The other is checked against a clock pin that case analysis holds
# constant, as the shift mode stops the PLL clocks, so it never captures. Every other listed endpoint
# counts as unconstrained.
proc stopped_clock {endpoint} {
  set checks 0
  foreach vertex [$endpoint vertices] {
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ne "setup"} continue
      incr checks
      if {[sta::pin_sim_logic_value [$edge from_pin]] ni {0 1}} {
        $edges finish
        return 0
      }
    }
    $edges finish
  }
  return [expr {$checks > 0}]
}

set bounded {}
set stopped {}
set unconstrained {}
foreach name $endpoints {
  set endpoint [get_pins -quiet $name]
  if {$endpoint eq ""} {
    set endpoint [get_ports -quiet $name]
  }
  if {[llength $endpoint] != 1} {
    lappend failures "check_setup listed $name, which names no single pin or port"
    continue
  }
  set paths [find_timing_paths -to $endpoint -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] && [string is double -strict [get_property [lindex $paths 0] slack]]} {
    lappend bounded $name
  } elseif {[stopped_clock $endpoint]} {
    lappend stopped $name
  } else {
    lappend unconstrained $name
  }
}
if {[llength $bounded]} {
  puts "check_setup listed [llength $bounded] endpoints that a path delay bounds, such as [lindex $bounded 0]"
}
if {[llength $stopped]} {
  puts "check_setup listed [llength $stopped] endpoints on a clock pin held constant, such as [lindex $stopped 0]"
}
foreach name [lrange $unconstrained 0 19] {
  puts "Unconstrained endpoint $name"
}
if {[llength $unconstrained]} {
  lappend failures "[llength $unconstrained] unconstrained endpoints"
}

# the verdict
set clocks [llength [all_clocks]]
if {$clocks == 0} {
  lappend failures "no clock is defined"
}
foreach failure $failures {
  puts "FAIL $mode: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS $mode: read without errors or warnings, $clocks clocks, no unconstrained endpoint"
exit 0
