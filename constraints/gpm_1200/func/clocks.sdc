# Functional clocks of the 1.2 GHz speed grade

# Create the datapath clock at 1.2 GHz
create_clock -name core_clk -period 833 [get_ports core_clk]

# Create the AHB-Lite clock at 500 MHz, as in release 1.x
create_clock -name hclk -period 2000 [get_ports hclk]

# Set uncertainty, as in release 1.x
set_clock_uncertainty -setup 30 [get_clocks {core_clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk hclk}]

# The two clocks are asynchronous but get no clock groups. Every path between
# them is bounded in crossings.sdc instead, so that a new crossing shows up as
# an unbounded path rather than being cut silently.
