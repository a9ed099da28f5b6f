# Test controls in shift mode

# Hold test_mode high, so that the test clock mux clocks the bus domain from
# core_clk and the reset synchronizers pass the reset pin straight through.
set_case_analysis 1 [get_ports test_mode]

# Hold scan_en high, so that every scan flop takes its scan input and every
# clock gate stays open.
set_case_analysis 1 [get_ports scan_en]
