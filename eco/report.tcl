# Slack of every mode and corner after the ECO, on its final extraction
set checkpoint 4_route.odb
source [file dirname [info script]]/../flow/modes.tcl

foreach scene [get_scenes *] {
  read_spef -corner $scene $results/4_route.spef
}
report_scenes eco_after

# worst slack at the D pins of the two counters in each scene
set pins [get_pins {u_bank_control.error_events*_reg/D u_bank_control.saturated_beats*_reg/D}]
if {[llength $pins] != 64} {
  error "Expected the 64 D pins of the two counters, found [llength $pins]"
}
set channel [open $reports/counters_eco_after.txt w]
foreach scene [get_scenes *] {
  set row [format "%-10s" $scene]
  foreach {delay check} {max setup min hold} {
    set worst none
    set endpoint ""
    foreach path [find_timing_paths -scenes $scene -path_delay $delay -to $pins -group_path_count 64 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "none" || $slack < $worst} {
        set worst $slack
        set endpoint [get_full_name [get_property $path endpoint]]
      }
    }
    append row [format "  %s %9s ps %s" $check [expr {$worst eq "none" ? "none" : [format %.1f $worst]}] $endpoint]
  }
  puts $row
  puts $channel $row
}
close $channel
