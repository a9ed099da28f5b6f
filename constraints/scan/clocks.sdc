# Shift clock

# Create core_clk at the 100 MHz shift rate. It is the only clock in this mode,
# because the test clock mux also sends it to the bus domain.
create_clock -name core_clk -period 10000 [get_ports core_clk]

# Set uncertainty
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
