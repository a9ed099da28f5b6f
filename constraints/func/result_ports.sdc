# Result port on core_clk

set core_outside [at_mean_arrival core_clk]

set res_inputs [get_ports -filter "direction == input" res_*]
set res_outputs [get_ports -filter "direction == output" res_*]
set_input_delay {*}$core_outside -max 450 $res_inputs
set_input_delay {*}$core_outside -min 0 $res_inputs
set_output_delay {*}$core_outside -max 450 $res_outputs
set_output_delay {*}$core_outside -min 0 $res_outputs
