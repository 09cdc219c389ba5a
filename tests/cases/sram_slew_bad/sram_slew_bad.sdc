set_input_transition 0.1 [get_ports data_in]
