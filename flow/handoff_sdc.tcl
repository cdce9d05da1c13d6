# Mean clock arrival of one mode and corner
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/settings.tcl
source $kit_dir/liberty_suppressions.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set design $::env(DESIGN_TOP)
set mode $::env(MODE)
set corner $::env(CORNER)
set sdc_file constraints/${design}_$mode.sdc
set record $reports/handoff_arrival_${mode}_$corner.txt
file delete $record

# read the corner's Liberty and the final database
foreach lib [concat $cell_libs([string toupper $corner]) $macro_libs] {
  read_liberty $lib
}
read_db $results/final.odb

# Read the extraction after the SDC, because reading the SDC drops the wire parasitics.
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $results/final.spef

# find the clocks that port budgets count from
set sdc [open $sdc_file]
set clocks {}
foreach {match clock} [regexp -all -inline {at_mean_arrival ([^]\s]+)} [read $sdc]] {
  lappend clocks $clock
}
close $sdc

# measure each clock's mean arrival at its registers
set out [open $record w]
puts $out "database $results/final.odb"
puts $out "parasitics $results/final.spef"
puts $out "corner $corner"
foreach clock [lsort -unique $clocks] {
  set arrival [mean_clock_arrival $clock]
  if {$arrival == 0} {
    error "$clock has no propagated arrival at any register in $mode at $corner"
  }
  puts $out [format "arrival %s %.1f" $clock $arrival]
  puts [format "Mean arrival of %s in %s at %s: %.1f ps" $clock $mode $corner $arrival]
}
close $out
puts "Wrote $record"
