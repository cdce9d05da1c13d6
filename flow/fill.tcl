# Filler cells
set timed 0
set checkpoint 5_3_eco_vt.odb
source [file dirname [info script]]/open.tcl

# Fill every gap in the rows with plain fillers of each threshold flavour, since a filler must
# match the implant of its neighbours. Decap cells added after routing can break spacing to the
# wires.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $results/5_4_fill.odb
