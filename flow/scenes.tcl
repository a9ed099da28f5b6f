# Timing scenes of gpm

# Read the fast corner beside the slow one
set fast_libs [corner_libs FF]
foreach lib $fast_libs {
  read_liberty $lib
}

# Read both modes, then time each at both corners
# The modes are read again once the tree stands, because the port budgets
# count from the mean clock arrival at the registers.
proc read_modes {} {
  read_sdc -mode func $::env(FUNC_SDC)
  read_sdc -mode scan $::env(SCAN_SDC)
}
read_modes
foreach {scene setting} $timing_scenes {
  lassign $setting mode corner
  set libs [expr {$corner eq "SS" ? $slow_libs : $fast_libs}]
  define_scene $scene -mode $mode -liberty $libs
}
