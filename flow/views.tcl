# Hand-off views of gpm

source flow/setup.tcl
set view $::env(VIEW)
set out $::env(VIEW_FILE)

# Write the abstract, which needs no timing
if {$view eq "lef"} {
  write_abstract_lef $out
} else {

  # Read the constraints behind the tree, and the parasitics
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF_FILE)

  # Write the mode's constraints, or the corner's timing model
  if {$view eq "sdc"} {
    write_sdc -digits 4 $out
  } elseif {$view eq "liberty"} {
    write_timing_model -library_name gpm_$corner -cell_name gpm $out
  } else {
    error "unknown view $view"
  }
}
