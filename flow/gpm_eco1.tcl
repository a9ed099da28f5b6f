# Layout settings of release 1.2's design laid out anew

# SRAM clock buffers
# Release 1.1's settings put the earliest SRAM clock 8.8 ps ahead of the
# earliest register on this placement, and the whole core_clk spread reached
# 80.1 ps at SS against 80 ps. A BUFx8 in place of the BUFx12f delays the ten
# SRAM clocks by a few ps, while they stay one level early for their hold.
set macro_clock_buffer BUFx8_ASAP7_75t_L
