# Ports against the shift clock

set shift_outside [at_mean_arrival core_clk]

# Give every input but core_clk and test_mode a fifth of the period. scan_en
# is included, and hclk too, since it is only a quiet data pin of the clock
# mux here.
set shift_inputs [get_ports -filter "direction == input && name != core_clk && name != test_mode" *]
set_input_delay {*}$shift_outside -max 2000 $shift_inputs
set_input_delay {*}$shift_outside -min 0 $shift_inputs

# Give every output a fifth of the period
set_output_delay {*}$shift_outside -max 2000 [all_outputs]
set_output_delay {*}$shift_outside -min 0 [all_outputs]
