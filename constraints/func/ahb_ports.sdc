# AHB-Lite slave on hclk

set bus_outside [at_mean_arrival hclk]

# Bus inputs and outputs
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hready hwdata*}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp}]
set_input_delay {*}$bus_outside -max 1000 $ahb_inputs
set_input_delay {*}$bus_outside -min 0 $ahb_inputs
set_output_delay {*}$bus_outside -max 1000 $ahb_outputs
set_output_delay {*}$bus_outside -min 0 $ahb_outputs

# Time hresetn like a bus input. The bus domain uses it directly as a
# synchronous reset and serves a transfer in the first cycle after it rises,
# so its release must reach every flop of the domain in the same cycle.
set_input_delay {*}$bus_outside -max 1000 [get_ports hresetn]
set_input_delay {*}$bus_outside -min 0 [get_ports hresetn]
