# Port drivers and loads

# Drive every input, clocks included
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# Load every output (fF)
set_load 4 [all_outputs]
