# Read-back of the hand-off views

source flow/settings.tcl
set results $::env(RESULTS_DIR)
set corner $::env(CORNER)
set lef_view $::env(LEF_VIEW)
set liberty_view $::env(LIBERTY_VIEW)
file mkdir $results

# Refuse a missing or empty view
foreach view [list $lef_view $liberty_view] {
  if {![file isfile $view] || [file size $view] == 0} {
    error "readback: $view is missing or empty"
  }
}

# Read the technology, the cells and the abstract
read_lef $tech_lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $lef_view
set master [[ord::get_db] findMaster gpm]
if {$master eq "NULL"} {
  error "readback: $lef_view holds no macro gpm"
}

# Read the corner's standard cells and the timing model
foreach lib [corner_libs $corner] {
  if {[file rootname [file tail $lib]] ni $macro_masters} {
    read_liberty $lib
  }
}
read_liberty $liberty_view
set cell [get_lib_cells -quiet gpm_$corner/gpm]
if {![llength $cell]} {
  error "readback: $liberty_view holds no cell gpm in library gpm_$corner"
}

# Collect the abstract's signal pins by bus
set lef_pins {}
set supply_pins 0
set widths [dict create]
set directions [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    incr supply_pins
    continue
  }
  lappend lef_pins $name
  set base $name
  set width 0
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
    set width [expr {$index + 1}]
  }
  if {![dict exists $widths $base] || [dict get $widths $base] < $width} {
    dict set widths $base $width
  }
  dict set directions $base [string tolower [$mterm getIoType]]
}

# Compare them with the model's pins
set liberty_pins {}
foreach pin [get_lib_pins -of_objects $cell] {
  lappend liberty_pins [get_name $pin]
}
set only_lef [lmap pin $lef_pins {expr {$pin in $liberty_pins ? [continue] : $pin}}]
set only_liberty [lmap pin $liberty_pins {expr {$pin in $lef_pins ? [continue] : $pin}}]
if {[llength $only_lef] || [llength $only_liberty]} {
  error "readback: pins only in the LEF: $only_lef; only in the Liberty: $only_liberty"
}

# Write a top with one gpm, each pin on a port of the same name
set top_file $results/readback_top_$corner.v
set top [open $top_file w]
puts $top "module gpm_readback ([join [dict keys $widths] {, }]);"
dict for {base width} $widths {
  set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
  puts $top "  [dict get $directions $base] $range$base;"
}
set connections {}
foreach base [dict keys $widths] {
  lappend connections ".$base\($base\)"
}
puts $top "  gpm u_gpm ([join $connections {, }]);"
puts $top "endmodule"
close $top
read_verilog $top_file
link_design gpm_readback

# Count the model's arcs by role
# An arc's name is its two pins and then its role, such as setup or Reg Clk to Q.
set arcs [get_timing_edges -of_objects [get_cells u_gpm]]
set roles [dict create setup 0 hold 0 {Reg Clk to Q} 0 period 0 width 0]
foreach arc $arcs {
  dict incr roles [lrange [get_property $arc full_name] 3 end]
}
if {![llength $arcs] || ![dict get $roles setup] || ![dict get $roles {Reg Clk to Q}]} {
  error "readback: the model of gpm has no setup or clock-to-output arcs"
}

# Report the cell and a few arcs
report_lib_cell gpm_$corner/gpm > $results/readback_cell_$corner.rpt
report_edges -from [get_pins u_gpm/core_clk] -to [get_pins u_gpm/pred_valid]
report_edges -from [get_pins u_gpm/core_clk] -to [get_pins u_gpm/res_valid]
report_edges -from [get_pins u_gpm/hclk] -to [get_pins u_gpm/hresp]

# Print the result line
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [format %.2f [expr {[$master getWidth] / double($dbu)}]]
set height [format %.2f [expr {[$master getHeight] / double($dbu)}]]
puts "readback: $corner [file tail $lef_view] gpm $width x $height um,\
  [llength $lef_pins] signal and $supply_pins supply pins;\
  [file tail $liberty_view] gpm [llength $liberty_pins] pins, the same names;\
  [llength $arcs] arcs ([dict get $roles setup] setup, [dict get $roles hold] hold,\
  [dict get $roles {Reg Clk to Q}] clock to output, [dict get $roles period] period,\
  [dict get $roles width] pulse width)"
