# Placement of gpm

source flow/setup.tcl
source flow/scan.tcl

# Place, then stitch the chains by location
global_placement -timing_driven -density $place_density -random_seed $place_seed
stitch_scan_chains $results/scan_chains.txt
build_scan_enable_tree

# Buffer the ports, then repair and legalize
# test_mode is held by case analysis in the functional mode, so its buffers need -case_ports.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -case_ports

# Keep the port nets as they are
# Later timing repair once took out the buffer behind src_valid and joined the
# port straight to logic. The clock ports stay free for the tree builder.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] eq "SIGNAL" && [$bterm getName] ni {core_clk hclk}} {
    $net setDoNotTouch 1
  }
}

detailed_placement -max_displacement $max_displacement

# Place the spare cells in the gaps that legalization left
source flow/spares.tcl
place_spare_cells
check_placement -verbose

# Check the supplies
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $results/grid_$net.rpt
}

# Time at the slow corner
estimate_parasitics -placement
source flow/report.tcl

# Save the stage
write_db $results/gpm.odb
write_def $results/gpm.def
write_verilog $results/gpm.v

# Fail after saving, so that the database can be looked at
if {$unconstrained} {
  error "unconstrained endpoints, listed in $results/unconstrained.rpt"
}
