# Clock spread of gpm

source flow/setup.tcl
set_thread_count 4
set ::clock_tree_built 1
source flow/scenes.tcl

# Read each scene's parasitics
foreach {scene setting} $timing_scenes {
  lassign $setting mode corner
  read_spef -corner $scene $::env(SPEF_$corner)
}

# Sort the clock pins of registers and SRAMs by clock
set groups [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind sram
    set pin_name clk
  } elseif {[string match ICG* [$master getName]]} {
    set kind gate
    set pin_name CLK
  } elseif {[$master isSequential]} {
    set kind register
    set pin_name CLK
  } else {
    continue
  }
  set pin [get_pins -quiet [$inst getName]/$pin_name]
  if {$pin eq "" || [$inst findITerm $pin_name] eq "NULL" || [[$inst findITerm $pin_name] getNet] eq "NULL"} {
    continue
  }
  dict lappend groups $kind $pin
}

# Report the early and late rising arrival of each group in each scene
set report [open $results/clock_spread.txt w]
puts $report [format "%-10s %-9s %-9s %6s %9s %9s %9s %9s %7s %7s" scene clock sinks count \
  early_min early_max late_min late_max spread late]
foreach {scene setting} $timing_scenes {
  set early [dict create]
  set late [dict create]
  foreach kind [dict keys $groups] {
    foreach pin [dict get $groups $kind] {
      with_output_to_variable text {report_arrival -scene $scene -digits 2 $pin}
      set found 0
      foreach {- clock first last} [regexp -all -inline {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
        dict lappend early "$clock $kind" $first
        dict lappend late "$clock $kind" $last
        set found 1
      }
      if {!$found && ![string match spare_* [get_full_name [get_cells -of_objects $pin]]]} {
        error "no rising clock arrival at [get_full_name $pin] in $scene"
      }
    }
  }
  foreach key [lsort [dict keys $early]] {
    lassign $key clock kind
    set first [lsort -real [dict get $early $key]]
    set last [lsort -real [dict get $late $key]]
    puts $report [format "%-10s %-9s %-9s %6d %9.1f %9.1f %9.1f %9.1f %7.1f %7.1f" $scene $clock $kind \
      [llength $first] [lindex $first 0] [lindex $first end] [lindex $last 0] [lindex $last end] \
      [expr {[lindex $last end] - [lindex $first 0]}] [expr {[lindex $last end] - [lindex $last 0]}]]
  }
}
close $report
puts "clock_spread: written to $results/clock_spread.txt"
