# Routing of gpm

source flow/setup.tcl
set ::clock_tree_built 1
source flow/scenes.tcl
set_scene func_slow

# Route globally, failing on any overflow
global_route -congestion_report_file $results/congestion.rpt -verbose

# Judge timing on the global routes before repairing
estimate_parasitics -global_routing
set report_name global_route
source flow/report.tcl

# Repair on the global routes and update them
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $max_displacement
global_route -end_incremental -congestion_report_file $results/congestion_repaired.rpt

estimate_parasitics -global_routing
set report_name repaired
source flow/report.tcl

# Route in detail
detailed_route -output_drc $results/route_drc.rpt -verbose 1
set antennas [check_antennas -report_file $results/antenna.rpt]
puts "route: $antennas antenna violations"

# Fill the rows and connect the new cells
filler_placement $filler_cells
global_connect
check_placement -verbose

# Save the stage before extraction, which drops the router's patches
write_db $results/gpm.odb
write_def $results/gpm.def
write_verilog $results/gpm.v

# Time on extracted wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set report_name timing
source flow/report.tcl
source flow/clock_report.tcl
