# Layout settings of the low-power revision

# SRAM clock gates
# Each gate takes the place of its macro's clock buffer. ICGx8DC drives the
# macro's clock pin within 2 ps of BUFx12f at SS, so the SRAMs keep their lead.
set macro_clock_gate_cell ICGx8DC_ASAP7_75t_L
