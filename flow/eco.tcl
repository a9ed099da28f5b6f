# ECO round of gpm

source flow/setup.tcl
set ::clock_tree_built 1
source flow/scenes.tcl
set_scene func_slow

# Time the routed design on extracted wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set report_name before
source flow/report.tcl

# Note every cell and its master, to tell what the round changes
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Open an incremental round on the routed design
remove_fillers
global_route -start_incremental

# Apply a scripted change, if one is given
if {[info exists ::env(ECO_SCRIPT)] && $::env(ECO_SCRIPT) ne ""} {
  source $::env(ECO_SCRIPT)
}

# Repair limits, setup and hold on the extracted wires
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin

# Legalize only the new and resized cells
set changed 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr changed
  }
}
puts "eco: $changed cells new or resized"
detailed_placement -max_displacement $max_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Route what changed, then fill again
global_route -end_incremental -congestion_report_file $results/congestion.rpt
detailed_route -output_drc $results/route_drc.rpt -verbose 1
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
