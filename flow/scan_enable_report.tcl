# Scan-enable delay and slew of gpm

source flow/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SCAN_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# Time scan_en to every SE pin in scan mode
set pins [get_pins -of_objects [get_nets -of_objects [get_pins */SE]] -filter "direction == input"]
set se_pins [get_pins */SE]
set latest 0.0
set earliest 1e9
foreach pin $se_pins {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late ne "" && $late > $latest} { set latest $late }
  if {$early ne "" && $early < $earliest} { set earliest $early }
}

# Find the slowest edge on the tree's nets
set worst_slew 0.0
foreach pin [concat $se_pins [get_pins scan_enable_*/A]] {
  foreach kind {slew_max_rise slew_max_fall} {
    set slew [get_property $pin $kind]
    if {$slew ne "" && $slew > $worst_slew} { set worst_slew $slew }
  }
}
report_checks -path_delay max -from [get_ports scan_en] -format full -digits 1
report_checks -path_delay min -from [get_ports scan_en] -format full -digits 1
puts [format "scan_enable: corner %s, %d SE pins, arrival %.1f to %.1f ps, worst slew %.1f ps" \
  $::env(CORNER) [llength $se_pins] $earliest $latest $worst_slew]
