# Clock tree of gpm

source flow/setup.tcl

# Price the tree's wires on M5, where it is routed
set_wire_rc -clock -layer M5

# Build the tree from the south edge
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable
set_propagated_clock [all_clocks]

# Read the constraints again behind the tree, for the port budgets
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Repair setup and hold, and legalize
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $max_displacement
check_placement -verbose

estimate_parasitics -placement
source flow/report.tcl
report_clock_skew >> $results/timing.rpt

# Save the stage
write_db $results/gpm.odb
write_def $results/gpm.def
write_verilog $results/gpm.v
