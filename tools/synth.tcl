# Synthesis of gpm

source flow/settings.tcl
set out $::env(RESULTS_DIR)
file mkdir $out

# Read the slow corner in every flavor, macros last
set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}
set_dont_use $dont_use
set_thread_count $synth_threads

# Keep registers by name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Give every scan output its own tie cell, so that the stitcher can replace it
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# Read the RTL
set sources {}
set list [open $::env(RTL_FILES)]
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line] && ![string match "//*" $line]} {
    lappend sources $line
  }
}
close $list
read_rtl -top gpm {*}$sources

# Constrain and build
read_sdc -read_dir /opt/signoff -read_dir constraints/func $::env(SDC_FILE)
synthesize -stages $out/stages

# Write the netlist and reports
write_netlist $out/gpm.v
report_results > $out/results.rpt
report_cell_usage -flat > $out/cell_usage.rpt
report_checks -path_count 20 > $out/paths.rpt
