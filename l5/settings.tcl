# Five-lane derivative

# floorplan
# Outline from 52% starting utilization of the derivative's first synthesis, 16,900.8 um² of cells and
# 5,720.1 um² of macros
set core_width 170.424
set core_height 255.420
