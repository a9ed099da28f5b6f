# Crossings between hclk and core_clk

# Find the registers of one clock whose names match a pattern
proc registers_of {clock pattern} {
    set found {}
    foreach register [all_registers -clock $clock -cells] {
        if {[string match $pattern [get_full_name $register]]} {
            lappend found $register
        }
    }
    if {![llength $found]} {
        error "no register of $clock matches $pattern"
    }
    return $found
}

# Collect the receiving registers
set queue_registers [registers_of core_clk u_desc_queue.*]
set bus_synchronizers [registers_of hclk *.sync_meta*]

# Every bound below is one core_clk period, the shorter of the two, and ignores
# clock latency, so that it means the same before and after the clock tree.

# Bound desc_req, its gate from the hclk reset synchronizer and desc_data into
# the descriptor queue. The request enters its synchronizer, and the held
# descriptor is read two core_clk edges after that, so one period of skew
# between them leaves a cycle spare.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to $queue_registers
# Drop the hold check of the same paths, because the clocks have no fixed phase
set_false_path -hold -from [get_clocks hclk] -to $queue_registers

# Bound desc_ack, core_busy and the core's release flag into the bus-side synchronizers
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $bus_synchronizers
# Drop the hold check of the same paths, because the clocks have no fixed phase
set_false_path -hold -from [get_clocks core_clk] -to $bus_synchronizers

# Bound core_rst_n into the core_clk reset synchronizer. The pin is
# asynchronous, and in this mode it reaches only the synchronizers' clear pins.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks core_clk]
# Drop the removal check of the core reset, whose release is synchronized
set_false_path -hold -from [get_ports core_rst_n] -to [get_clocks core_clk]

# Bound core_rst_n into the hclk copy of the reset synchronizer, so that the
# bus side sees a core reset within a core_clk period of the core side.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks hclk]
# Drop the removal check of the hclk copy, whose release is synchronized
set_false_path -hold -from [get_ports core_rst_n] -to [get_clocks hclk]
