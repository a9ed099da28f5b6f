# Hold cells of gpm

source flow/setup.tcl
set_thread_count 4
set ::clock_tree_built 1
source flow/scenes.tcl

# Read each scene's parasitics
foreach {scene setting} $timing_scenes {
  lassign $setting mode corner
  read_spef -corner $scene $::env(SPEF_$corner)
}
set_scene func_fast

# Follow a net forward through buffers and inverters to register pins, logic and output ports
proc endpoints_of {net} {
  set found {}
  foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
    lappend found [get_full_name $port] port
  }
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend found {*}[endpoints_of [get_nets -of_objects $output]]
      }
    } elseif {[get_property $cell is_sequential] || [get_property $cell is_memory]} {
      lappend found [get_full_name $pin] [lindex [split [get_full_name $pin] /] end]
    } else {
      lappend found [get_full_name $pin] logic
    }
  }
  return $found
}

# Find the clock gate or root behind a clock pin, and the cell that drives it
# Both answers are kept per net, since every leaf net feeds many registers.
set clock_sources [dict create]
proc clock_source {clock_pin} {
  global clock_sources
  set net [get_nets -of_objects $clock_pin]
  set key [get_full_name $net]
  if {[dict exists $clock_sources $key]} {
    return [dict get $clock_sources $key]
  }
  set leaf ""
  while {1} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
      if {[llength $ports] != 1 || [llength $drivers] != 0} {
        error "clock net [get_full_name $net] has no single driver"
      }
      set gate root:[get_full_name $ports]
      if {$leaf eq ""} {
        set leaf [get_full_name $ports]
      }
      break
    }
    set cell [get_cells -of_objects $drivers]
    if {$leaf eq ""} {
      set leaf [get_full_name $cell]
    }
    if {[get_property $cell is_clock_gate]} {
      set gate [get_full_name $cell]
      break
    }
    if {!([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      set gate root:[get_full_name $cell]
      break
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  dict set clock_sources $key [list $gate $leaf]
  return [list $gate $leaf]
}

# Read the early or late rising clock arrival at a register clock pin in one scene
proc clock_arrival {pin scene side} {
  with_output_to_variable text {report_arrival -scene $scene -digits 2 $pin}
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in $scene: $text"
  }
  return [expr {$side eq "early" ? $early : $late}]
}

# Find the clock pin of the register that owns a pin
proc register_clock_pin {pin} {
  set cell [get_cells -of_objects $pin]
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $input is_register_clock]} {
      return $input
    }
  }
  error "[get_full_name $cell] has no register clock pin"
}

# List the hold cells
set hold_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend hold_cells [$inst getName]
  }
}
puts "hold_cells: [llength $hold_cells] hold cells in $::env(INPUT_DB)"

# Record each cell's endpoints and the worst hold path through it
# The path is taken from the fast functional scene unless the fast scan scene
# times one tighter by more than rounding. That happens where scan mode clocks
# the bus registers from core_clk, and the row then names the scan scene.
set raw [open $results/hold_cells.tsv w]
puts $raw [join {cell master scene slack_ps start start_kind end ends end_pins launch_clock capture_clock \
  launch_gate capture_gate launch_leaf capture_leaf launch_ps capture_ps crpr_ps} "\t"]
set done 0
foreach name $hold_cells {
  set cell [get_cells $name]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set ends {}
  set end_pins {}
  foreach {end kind} [endpoints_of [get_nets -of_objects $output]] {
    lappend ends $end
    lappend end_pins $kind
  }

  set path_scene -
  set path_end ""
  foreach scene {func_fast scan_fast} {
    set found [lindex [find_timing_paths -through $output -path_delay min -scenes $scene] 0]
    if {$found ne "" && ($path_end eq "" || [get_property $found slack] < [get_property $path_end slack] - 0.01)} {
      set path_scene $scene
      set path_end $found
    }
  }
  set row [list $name [get_property $cell ref_name] $path_scene]
  if {$path_scene eq "-"} {
    lappend row - - - - [join $ends ,] [join $end_pins ,] - - - - - - - - -
    puts $raw [join $row "\t"]
    continue
  }

  # Take the launch side from the start register or the port's input delay
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  if {[get_property $start is_port]} {
    set start_kind port
    set launch_gate -
    set launch_leaf -
    set launch [get_property [lindex [get_property $path_end points] 0] arrival]
  } else {
    set start_kind register
    set launch_pin [register_clock_pin $start]
    lassign [clock_source $launch_pin] launch_gate launch_leaf
    set launch [clock_arrival $launch_pin $path_scene early]
  }

  # Take the capture side from the end register or the port's output delay
  if {[get_property $end is_port]} {
    set capture_gate -
    set capture_leaf -
    set capture [expr {([$path_end target_clk_arrival] - [$path_end target_clk_time]) * 1e12}]
  } else {
    set capture_pin [get_property $path_end endpoint_clock_pin]
    lassign [clock_source $capture_pin] capture_gate capture_leaf
    set capture [clock_arrival $capture_pin $path_scene late]
  }

  set launch_clock [get_name [get_property $path_end startpoint_clock]]
  set capture_clock [get_name [get_property $path_end endpoint_clock]]
  lappend row [format %.2f [get_property $path_end slack]] [get_full_name $start] $start_kind \
    [get_full_name $end] [join $ends ,] [join $end_pins ,] $launch_clock $capture_clock \
    $launch_gate $capture_gate $launch_leaf $capture_leaf [format %.2f $launch] [format %.2f $capture] \
    [format %.2f [expr {[$path_end crpr] * 1e12}]]
  puts $raw [join $row "\t"]

  incr done
  if {$done % 1000 == 0} {
    puts "hold_cells: $done of [llength $hold_cells] traced"
  }
}
puts $raw "total\t[llength $hold_cells]"
close $raw
puts "hold_cells: wrote $results/hold_cells.tsv"
