# ECO round of gpm

source flow/setup.tcl

# Apply the change on the saved database
source $::env(ECO_SCRIPT)

# Legalize only what moved or was added
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect

estimate_parasitics -placement
source flow/report.tcl

# Save the stage
write_db $results/gpm.odb
write_def $results/gpm.def
write_verilog $results/gpm.v
