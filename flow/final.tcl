# Final database of gpm

source flow/setup.tcl
set ::clock_tree_built 1
source flow/scenes.tcl
set_scene func_slow

# Write the database and the DEF for sign-off
write_db $results/gpm.odb
write_def $results/gpm.def

# Write the netlist without fill, decap and taps
write_verilog -remove_cells [get_lib_cells $physical_cells] $results/gpm.v

# Extract, and write the parasitics for each corner
# The kit has one set of extraction rules, so both corners get the same file.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {SS FF} {
  write_spef $results/gpm_$corner.spef
}

# Time on the extracted wires
read_spef $results/gpm_SS.spef
source flow/report.tcl
source flow/clock_report.tcl
