# Slack of every mode and corner and the clock trees after the ECO, on the extraction of the routed
# ECO database, which the threshold swaps leave valid
set checkpoint 5_3_eco_vt.odb
source [file dirname [info script]]/modes.tcl

foreach scene [get_scenes *] {
  read_spef -corner $scene $results/eco_output.spef
}
report_scenes eco_after
