# Stream ports on core_clk

set core_outside [at_mean_arrival core_clk]

# Prediction stream
set pred_inputs [get_ports -filter "direction == input" pred_*]
set pred_outputs [get_ports -filter "direction == output" pred_*]
set_input_delay {*}$core_outside -max 400 $pred_inputs
set_input_delay {*}$core_outside -min 0 $pred_inputs
set_output_delay {*}$core_outside -max 400 $pred_outputs
set_output_delay {*}$core_outside -min 0 $pred_outputs

# Source stream
set src_inputs [get_ports -filter "direction == input" src_*]
set src_outputs [get_ports -filter "direction == output" src_*]
set_input_delay {*}$core_outside -max 500 $src_inputs
set_input_delay {*}$core_outside -min 0 $src_inputs
set_output_delay {*}$core_outside -max 500 $src_outputs
set_output_delay {*}$core_outside -min 0 $src_outputs
