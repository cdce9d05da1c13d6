# Placement repair
set timed 1
set checkpoint 3_1_global_place.odb
source [file dirname [info script]]/open.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Buffer the ports, then fix slew, capacitance and fanout. In run 08 one repair buffer (BUFx5) drove
# 117 loads over 129 um, and all 59 pins over sign-off's 0.32 ns slew limit were on that net, so the
# fanout is capped at 40 and the slew repaired with a quarter of margin for the routed wires.
# Every mode holds scan_en and test_mode by case analysis, and buffer_ports and repair_design leave
# a net under case analysis alone. In run 11 scan_en therefore drove its 13,158 scan-enable pins
# straight from the port (sign-off slew 496 ns on 13,173 pins). The case analysis is lifted while the
# ports are buffered and the fanout, slew and capacitance are repaired, so that both enables get a
# buffer tree, and set again, as the func constraints have it, before setup is repaired.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
set_max_fanout 40 [current_design]
repair_design -slew_margin 25 -max_utilization [expr {100 * $max_utilization}]
set_case_analysis 0 $test_ports
set block [ord::get_db_block]
foreach port {scan_en test_mode} {
  set net [[$block findBTerm $port] getNet]
  puts "Port $port drives [llength [$net getITerms]] pins after the repair"
}

# Repair setup at the slow corner while holding the fast one. The iteration cap bounds the run time
# while paths are still far from closing.
set repair_iterations 400
repair_timing -setup -repair_tns 100 -max_iterations $repair_iterations -max_utilization [expr {100 * $max_utilization}]

global_connect
write_db $results/3_2_repair.odb
