# Lane partition drivers and loads

# Drive every input from a mid-size buffer of the top
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# Load every output with a top buffer and its wire
set_load 3 [all_outputs]
