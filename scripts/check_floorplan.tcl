# Floorplan and scan check
source [file dirname [info script]]/../flow/settings.tcl

set database $::env(CHECK_DB)
set reports $::env(REPORTS_DIR)
set lanes $::env(LANES)
puts "Checking $database"
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set passed 0
set failed 0

# record one verdict
proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    puts "PASS $name: $detail"
    incr passed
  } else {
    puts "FAIL $name: $detail"
    incr failed
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# read the floorplan record
set channel [open $reports/floorplan.txt]
set record [dict create {*}[read $channel]]
close $channel

# sort instances
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![string match TAPCELL* [$master getName]]} {
    lappend cells $inst
  }
}

# utilization and outline
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set planned [expr {([dict get $record synth_cell_area_um2] + [dict get $record macro_area_um2]) / $core_area}]
set starting_utilization 0.52
verdict "floorplan utilization" [expr {abs($planned - $starting_utilization) <= 0.01}] \
  [format "%.3f of the core from synthesis, target %.2f" $planned $starting_utilization]
set area 0.0
foreach inst [concat $cells $macros] {
  set master [$inst getMaster]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {$area / $core_area}]
verdict "placed utilization" [expr {$utilization <= $max_utilization}] \
  [format "%.3f of the core, limit %.2f" $utilization $max_utilization]
set die [$block getDieArea]
set aspect [expr {double([$die dy]) / [$die dx]}]
set fixed [expr {abs([microns [$core dx]] - $core_width) < 0.001 && abs([microns [$core dy]] - $core_height) < 0.001}]
verdict "outline" [expr {$fixed && $aspect >= 1.4 && $aspect <= 1.6}] \
  [format "core %.3f x %.3f um (fixed %.3f x %.3f), die height over width %.3f" \
    [microns [$core dx]] [microns [$core dy]] $core_width $core_height $aspect]

# macro orientation and order inside the lane strips
set strip_height [expr {[microns [$core dy]] / $lanes}]
set core_top [microns [$core yMax]]
set wrong {}
set order [dict create cross_ping 0 cross_pong 1 power_ping 2 power_pong 3]
set lane_x [dict create]
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend wrong "$name is not fixed"
  }
  if {[regexp {^gen_lane\\?\[(\d+)\\?\]\.u_lane\.u_((cross|power)_(ping|pong))\.u_macro$} $name -> lane kind - bank]} {
    set expected [expr {$bank eq "ping" ? "MY" : "R0"}]
    set center [expr {[microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    set strip [expr {int(($core_top - $center) / $strip_height)}]
    if {$strip != $lane} {
      lappend wrong "$name lies in strip $strip"
    }
    dict set lane_x $lane [dict get $order $kind] [$box xMin]
  } elseif {$name eq "u_fit_fifo.u_ram.u_macro"} {
    set expected R0
  } else {
    set expected none
  }
  if {$orient ne $expected} {
    lappend wrong "$name is $orient, expected $expected"
  }
}
dict for {lane positions} $lane_x {
  set xs {}
  for {set index 0} {$index < 4} {incr index} {
    lappend xs [dict get $positions $index]
  }
  if {$xs ne [lsort -integer $xs]} {
    lappend wrong "lane $lane macros are out of order from west to east"
  }
}
verdict "macro placement" [expr {[llength $wrong] == 0 && [llength $macros] == 4 * $lanes + 1}] \
  [expr {[llength $wrong] ? [join $wrong "; "] : "[llength $macros] macros upright, pins facing their channels"}]

# Cells in the halos are judged only on a legal placement, so a database with a cell off its site
# fails the keep-out verdict instead of passing unjudged.
set row_origin [[lindex [$block getRows] 0] getOrigin]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set off_site {}
foreach cell $cells {
  set location [$cell getLocation]
  if {[$cell getPlacementStatus] eq "UNPLACED" || ([lindex $location 0] - [lindex $row_origin 0]) % $site != 0} {
    set off_site [$cell getName]
    break
  }
}

# halos kept free by blockages and cells
set halo [expr {round($macro_halo * $dbu)}]
set missing {}
set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= $x0 && [$area yMin] <= $y0 && [$area xMax] >= $x1 && [$area yMax] >= $y1} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend missing [$inst getName]
  }
  if {$off_site ne ""} continue
  foreach cell $cells {
    set cell_box [$cell getBBox]
    set cx [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]
    set cy [expr {([$cell_box yMin] + [$cell_box yMax]) / 2}]
    if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
      lappend intruders "[$cell getName] by [$inst getName]"
    }
  }
}
if {$off_site ne ""} {
  set cell_detail "cells not judged, $off_site is off its site"
} elseif {[llength $intruders]} {
  set cell_detail "[llength $intruders] cells inside a halo: [join [lrange $intruders 0 4] {, }]"
} else {
  set cell_detail "0 cells inside a halo"
}
verdict "macro keep-outs" [expr {[llength $missing] == 0 && $off_site eq "" && [llength $intruders] == 0}] \
  "[llength $missing] macros without a halo blockage, $cell_detail"

