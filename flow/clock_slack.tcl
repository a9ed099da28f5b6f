# Worst setup and hold slack of each clock in every scene

source flow/setup.tcl
set_thread_count 4
set ::clock_tree_built 1
source flow/scenes.tcl

# Read each scene's parasitics
foreach {scene setting} $timing_scenes {
  lassign $setting mode corner
  read_spef -corner $scene $::env(SPEF_$corner)
}

# Report the worst path that each clock captures
set table [open $results/clock_slack.txt w]
puts $table [format "%-10s %-9s %12s %11s" scene clock setup_ps hold_ps]
foreach {scene setting} $timing_scenes {
  set_scene $scene
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    set slacks {}
    foreach delay {max min} {
      set path [lindex [find_timing_paths -to $clock -path_delay $delay -scene $scene -sort_by_slack] 0]
      lappend slacks [expr {[llength $path] ? [format %.1f [get_property $path slack]] : "-"}]
    }
    puts $table [format "%-10s %-9s %12s %11s" $scene $name {*}$slacks]
  }
}
close $table
puts "clock_slack: wrote $results/clock_slack.txt"
