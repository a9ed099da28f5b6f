# Timing report of a gpm stage

# Group the region and pair pipeline by their end registers
set grouped {}
foreach {group patterns} $path_groups {
  set ends {}
  foreach cell [get_cells -quiet $patterns] {
    if {[string match {*DFF*} [get_property $cell ref_name]] || [string match {SDF*} [get_property $cell ref_name]]} {
      lappend ends $cell
    }
  }
  if {[llength $ends] == 0} {
    error "path group $group matches no register"
  }
  if {![info exists ::grouped_paths]} {
    group_path -name $group -to $ends
  }
  lappend grouped $group $ends
}
set ::grouped_paths 1

# Sum the slack of each group's data pins
if {![info exists report_name]} {
  set report_name timing
}
set report [open $results/$report_name.rpt w]
puts $report [format "%-14s %8s %10s %10s" group ends wns_ps tns_ps]
foreach {group ends} $grouped {
  set worst 1e9
  set total 0.0
  foreach pin [get_pins -of_objects $ends -filter "direction == input"] {
    if {[get_property $pin is_clock] || ![regexp {/D$} [get_full_name $pin]]} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  puts $report [format "%-14s %8d %10.1f %10.1f" $group [llength $ends] $worst $total]
  puts [format "timing: %-14s wns %8.1f ps  tns %10.1f ps" $group $worst $total]
}
puts $report ""
set summary [format "design wns %.1f ps, tns %.1f ps, hold wns %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
puts $report $summary
puts "timing: $summary"

# Add the worst slack of each scene
if {[info exists timing_scenes] && [llength [get_scenes]] > 1} {
  foreach {scene setting} $timing_scenes {
    set line [format "scene %-10s setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    puts $report $line
    puts "timing: $line"
  }
}
close $report

# Add the worst paths and the limits
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $results/$report_name.rpt
report_checks -path_delay min -group_path_count 1 -digits 1 >> $results/$report_name.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $results/$report_name.rpt

# List the ends that no constraint times
check_setup -verbose -unconstrained_endpoints > $results/unconstrained.rpt
set unconstrained [expr {[file size $results/unconstrained.rpt] > 0}]
