# Spoiled floorplan for the check's own test
# SPOIL=floorplan turns one ping macro to face west and moves one bin pin to the east edge.
# SPOIL=halo moves one standard cell onto a free site inside a macro's halo.
source [file dirname [info script]]/../flow/settings.tcl

set source_db $::env(CHECK_DB)
set spoiled_db $::env(SPOILED_DB)
set spoil $::env(SPOIL)
read_db $source_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

switch $spoil {
  floorplan {
    # turn one ping macro to face west and move one bin pin to the east edge
    foreach inst [$block getInsts] {
      if {[string match "gen_lane*u_cross_ping.u_macro" [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
        puts "Turned [$inst getName] to R0"
        break
      }
    }
    set die [$block getDieArea]
    set east [expr {double([$die xMax]) / $dbu}]
    place_pin -pin_name "bin_tvalid\[0\]" -layer M4 -location [list $east 100.0] -pin_size {0.192 0.024} \
      -force_to_die_boundary
    puts "Moved bin_tvalid\[0\] to the east edge"
  }
  halo {
    # the FIFO macro, and a row at its middle height for the site grid and orientation
    set macro [$block findInst u_fit_fifo.u_ram.u_macro]
    if {$macro eq "NULL"} {
      error "No FIFO macro in $source_db"
    }
    set box [$macro getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set row ""
    foreach candidate [$block getRows] {
      set bounds [$candidate getBBox]
      if {[$bounds yMin] <= $middle && [$bounds yMax] > $middle} {
        set row $candidate
        break
      }
    }
    if {$row eq ""} {
      error "No row at the middle of [$macro getName]"
    }

    # The rows stop at the halo blockage, so the first site east of the macro is on the grid of the
    # row beside it but in no row.
    set site [[$row getSite] getWidth]
    lassign [$row getOrigin] row_x row_y
    set x [expr {$row_x + (([$box xMax] - $row_x + $site - 1) / $site) * $site}]

    # a small logic cell, moved there on its site
    set halo [expr {round($macro_halo * $dbu)}]
    set moved ""
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} continue
      if {[$inst getPlacementStatus] ne "PLACED" || 2 * [$master getWidth] >= $halo} continue
      $inst setLocation $x $row_y
      $inst setOrient [$row getOrient]
      set moved $inst
      break
    }
    if {$moved eq ""} {
      error "No movable cell narrower than the halo"
    }
    puts [format "Moved %s (%s) to (%.3f, %.3f) um, inside the halo of %s" [$moved getName] \
      [[$moved getMaster] getName] [expr {double($x) / $dbu}] [expr {double($row_y) / $dbu}] [$macro getName]]
  }
  default {
    error "Unknown spoil $spoil: floorplan or halo"
  }
}

write_db $spoiled_db
