# Hand-off views of gpm

source flow/setup.tcl
set view $::env(VIEW)
set out $::env(VIEW_FILE)

# Write the abstract, which needs no timing
if {$view eq "lef"} {

  # Take the keep-out's blockages off the abstract
  # They keep this block's router out of the corner, but the chip places its
  # sensor and routes M1 to M7 there, so the abstract must leave it open.
  set die [$block getDieArea]
  set keepout_left [expr {[$die xMax] - round($keepout_size * $dbu)}]
  set keepout_bottom [expr {[$die yMax] - round($keepout_size * $dbu)}]
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] >= $keepout_left && [$box yMin] >= $keepout_bottom} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] >= $keepout_left && [$box yMin] >= $keepout_bottom} {
      odb::dbBlockage_destroy $blockage
      incr removed
    }
  }
  puts "views: $removed keep-out blockages left out of the abstract"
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
