# Clock report of a gpm stage

# Report latency and skew of each clock in every scene
set report [open $results/clock.rpt w]
foreach {scene setting} $timing_scenes {
  set_scene $scene
  foreach clock [get_clocks -quiet {core_clk hclk}] {
    set name [get_name $clock]
    with_output_to_variable latency {report_clock_latency -clocks $clock -scenes $scene -digits 1}
    with_output_to_variable setup_skew {report_clock_skew -setup -clocks $clock -scenes $scene -digits 1}
    with_output_to_variable hold_skew {report_clock_skew -hold -clocks $clock -scenes $scene -digits 1}
    puts $report "== scene $scene clock $name"
    puts $report $latency
    puts $report $setup_skew
    puts $report $hold_skew
  }
}
set_scene func_slow

# Count the registers behind each root
# The hclk tree must start behind the test clock mux and hold no buffer of
# the core_clk tree, whatever the tree builder made of the mux.
proc sinks_behind {net} {
  set registers 0
  set buffers {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match BUF* $master] || [string match INV* $master] || [string match ICG* $master]} {
        lappend buffers [$inst getName]
        set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
        if {$pin in {A CLK} && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } elseif {$pin eq "CLK" || ([[$inst getMaster] isBlock] && $pin eq "clk")} {
        incr registers
      }
    }
  }
  return [list $registers $buffers]
}
set mux [$block findInst $clock_mux_cell]
set mux_output [[$mux findITerm Y] getNet]
lassign [sinks_behind $mux_output] hclk_registers hclk_buffers
lassign [sinks_behind [$block findNet core_clk]] core_registers core_buffers
set shared 0
foreach buffer $hclk_buffers {
  if {[string match *core_clk* $buffer]} {
    incr shared
  }
}
puts $report "== roots"
puts $report "hclk registers $hclk_registers buffers [llength $hclk_buffers] shared_with_core_clk $shared"
puts $report "core_clk registers $core_registers buffers [llength $core_buffers]"
close $report
puts "clock: hclk tree behind $clock_mux_cell, $hclk_registers registers, [llength $hclk_buffers] cells, $shared of core_clk's"
puts "clock: core_clk tree, $core_registers registers and macros, [llength $core_buffers] cells"
