# Filler cells in the gaps that the ECO left
set timed 0
set checkpoint 4_route.odb
source [file dirname [info script]]/../flow/open.tcl

# Fill with the 1.0 fill stage's masters, under names of the ECO's own.
filler_placement -prefix ECO_FILLER_ {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L \
  FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $results/5_4_fill.odb
