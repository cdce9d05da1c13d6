# Threshold swaps on the routed ECO database
# The ECO repairs the nets that it changes on the global router's estimate, and on run 12 the real
# wires then cost the repaired setup paths about 17 ps at SS (+5.0 ps estimated, -12.4 ps extracted).
# This session times every mode at both corners on the extraction of the routed ECO database. It
# swaps the combinational cells of each setup path under the margin to the next faster threshold
# flavour, and those of each hold path under the margin to the next slower one. A cell's flavours
# share their outline, pins and wiring in the kit's cell LEFs, which differ only in the implant
# layers, so no net is routed again and the extraction stays valid for the swapped database.
set checkpoint 5_3_eco.odb
source [file dirname [info script]]/modes.tcl

set block [ord::get_db_block]
foreach scene [get_scenes *] {
  read_spef -corner $scene $results/eco_output.spef
}
report_scenes vt_before

# Setup is repaired to 5 ps like the ECO, hold to 3 ps, since sign-off chooses each port budget's
# reference register in a session of one corner and its arrival can differ from the flow's choice by
# a few tenths of a picosecond. A cell goes faster only while every hold path through it keeps 10 ps,
# and slower only while every setup path through it keeps 20 ps beyond the margin, so that neither
# repair undoes the other.
set setup_margin 5.0
set hold_margin 3.0
set hold_guard 10.0
set setup_guard [expr {$setup_margin + 20.0}]
set rounds 12

set faster {R L L SL}
set slower {SL L L R}
array set swaps {faster 0 slower 0}
set swapped [dict create]

# return the cell's name without its flavour, and its flavour, or nothing for a cell that is not
# combinational logic of the kit
proc flavour {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base vt]} {
    return {}
  }
  if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TIE|FILLER|TAP|DECAP)} $base]} {
    return {}
  }
  return [list $base $vt]
}

# the instances that drive the points of a path
proc path_drivers {path} {
  set insts {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set full [get_full_name $pin]
    set slash [string last / $full]
    if {$slash < 0} continue
    set inst [$::block findInst [string range $full 0 [expr {$slash - 1}]]]
    if {$inst ne "NULL" && $inst ni $insts} {
      lappend insts $inst
    }
  }
  return $insts
}

# Swap each of the drivers one flavour step in the given direction, if its guard allows it.
proc swap_drivers {drivers direction steps} {
  set count 0
  foreach inst $drivers {
    set state [flavour $inst]
    if {$state eq {}} continue
    lassign $state base vt
    if {![dict exists $steps $vt]} continue
    set name [$inst getName]
    set output {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [get_pins $name/[[$iterm getMTerm] getName]]
        break
      }
    }
    if {$output eq {}} continue
    if {$direction eq "faster"} {
      if {[get_property $output slack_min] < $::hold_guard} continue
    } elseif {[get_property $output slack_max] < $::setup_guard} {
      continue
    }
    set target [get_lib_cells -quiet */${base}_ASAP7_75t_[dict get $steps $vt]]
    if {$target eq {}} continue
    replace_cell [get_cells $name] [lindex $target 0]
    dict incr ::swapped $name
    incr count
  }
  return $count
}

# The number of paths under the margin in the scenes of a corner, and their drivers. The drivers are
# listed as each search ends, since the next search or a swap frees the paths.
proc failing {suffix delay margin} {
  set count 0
  set drivers {}
  foreach scene [get_scenes *_$suffix] {
    set paths [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $margin]
    incr count [llength $paths]
    foreach path $paths {
      foreach inst [path_drivers $path] {
        if {$inst ni $drivers} {
          lappend drivers $inst
        }
      }
    }
  }
  return [list $count $drivers]
}

for {set round 1} {$round <= $rounds} {incr round} {
  lassign [failing ss max $setup_margin] setup_paths drivers
  set done [swap_drivers $drivers faster $faster]
  incr swaps(faster) $done
  lassign [failing ff min $hold_margin] hold_paths drivers
  set undone [swap_drivers $drivers slower $slower]
  incr swaps(slower) $undone
  puts "Round $round: $setup_paths setup paths under $setup_margin ps, $done cells faster;\
    $hold_paths hold paths under $hold_margin ps, $undone cells slower"
  if {$done == 0 && $undone == 0} break
}
report_scenes vt_after

# flavour shares after the swaps
set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  set state [flavour $inst]
  if {$state eq {}} continue
  dict incr counts [lindex $state 1]
  incr total
}
set channel [open $reports/eco_vt.txt w]
puts $channel "cells made faster $swaps(faster)"
puts $channel "cells made slower $swaps(slower)"
puts $channel "cells swapped [dict size $swapped]"
dict for {vt count} $counts {
  puts $channel [format "combinational %s %d (%.1f%%)" $vt $count [expr {100.0 * $count / $total}]]
}
puts $channel "rounds [expr {min($round, $rounds)}]"
close $channel
write_db $results/5_3_eco_vt.odb
