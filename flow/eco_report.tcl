# Timing of the paths that the ECO changed, in every scene

source flow/setup.tcl
set_thread_count 4
set ::clock_tree_built 1
source flow/scenes.tcl

# Read each scene's parasitics
foreach {scene setting} $timing_scenes {
  lassign $setting mode corner
  read_spef -corner $scene $::env(SPEF_$corner)
}

# List the new nets' cells and the flop that the read data changed
set flag_nets [get_nets eco1_*]
if {[llength $flag_nets] == 0} {
  error "eco_report: the database has no eco1_* net"
}
set flop [get_cells -of_objects [get_pins -of_objects [get_nets eco1_error_n] -filter "direction == output"]]
set read_pin [get_pins -of_objects [get_nets eco1_read3] -filter "direction == input"]
puts "eco_report: flag flop [get_full_name $flop], read data pin [get_full_name $read_pin]"

# Report the worst path through the change, at every end and in every scene
set report_file $results/eco_paths.rpt
close [open $report_file w]
set table [open $results/eco_paths.txt w]
puts $table [format "%-10s %-6s %-34s %10s" scene check end slack_ps]
foreach {scene setting} $timing_scenes {
  foreach {check delay} {setup max hold min} {
    set ends [list "flag D" [get_pins -of_objects $flop -filter "direction == input && is_clock == 0"] \
      "read_data\[3\] D" $read_pin]
    foreach {label pin} $ends {
      set path [find_timing_paths -to $pin -path_delay $delay -scene $scene]
      if {[llength $path] == 0} {
        error "eco_report: no $check path to $label in $scene"
      }
      set slack [expr {[get_property $path slack]}]
      puts $table [format "%-10s %-6s %-34s %10.1f" $scene $check $label $slack]
      set report [open $report_file a]
      puts $report "# $scene $check to $label"
      close $report
      report_checks -to $pin -path_delay $delay -scene $scene -fields {slew cap fanout} -digits 1 >> $report_file
    }

    # Paths from the flag flop
    set path [find_timing_paths -from $flop -path_delay $delay -scene $scene]
    if {[llength $path] == 0} {
      error "eco_report: no $check path from the flag flop in $scene"
    }
    set slack [expr {[get_property $path slack]}]
    puts $table [format "%-10s %-6s %-34s %10.1f" $scene $check "from the flag flop" $slack]
  }
}
close $table
puts "eco_report: wrote $results/eco_paths.txt"
