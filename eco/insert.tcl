# Saturating counter logic
# Each counter's next value is forced to all ones when its increment carries out of bit 31. With the
# count's bits 31 to 4 all ones and no reset (high), the sum's bits 31 to 4 are all ones without a carry
# out of the low nibble and all zeros with one, so bits 4 to 31 saturate as next | high, and the carry
# is high with bit 4 of the old next value clear. The old next-state logic already clears on reset, so
# the reset enters only high.
set timed 0
set checkpoint 0_base.odb
source [file dirname [info script]]/../flow/open.tcl
source [file dirname [info script]]/edit_procs.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set start [clock seconds]

# route every net globally first, so that only the nets changed below are routed again
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M5-$max_routing_layer
global_route -start_incremental

# find an instance by its name in the netlist
proc instance {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "No instance $name in the 1.0 database"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {instances} {
  set x 0
  set y 0
  foreach inst $instances {
    lassign [center $inst] cx cy
    incr x $cx
    incr y $cy
  }
  set count [llength $instances]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Make a cell of the counter's logic at a place, with its pins on the given nets. The cell takes the
# name of its output net with "_gate" added, since a Verilog netlist can't give a net and a cell one name.
set new_cells {}
proc add_cell {name master location connections} {
  set library_cell [$::db findMaster $master]
  if {$library_cell eq "NULL"} {
    error "No master $master"
  }
  set inst [odb::dbInst_create $::block $library_cell ${name}_gate]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lassign $location x y
  $inst setLocation [expr {$x - [$library_cell getWidth] / 2}] [expr {$y - [$library_cell getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend ::new_cells $inst
  return $inst
}

proc add_net {name} {
  return [odb::dbNet_create $::block $name]
}

# Find the active-high clk_spec reset nearest to the counters: walk the reset tree from its register
# through buffers and inverters. The register's QN is the inverse of the reset.
proc reset_nets {net inverted} {
  set found {}
  if {$inverted} {
    lappend found $net
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)} $master]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[reset_nets [$output getNet] [expr {[string match INV* $master] ? !$inverted : $inverted}]]
      }
    }
  }
  return $found
}

set counters {error_events saturated_beats}
set flops {}
foreach counter $counters {
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend flops [instance "u_bank_control.$counter\[$bit\]_reg"]
  }
}
lassign [centroid $flops] counter_x counter_y
set reset_register [instance u_reset_control.spec_reset_reg]
set reset ""
foreach net [reset_nets [pin_net $reset_register QN] 0] {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    lassign [center [$iterm getInst]] x y
    set distance [expr {abs($x - $counter_x) + abs($y - $counter_y)}]
    if {$reset eq "" || $distance < $best} {
      set reset $net
      set best $distance
    }
  }
}
if {$reset eq ""} {
  error "No active-high net in the clk_spec reset tree"
}
puts "Reset net [$reset getName], driver [expr {$best / double($dbu)}] um from the counters"

# record the pins of every net, to find the nets whose pins change
set nets_before [all_net_pins]

# build the saturation logic of each counter
foreach counter $counters {
  set prefix u_bank_control.${counter}_saturate
  set count_n {}
  set next {}
  set bit_flops {}
  for {set bit 0} {$bit < 32} {incr bit} {
    set inst [instance "u_bank_control.$counter\[$bit\]_reg"]
    lappend bit_flops $inst
    lappend count_n [pin_net $inst QN]
    lappend next [pin_net $inst D]
  }

  # Detect a clear bit in each group of four upper bits, then high = none clear and no reset.
  set groups {}
  for {set group 0} {$group < 7} {incr group} {
    set first [expr {4 + 4 * $group}]
    set net [add_net ${prefix}_clear_$group]
    add_cell ${prefix}_clear_$group OR4x1_ASAP7_75t_L [centroid [lrange $bit_flops $first [expr {$first + 3}]]] \
      [list A [lindex $count_n $first] B [lindex $count_n [expr {$first + 1}]] \
        C [lindex $count_n [expr {$first + 2}]] D [lindex $count_n [expr {$first + 3}]] Y $net]
    lappend groups $net
  }
  set upper [lrange $bit_flops 4 end]
  set clear_low [add_net ${prefix}_clear_low]
  set clear_high [add_net ${prefix}_clear_high]
  add_cell ${prefix}_clear_low OR4x1_ASAP7_75t_L [centroid $upper] \
    [list A [lindex $groups 0] B [lindex $groups 1] C [lindex $groups 2] D [lindex $groups 3] Y $clear_low]
  add_cell ${prefix}_clear_high OR3x1_ASAP7_75t_L [centroid $upper] \
    [list A [lindex $groups 4] B [lindex $groups 5] C [lindex $groups 6] Y $clear_high]
  set high [add_net ${prefix}_high]
  add_cell ${prefix}_high NOR3x1_ASAP7_75t_L [centroid $upper] [list A $clear_low B $clear_high C $reset Y $high]

  # Buffer high to its 28 loads.
  set high_buffered [add_net ${prefix}_high_buffered]
  add_cell ${prefix}_high_buffered BUFx4f_ASAP7_75t_L [centroid $upper] [list A $high Y $high_buffered]

  # Take the carry out of the low nibble from bit 4 of the old next value, which is two cells from the
  # low bits' D pins.
  set high_n [add_net ${prefix}_high_n]
  add_cell ${prefix}_high_n OR3x1_ASAP7_75t_L [centroid [lrange $bit_flops 0 4]] \
    [list A $clear_low B $clear_high C $reset Y $high_n]
  set carry [add_net ${prefix}_carry]
  add_cell ${prefix}_carry NOR2x1_ASAP7_75t_L [centroid [lrange $bit_flops 0 4]] \
    [list A $high_n B [lindex $next 4] Y $carry]

  # Move each flop's D to an OR of its old next value and the saturation term.
  for {set bit 0} {$bit < 32} {incr bit} {
    set inst [lindex $bit_flops $bit]
    set saturated [add_net ${prefix}_next_$bit]
    [$inst findITerm D] disconnect
    add_cell ${prefix}_next_$bit OR2x2_ASAP7_75t_L [center $inst] \
      [list A [lindex $next $bit] B [expr {$bit < 4 ? $carry : $high_buffered}] Y $saturated]
    [$inst findITerm D] connect $saturated
  }
}
global_connect
puts "Counter logic: [llength $new_cells] cells"

# place the new cells legally beside the counters and route their nets globally
set fill_removed [place_among_locked $new_cells]
set rerouted [clear_changed_nets $nets_before]
global_route -end_incremental -congestion_report_file $reports/congestion_insert.rpt
global_connect

# report the edit
set masters [dict create]
foreach inst $new_cells {
  dict incr masters [[$inst getMaster] getName]
}
set channel [open $reports/insert.txt w]
puts $channel "reset net [$reset getName]"
dict for {master count} $masters {
  puts $channel "cells added $master $count"
}
puts $channel "cells added [llength $new_cells]"
puts $channel "fill cells removed $fill_removed"
puts $channel "nets to route [llength $rerouted]"
puts $channel "seconds [expr {[clock seconds] - $start}]"
close $channel
puts "Nets to route: [llength $rerouted]"

write_db $results/1_insert.odb
