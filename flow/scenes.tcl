# Timing scenes of gpm

# Read the fast corner beside the slow one
set fast_libs [corner_libs FF]
foreach lib $fast_libs {
  read_liberty $lib
}

# Read a scene's constraints into its own mode
proc read_scene {scene} {
  global timing_scenes
  set mode [lindex [dict get $timing_scenes $scene] 0]
  set_mode $scene
  read_sdc -mode $scene $::env([string toupper $mode]_SDC)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Read every scene again once the tree stands
proc read_modes {} {
  global timing_scenes
  foreach scene [dict keys $timing_scenes] {
    read_scene $scene
  }
}

# Define each scene with a mode of its own and read it before the next one stands
# A port budget counts from the mean clock arrival over all scenes that stand
# when its constraints are read, while sign-off takes that mean at one corner
# alone. The fast functional scene comes first, so that the thinnest hold
# margin, that of the ports at FF, is timed against sign-off's reference.
foreach {scene setting} $timing_scenes {
  lassign $setting mode corner
  set_mode $scene
  define_scene $scene -mode $scene -liberty [expr {$corner eq "SS" ? $slow_libs : $fast_libs}]
  read_scene $scene
}
