# Setup endpoints by class

# Time the database with the slow corner's parasitics and the constraints given
source flow/setup.tcl
set_thread_count 4
set ::clock_tree_built 1
read_sdc $::env(CLASS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_SS)

# Rising clock arrival at a clock pin, late for launch and early for capture
proc clock_arrival {pin side} {
  with_output_to_variable text {report_arrival -digits 2 $pin}
  if {![regexp {\(\S+ \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "grade_classes: no rising clock arrival at [get_full_name $pin]: $text"
  }
  return [expr {$side eq "late" ? $late : $early}]
}

# Kind of a path's start or end pin: port, memory, clock gate or register
proc pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
    return memory
  }
  if {[get_property $cell is_clock_gate]} {
    return clock_gate
  }
  return register
}

# Clock pin of the cell that owns a pin, or empty for a port
proc clock_pin_of {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  set cell [get_cells -of_objects $pin]
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $input is_register_clock] || [get_property $input is_clock]} {
      return $input
    }
  }
  return ""
}

# List the failing endpoints, or the worst ones when SLACK_MAX_PS and PATH_COUNT are given
set slack_max [expr {[info exists ::env(SLACK_MAX_PS)] ? $::env(SLACK_MAX_PS) : 0}]
set path_count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 1000000}]
set ends [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
  -slack_max $slack_max -sort_by_slack]
set table [open $results/grade_classes.tsv w]
puts $table [join {start start_kind end end_kind slack_ps launch_ps capture_ps depth cell_ps wire_ps} "\t"]
foreach path_end $ends {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set start_kind [pin_kind $start]
  set end_kind [pin_kind $end]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]

  # Clock arrivals: the launch clock at the start's clock pin, the capture clock at the end's
  set launch -
  set capture -
  set start_clock_pin [clock_pin_of $start]
  if {$start_clock_pin ne "" && $start_clock_pin ne $start} {
    set launch [clock_arrival $start_clock_pin late]
  } elseif {$start_clock_pin eq $start} {
    set launch [clock_arrival $start late]
  }
  set capture_pin [get_property $path_end endpoint_clock_pin]
  if {$capture_pin ne "" && ![get_property $end is_port]} {
    set capture [clock_arrival $capture_pin early]
  }

  # Depth, and the data path's delay split between cells and wires
  set depth 0
  set cell_delay 0.0
  set wire_delay 0.0
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous}]
      if {[get_property $pin is_port] || [get_property $pin direction] eq "input"} {
        set wire_delay [expr {$wire_delay + $step}]
      } else {
        set cell_delay [expr {$cell_delay + $step}]
        set cell [get_cells -of_objects $pin]
        if {!([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
          incr depth
        }
      }
    }
    set previous $arrival
  }
  puts $table [join [list $start_name $start_kind $end_name $end_kind \
    [format %.1f [get_property $path_end slack]] $launch $capture $depth \
    [format %.1f $cell_delay] [format %.1f $wire_delay]] "\t"]
}
close $table
puts "grade_classes: [llength $ends] endpoints at or below $slack_max ps in $results/grade_classes.tsv"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $results/grade_paths.rpt
