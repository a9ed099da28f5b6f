# Test controls in functional mode

# Hold test_mode low, so that the test clock mux passes hclk to the bus domain
# and the reset synchronizers drive their outputs from their own flops.
set_case_analysis 0 [get_ports test_mode]

# Hold scan_en low, so that scan flops capture their functional inputs and
# clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# Find the gate of the test clock mux
set clock_mux [get_cells -filter "ref_name =~ AO22*" *u_mux]
if {[llength $clock_mux] != 1} {
    error "expected one test clock mux, found [llength $clock_mux]"
}

# Cut the core_clk arc (B1) of the test clock mux. Case analysis already
# blocks it, but the timer's clock network check still puts both clocks on
# the bus domain's registers and reports them as clocked twice.
set_disable_timing -from B1 -to Y $clock_mux

# Time the scan ports against core_clk. They carry nothing in this mode, but
# once the chains are stitched they reach flops and must not stay unconstrained.
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 500 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 500 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
