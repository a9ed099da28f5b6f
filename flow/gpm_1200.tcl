# Layout settings of the 1.2 GHz grade

# Clock checks
# The spread counts the SRAMs, which are hung one buffer level early, with the
# registers: 40 ps of tree skew, 10% of 240 ps of insertion for the derates and
# one buffer delay. The registers alone are held to 67 ps, 8% of the period.
set clock_skew_limit {core_clk 85 hclk 40}
set clock_latency_limit {core_clk 270 hclk 150}
