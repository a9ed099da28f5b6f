# Setup slack of each clone set of gpm

source flow/setup.tcl
set_thread_count 4
source flow/scenes.tcl

# Time the placed design on estimated wires, or the final one on its parasitics
if {[info exists ::env(SPEF_SS)]} {
  set ::clock_tree_built 1
  read_modes
  read_spef -corner func_slow $::env(SPEF_SS)
} else {
  estimate_parasitics -placement
}
set_scene func_slow

# Report the worst path from the flops of each set to a register
# A set's last flop on a chain also drives scan_out, a port path that the set's
# loads do not set.
set data_pins [all_registers -data_pins]
set sets {prefix_q suffix_q src_select pred_select position_ unit_forward unit_reverse select_half
  select_total cost_present fetch_bank capture_bank seq_buffer seq_select_buffer}
foreach set $sets {
  set flops [get_cells -filter "is_sequential" *.${set}*]
  if {[llength $flops] == 0} {
    error "no flop of clone set $set"
  }
  set path [lindex [find_timing_paths -from $flops -to $data_pins -path_delay max -group_path_count 1 -sort_by_slack] 0]
  puts [format "clone_slack: %-18s %4d flops  %+8.1f ps" $set [llength $flops] [get_property $path slack]]
}
