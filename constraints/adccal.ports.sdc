# Top level drivers and loads

# Drive every input from a mid-size buffer of the SoC
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# Load every output with an SoC buffer and its wire
set_load 5 [all_outputs]
