# Test controls in scan mode

# Hold test_mode high, so that the test clock mux clocks the bus domain from
# core_clk and the reset synchronizers pass the reset pin straight through.
set_case_analysis 1 [get_ports test_mode]

# scan_en is left free, because it changes between shift and capture at the
# shift rate. Both the shift paths and the capture paths are timed, and the
# enable itself is timed as an input in ports.sdc.