# pin sides and layers
set left [$die xMin]
set right [$die xMax]
set bottom [$die yMin]
set misplaced {}
set band_heights [dict create]
set clock_x {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[regexp {^bin_t(valid|data|user)\[(\d+)\]$} $name -> kind bit]} {
        set lane [expr {$kind eq "valid" ? $bit : ($kind eq "data" ? $bit / 48 : $bit / 8)}]
        set strip [expr {int(($core_top - [microns $y]) / $strip_height)}]
        if {[$box xMin] != $left || $layer ne $side_pin_layer || $strip != $lane} {
          lappend misplaced "$name"
        }
      } elseif {[string match trim_* $name]} {
        if {[$box xMax] != $right || $layer ne $side_pin_layer} {
          lappend misplaced "$name"
        }
        if {[regexp {^trim_data\[(\d+)\]$} $name -> bit]} {
          dict lappend band_heights [expr {$bit / 48}] $y
        }
      } else {
        if {[$box yMin] != $bottom || $layer ne $south_pin_layer} {
          lappend misplaced "$name"
        }
        if {$name in {clk_spec clk_fit pclk scan_clk}} {
          lappend clock_x [microns $x]
        }
      }
    }
  }
}
for {set band 1} {$band < 8} {incr band} {
  set upper [tcl::mathfunc::min {*}[dict get $band_heights [expr {$band - 1}]]]
  if {[tcl::mathfunc::max {*}[dict get $band_heights $band]] >= $upper} {
    lappend misplaced "trim band $band is not south of band [expr {$band - 1}]"
  }
}
set lane_east 0
foreach inst $macros {
  if {[string match gen_lane* [$inst getName]]} {
    set lane_east [expr {max($lane_east, [microns [[$inst getBBox] xMax]])}]
  }
}
set clock_left [tcl::mathfunc::min {*}$clock_x]
set clock_right [tcl::mathfunc::max {*}$clock_x]
if {[llength $clock_x] != 4 || $clock_right - $clock_left > 10.0 || $clock_left < $lane_east} {
  lappend misplaced "clock pins spread from x = $clock_left to $clock_right um, lane block ends at $lane_east um"
}
verdict "pin sides" [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? "misplaced: [join [lrange $misplaced 0 9] {, }]" : "bins west by lane, trims east by band, the rest south, clocks at x = [format %.1f $clock_left] um"}]

# routing layers
set tech [ord::get_db_tech]
set top_number [[$tech findLayer $max_routing_layer] getRoutingLevel]
set bottom_number [[$tech findLayer $min_routing_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_number} {
        lappend high [$bterm getName]
      }
    }
  }
}
# Placement has no signal wires yet, so only the pins and the settings can break the layer range.
set wired 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr wired
  }
}
if {$wired > 0} {
  lappend high "$wired routed nets, which this check does not read"
}
verdict "routing layers" [expr {$max_routing_layer eq "M7" && $bottom_number >= 1 && [llength $high] == 0}] \
  "signals on $min_routing_layer to $max_routing_layer, [llength $high] pins or nets above"

# scan replacement
set plain {}
set loose 0
set tied 0
set pulse_gates 0
set open_pulse_gates 0

# Follow scan_en from its port through the buffers and inverters that buffer_ports and repair_design
# put on it, the clock controllers' own cells aside. A scan enable counts only on a net of that tree
# that carries scan_en after an even number of inversions.
set scan_enable_nets [dict create]
set tree_cells 0
set pending [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item net inverted
  if {[dict exists $scan_enable_nets [$net getName]]} continue
  dict set scan_enable_nets [$net getName] $inverted
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match u_occ_* [$inst getName]]} {
      continue
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set flip 0
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set flip 1
    } else {
      continue
    }
    incr tree_cells
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [list [$output getNet] [expr {$inverted ^ $flip}]]
      }
    }
  }
}

proc on_scan_enable {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || ![dict exists $::scan_enable_nets [$net getName]]} {
    return 0
  }
  return [expr {![dict get $::scan_enable_nets [$net getName]]}]
}

foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQN* $master] && ![regexp {^u_occ_(spec|fit)\.} [$inst getName]]} {
    lappend plain [$inst getName]
  }
  if {[string match SDFH* $master] && (![on_scan_enable [$inst findITerm SE]] || [[$inst findITerm SI] getNet] eq "NULL")} {
    incr loose
  }
  if {[string match ICG* $master]} {
    set net [[$inst findITerm SE] getNet]
    set is_tied 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set is_tied 1
      }
    }

    # The controllers' pulse gates must keep their test enable tied low, and every other gate must not.
    if {[regexp {^u_occ_(spec|fit)\.u_pulse_gate\.} [$inst getName]]} {
      incr pulse_gates
      if {!$is_tied} {
        incr open_pulse_gates
      }
    } elseif {$is_tied} {
      incr tied
    }
  }
}
verdict "scan flops" [expr {[llength $plain] == 0 && $loose == 0 && $tied == 0 && $pulse_gates == 2 && $open_pulse_gates == 0}] \
  "[llength $plain] plain flops outside the clock controllers, $loose scan flops off scan_en and its $tree_cells buffers and inverters, $tied clock gates with a tied test enable, $open_pulse_gates of $pulse_gates pulse gates not tied low"

puts "check_floorplan: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
