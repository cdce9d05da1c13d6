# ECO edit procedures

# return the sorted pins of every signal net
proc all_net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set net_pins {}
    foreach iterm [$net getITerms] {
      lappend net_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend net_pins [$bterm getName]
    }
    dict set pins [$net getName] [lsort $net_pins]
  }
  return $pins
}

# Take the wires off every net whose pins changed since the record, and return those nets.
proc clear_changed_nets {pins_before} {
  set changed {}
  dict for {name pins} [all_net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
    lappend changed $name
    set wire [[$::block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return $changed
}

# Place cells legally among locked ones. The 1.0 rows are full, so the fill within 5 um of each cell
# is taken out first. Every removed fill cell that no placed cell overlaps or abuts goes back under its
# own name, and the fill stage fills the rest, since a fill cell must take the threshold flavour of the
# cell beside it. Returns the number of fill cells removed for good.
proc place_among_locked {cells} {
  set block $::block
  set x_margin [expr {5 * [$block getDbUnitsPerMicron]}]
  set y_margin $x_margin

  # find the fill near the cells
  set x0 [expr {1 << 30}]
  set y0 [expr {1 << 30}]
  set x1 0
  set y1 0
  foreach inst $cells {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin] - $x_margin)}]
    set y0 [expr {min($y0, [$box yMin] - $y_margin)}]
    set x1 [expr {max($x1, [$box xMax] + $x_margin)}]
    set y1 [expr {max($y1, [$box yMax] + $y_margin)}]
  }
  set removed [dict create]
  foreach fill [$block getInsts] {
    if {![string match *FILLER_* [$fill getName]]} continue
    set fill_box [$fill getBBox]
    if {[$fill_box xMax] <= $x0 || [$fill_box xMin] >= $x1 || [$fill_box yMax] <= $y0 || [$fill_box yMin] >= $y1} continue
    foreach inst $cells {
      set box [$inst getBBox]
      if {[$fill_box xMax] <= [$box xMin] - $x_margin || [$fill_box xMin] >= [$box xMax] + $x_margin} continue
      if {[$fill_box yMax] <= [$box yMin] - $y_margin || [$fill_box yMin] >= [$box yMax] + $y_margin} continue
      lassign [$fill getLocation] x y
      dict set removed [$fill getName] [list [[$fill getMaster] getName] $x $y [$fill getOrient]]
      break
    }
  }
  dict for {name state} $removed {
    odb::dbInst_destroy [$block findInst $name]
  }

  # legalize with every other cell locked
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # put back the fill that no placed cell overlaps or abuts
  set restored 0
  dict for {name state} $removed {
    lassign $state master x y orient
    set library_cell [[ord::get_db] findMaster $master]
    set fx1 [expr {$x + [$library_cell getWidth]}]
    set fy1 [expr {$y + [$library_cell getHeight]}]
    set free 1
    foreach inst $cells {
      set box [$inst getBBox]
      if {[$box xMax] >= $x && [$box xMin] <= $fx1 && [$box yMax] > $y && [$box yMin] < $fy1} {
        set free 0
        break
      }
    }
    if {!$free} continue
    set fill [odb::dbInst_create $block $library_cell $name]
    $fill setOrient $orient
    $fill setLocation $x $y
    $fill setPlacementStatus PLACED
    incr restored
  }
  global_connect
  check_placement -verbose
  puts "Fill cells taken out: [dict size $removed], put back: $restored"
  return [expr {[dict size $removed] - $restored}]
}
