# Mode constraints with port references resolved again on the routed database
# Sign-off resolves each port budget on the extracted layout. The clock tree stage resolved them
# before routing, without wire parasitics, and on run 12 the two chose different reference registers
# for scan_in, about 8 ps apart at FF. This session reads the routed database with its extraction
# and writes one mode's constraints again, so that the ECO and the stages after it time the ports
# against the register that sign-off chooses. It writes over the clock tree stage's files.
set timed 1
set checkpoint $::env(CHECKPOINT)
source [file dirname [info script]]/open.tcl

foreach corner {ss ff} {
  read_spef -corner $corner $results/$::env(SPEF)
}
set mode $::env(MODE)
set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN_TOP)_$mode.sdc
write_sdc -no_timestamp $results/resolved_$mode.sdc
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts "Port budget of $key"
}
