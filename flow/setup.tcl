# Layout setup of gpm

source flow/settings.tcl
set results $::env(RESULTS_DIR)
file mkdir $results

# Read the technology, cells and macros
read_lef $tech_lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}

# Read the slow corner, or the one named, macros last
set lib_dir $platform_dir/lib/NLDM
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : $synth_corner}]
set slow_libs [corner_libs $corner]
foreach lib $slow_libs {
  read_liberty $lib
}

# Read the design
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
  set_routing_layers -signal $signal_layers -clock $clock_layers
} else {
  read_verilog $::env(NETLIST)
  link_design gpm
}
if {[info exists ::env(SDC_FILE)]} {
  read_sdc $::env(SDC_FILE)
}

# Set wire values and limits
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_thread_count $place_threads

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
