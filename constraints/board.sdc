# Board loads and edges

# Board edge rate at every input pad, with no driving cell
set_input_transition 1.0 [all_inputs]

# Load of 5 pF on every output pad
set_load 5.0 [all_outputs]
