# Clock, threshold and utilization targets
# The sign-off command does not measure these, so they are checked here. clock_targets.tcl measures
# insertion and skew in each mode, in a session of its own, from the clock port at SS with the tree
# propagated; this script judges its rows and the database's threshold share and utilization. Any miss,
# and any mode or domain without a row, ends the script with an error after every figure is printed.
source [file dirname [info script]]/../flow/settings.tcl

set database $::env(TARGETS_DB)
set reports $::env(REPORTS_DIR)
set modes $::env(TARGETS_MODES)
set domains {clk_spec clk_fit pclk}

# A limit may be tightened through the environment, never loosened.
proc limit {name default} {
  set variable TARGETS_[string toupper $name]
  if {![info exists ::env($variable)]} {
    return $default
  }
  set value $::env($variable)
  if {![string is double -strict $value] || $value > $default} {
    error "$variable = $value: a limit may only be tightened below $default"
  }
  puts "Limit $name tightened to $value by $variable"
  return $value
}
set max_insertion_ps [limit max_insertion_ps 350.0]
set max_skew_ps [limit max_skew_ps 80.0]
set max_slvt_pct [limit max_slvt_pct 28.0]
set max_utilization_pct [limit max_utilization_pct 70.0]

set misses 0
proc judge {value limit} {
  if {$value <= $limit} {
    return pass
  }
  incr ::misses
  return MISS
}

# insertion and skew, one row for each mode and domain
puts [format "%-8s %-9s %-9s %6s %10s %10s %10s %10s  %-9s %-9s" mode domain clock sinks ss_min_ps \
  ss_max_ps ss_mean_ps ss_skew_ps insertion skew]
foreach mode $modes {
  set report $reports/targets_$mode.txt
  set found {}
  if {[file exists $report]} {
    set channel [open $report]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    foreach line $lines {
      if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\d+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)$} $line -> \
            row_mode domain clock sinks minimum maximum mean skew] || $row_mode ne $mode || $domain ni $domains} {
        puts "Unread line in $report: $line"
        incr misses
        continue
      }
      lappend found $domain
      puts [format "%-8s %-9s %-9s %6d %10.1f %10.1f %10.1f %10.1f  %-9s %-9s" $mode $domain $clock $sinks \
        $minimum $maximum $mean $skew [judge $maximum $max_insertion_ps] [judge $skew $max_skew_ps]]
    }
  }
  foreach domain $domains {
    if {[lsearch -exact $found $domain] < 0} {
      puts [format "%-8s %-9s %s" $mode $domain "not measured  MISS"]
      incr misses
    } elseif {[llength [lsearch -all -exact $found $domain]] > 1} {
      puts [format "%-8s %-9s %s" $mode $domain "measured twice  MISS"]
      incr misses
    }
  }
}
puts [format "limits: insertion %.1f ps, skew %.1f ps" $max_insertion_ps $max_skew_ps]

# count the standard cells by threshold flavour, fillers and taps aside
read_db $database
set block [ord::get_db_block]
set cells 0
set slvt 0
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master isBlock]} {
    incr macro_area $area
    continue
  }
  if {[$master getType] ne "CORE"} continue
  incr cells
  incr cell_area $area
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {!$cells} {
  error "No standard cells found in $database"
}
set slvt_pct [expr {100.0 * $slvt / $cells}]
puts [format "%-28s %10.1f  limit %8.1f  %s" "SLVT share of cells %" $slvt_pct $max_slvt_pct [judge $slvt_pct $max_slvt_pct]]

# utilization of the core by cells and macros
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "%-28s %10.1f  limit %8.1f  %s" "utilization %" $utilization_pct $max_utilization_pct \
  [judge $utilization_pct $max_utilization_pct]]
puts "standard cells $cells, SLVT $slvt"

if {$misses} {
  error "$misses targets missed"
}
puts "All targets met"
