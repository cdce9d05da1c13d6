# Timing view of the routed block, one corner per session
# With both corners loaded, the fast view would take the slow corner's clock-to-output, so each
# corner is written in a session of its own.
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/settings.tcl
source $kit_dir/liberty_suppressions.tcl
set results $::env(RESULTS_DIR)
set corner $::env(VIEW_CORNER)

foreach lib [concat $cell_libs([string toupper $corner]) $macro_libs] {
  read_liberty $lib
}
read_db $results/final.odb
set ::clock_tree_built 1

# The integrating level gives its own drivers, so the view is written from a copy of the SDC without
# the ports' driving cells. set_drive 0 on top of them still left their delay in every arc: on run 11
# at FF, 6.8 ps of clock to output and 4.5 ps of setup and hold.
set sdc_copy $results/view_$corner.sdc
set source [open $::env(SDC_FILE)]
set copy [open $sdc_copy w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell *" $line]} {
    puts $copy $line
  }
}
close $source
close $copy
read_sdc $sdc_copy
read_spef $results/final.spef
write_timing_model -library_name ${::env(DESIGN_TOP)}_$corner $results/${::env(DESIGN_TOP)}_$corner.lib
puts "Wrote $results/${::env(DESIGN_TOP)}_$corner.lib"
