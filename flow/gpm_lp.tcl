# Layout settings of the low-power revision

# SRAM clock gates
# Each gate takes the place of its macro's clock buffer. ICGx8DC drives the
# macro's clock pin within 2 ps of BUFx12f at SS, so the SRAMs keep their lead.
set macro_clock_gate_cell ICGx8DC_ASAP7_75t_L

# Clock tree
# Hung one level above its nearest leaf, a gate can land on a net high in the
# tree, whose subtree then comes late: the register spread reached 84.7 ps and
# the whole spread 102.8 ps at SS (run R28). Each gate hangs on its nearest
# leaf's input net instead, at that leaf, as in the portrait derivative.
set macro_clock_levels_early 0
set macro_clock_gate_place leaf
