# Converter paths on the final database
# Setup slack at SS and the distance from start to end of the paths between the converter and the
# units around it, with the converter's place, which the floorplan rule for the converter is judged by.
# A group with no path ends the script with an error after every group is printed.
set timed 1
set checkpoint final.odb
source [file dirname [info script]]/../flow/open.tcl

# time the routed layout with the tree built
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef -corner ss $results/final.spef
read_spef -corner ff $results/final.spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# place of the converter's cells and of the FIFO macro
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match u_converter.* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set count [llength $xs]
set low [expr {int(0.1 * $count)}]
set high [expr {int(0.9 * $count)}]
set channel [open $reports/converter_paths.txt w]
proc say {line} {
  puts $line
  puts $::channel $line
}
say [format "core height %.1f um, middle at %.1f um" [microns [expr {[$core yMax] - [$core yMin]}]] \
  [microns [expr {([$core yMin] + [$core yMax]) / 2}]]]
say [format "converter %d cells, centre %.1f, %.1f um, x %.1f to %.1f um, y %.1f to %.1f um (10th to 90th percentile)" \
  $count [microns [expr {[tcl::mathop::+ {*}$xs] / $count}]] [microns [expr {[tcl::mathop::+ {*}$ys] / $count}]] \
  [microns [lindex $xs $low]] [microns [lindex $xs $high]] [microns [lindex $ys $low]] [microns [lindex $ys $high]]]
set fifo [[$block findInst u_fit_fifo.u_ram.u_macro] getBBox]
say [format "FIFO macro x %.1f to %.1f um, y %.1f to %.1f um" [microns [$fifo xMin]] [microns [$fifo xMax]] \
  [microns [$fifo yMin]] [microns [$fifo yMax]]]

# distance between the cells of two pins
proc pin_distance {from to} {
  set points {}
  foreach pin [list $from $to] {
    set full [get_full_name $pin]
    set name [string range $full 0 [expr {[string last / $full] - 1}]]
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      error "No instance $name in the database"
    }
    lappend points {*}[$inst getLocation]
  }
  lassign $points x0 y0 x1 y1
  return [microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
}

# worst path to each endpoint of every group, in the functional mode at SS
set groups {
  "lanes to converter"        gen_lane*      u_converter.*
  "converter to lanes"        u_converter.*  gen_lane*
  "converter to FIFO"         u_converter.*  u_fit_fifo.*
  "FIFO to converter"         u_fit_fifo.*   u_converter.*
  "bank control to converter" u_bank_control.* u_converter.*
  "converter to bank control" u_converter.*  u_bank_control.*
  "FIFO to solver"            u_fit_fifo.*   u_solver.*
  "solver to FIFO"            u_solver.*     u_fit_fifo.*
}
set empty 0
say [format "%-26s %9s %10s %10s %12s %12s" group endpoints "worst ps" "mean ps" "mean um" "longest um"]
foreach {label from to} $groups {
  set paths [find_timing_paths -from [get_cells $from] -to [get_cells $to] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1 -corner ss]
  if {![llength $paths]} {
    say [format "%-26s no path" $label]
    incr empty
    continue
  }
  set slacks {}
  set distances {}
  foreach path $paths {
    lappend slacks [get_property $path slack]
    lappend distances [pin_distance [get_property $path startpoint] [get_property $path endpoint]]
  }
  set number [llength $paths]
  say [format "%-26s %9d %10.1f %10.1f %12.1f %12.1f" $label $number [tcl::mathfunc::min {*}$slacks] \
    [expr {[tcl::mathop::+ {*}$slacks] / $number}] [expr {[tcl::mathop::+ {*}$distances] / $number}] \
    [tcl::mathfunc::max {*}$distances]]
}
close $channel
if {$empty} {
  error "$empty groups have no path"
}
