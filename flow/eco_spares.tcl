# Sticky error flag of release 1.2 on release 1.1's spare cells

source flow/setup.tcl

# Nets of release 1.1 that the flag taps, each with its driver
set taps {
  capture_n  _19065_ _44819_      INVx1_ASAP7_75t_R   Y
  status     _19070_ _44824_      AND2x2_ASAP7_75t_R  Y
  refused    _36805_ _61002_      OA331x1_ASAP7_75t_R Y
  bus_error  net3227 _37185_      INVx1_ASAP7_75t_R   Y
  ready_n    net1868 rebuffer1868 INVx1_ASAP7_75t_R   Y
  reset      _19057_ _44811_      INVx1_ASAP7_75t_R   Y
  read3_old  _19079_ _44833_      AO21x1_ASAP7_75t_R  Y
}
set tap_nets [dict create]
foreach {role net_name inst_name master_name pin} $taps {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco: net $net_name ($role) is missing"
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend driver [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]
    }
  }
  if {$driver ne [list $inst_name $master_name $pin]} {
    error "eco: net $net_name ($role) is driven by {$driver}, not by $inst_name/$pin ($master_name)"
  }
  dict set tap_nets $role $net
}

# Find read_data[3], whose name the database keeps with escaped brackets
set read_flop ""
foreach inst [$block getInsts] {
  if {[string map {\\ ""} [$inst getName]] eq {u_host.read_data[3]$_SDFFE_PP0P_}} {
    set read_flop $inst
  }
}
if {$read_flop eq "" || [[[$read_flop findITerm D] getNet] getName] ne "_19079_"} {
  error "eco: read_data\[3\] is missing or its D is not on _19079_"
}

# Place the host's response and read-data flops
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$block getInsts] {
  if {[regexp {^u_host\.(read_data|bus_error|bus_ready)} [$inst getName]]} {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
}
set host_x [expr {$sum_x / $count}]
set host_y [expr {$sum_y / $count}]
puts [format "eco: %d host flops centred at (%.2f, %.2f) um" $count [expr {$host_x / $dbu}] [expr {$host_y / $dbu}]]

# Find the spare groups whose inputs are all still tied
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> group kind]} {
    dict set groups $group cells $kind $inst
  }
}
set unused {}
dict for {group fields} $groups {
  set ties [list spare_${group}_high spare_${group}_low]
  set tied 1
  set sum_x 0.0
  set sum_y 0.0
  dict for {kind inst} [dict get $fields cells] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni $ties} {
          set tied 0
        }
      }
    }
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set cells [dict size [dict get $fields cells]]
  set distance [expr {hypot($sum_x / $cells - $host_x, $sum_y / $cells - $host_y) / $dbu}]
  if {$tied} {
    lappend unused [list $group $distance]
  }
}
set unused [lsort -real -index 1 $unused]
puts "eco: [llength $unused] of [dict size $groups] spare groups unused"

# Take the nearest group for the flag and the next one for the read data
set needed_flag {INVx2_0 INVx2_1 NOR2x1 NAND2x1 AOI22x1 OAI22x1 XOR2x2 DFFHQNx1}
set needed_read {AOI22x1 INVx2_0}
set chosen {}
foreach needed [list $needed_flag $needed_read] {
  set found ""
  foreach entry $unused {
    lassign $entry group distance
    if {$group in $chosen} {
      continue
    }
    set cells [dict get $groups $group cells]
    set complete 1
    foreach kind $needed {
      if {![dict exists $cells $kind]} {
        set complete 0
      }
    }
    if {$complete} {
      set found $group
      puts [format "eco: spare group %s, %.1f um from the host flops" $group $distance]
      break
    }
  }
  if {$found eq ""} {
    error "eco: no unused spare group has [join $needed {, }]"
  }
  lappend chosen $found
}
lassign $chosen flag_group read_group
set flag_cells [dict get $groups $flag_group cells]
set read_cells [dict get $groups $read_group cells]

# Take the hclk leaf net nearest the spare flop
set flop [dict get $flag_cells DFFHQNx1]
set flop_box [$flop getBBox]
set flop_x [expr {([$flop_box xMin] + [$flop_box xMax]) / 2.0}]
set flop_y [expr {([$flop_box yMin] + [$flop_box yMax]) / 2.0}]
set leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^u_host(\.|_reset_sync\.)} [$inst getName]]} {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [[$clock getNet] getName] ni $leaves} {
      lappend leaves [[$clock getNet] getName]
    }
  }
}
set leaf ""
set leaf_distance inf
foreach name $leaves {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $flop_x, ([$box yMin] + [$box yMax]) / 2.0 - $flop_y)}]
    if {$distance < $leaf_distance} {
      set leaf_distance $distance
      set leaf $name
    }
  }
}
if {$leaf eq ""} {
  error "eco: no hclk leaf net found"
}
puts [format "eco: hclk leaf %s of %s, %.1f um from the spare flop" $leaf [join $leaves {, }] \
  [expr {$leaf_distance / $dbu}]]

# Open the incremental route before the netlist changes
global_route -start_incremental

# Create the flag's nets
set touched {}
proc eco_net {name} {
  global block touched
  set net [odb::dbNet_create $block $name]
  lappend touched $name
  return $net
}
foreach name {status_n capture capture_n set_n keep next_n next error_n read3_n read3} {
  set new($name) [eco_net eco1_$name]
}

# Connect a spare pin, noting the nets that it leaves and joins
proc eco_connect {inst pin net} {
  global touched
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend touched [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend touched [$net getName]
}

# Release the chosen cells and their ties from do-not-touch
foreach group $chosen {
  foreach tie {high low} {
    [$block findNet spare_${group}_$tie] setDoNotTouch 0
  }
}
set used {}
foreach {cells kinds} [list $flag_cells $needed_flag $read_cells $needed_read] {
  foreach kind $kinds {
    set inst [dict get $cells $kind]
    $inst setDoNotTouch 0
    lappend used $inst
  }
}

# Wire the flag's next state
set high [$block findNet spare_${flag_group}_high]
set cell [dict get $flag_cells INVx2_0]
eco_connect $cell A [dict get $tap_nets status]
eco_connect $cell Y $new(status_n)
set cell [dict get $flag_cells NOR2x1]
eco_connect $cell A [dict get $tap_nets capture_n]
eco_connect $cell B $new(status_n)
eco_connect $cell Y $new(capture)
set cell [dict get $flag_cells INVx2_1]
eco_connect $cell A $new(capture)
eco_connect $cell Y $new(capture_n)
set cell [dict get $flag_cells NAND2x1]
eco_connect $cell A [dict get $tap_nets bus_error]
eco_connect $cell B [dict get $tap_nets ready_n]
eco_connect $cell Y $new(set_n)
set cell [dict get $flag_cells AOI22x1]
eco_connect $cell A1 [dict get $tap_nets reset]
eco_connect $cell A2 [dict get $tap_nets reset]
eco_connect $cell B1 $new(set_n)
eco_connect $cell B2 $new(error_n)
eco_connect $cell Y $new(keep)
set cell [dict get $flag_cells OAI22x1]
eco_connect $cell A1 $new(capture_n)
eco_connect $cell A2 [dict get $tap_nets refused]
eco_connect $cell B1 $new(keep)
eco_connect $cell B2 $new(keep)
eco_connect $cell Y $new(next_n)
set cell [dict get $flag_cells XOR2x2]
eco_connect $cell A $new(next_n)
eco_connect $cell B $high
eco_connect $cell Y $new(next)

# Clock the flag from the leaf, with the host's synchronous reset in its D
eco_connect $flop CLK [$block findNet $leaf]
eco_connect $flop D $new(next)
eco_connect $flop QN $new(error_n)

# OR the flag into read_data[3]'s next state
set cell [dict get $read_cells AOI22x1]
eco_connect $cell A1 $new(capture)
eco_connect $cell A2 $new(keep)
eco_connect $cell B1 [dict get $tap_nets read3_old]
eco_connect $cell B2 [dict get $tap_nets read3_old]
eco_connect $cell Y $new(read3_n)
set cell [dict get $read_cells INVx2_0]
eco_connect $cell A $new(read3_n)
eco_connect $cell Y $new(read3)
eco_connect $read_flop D $new(read3)

# Keep the used cells out of later repair
foreach inst $used {
  $inst setDoNotTouch 1
}
foreach group $chosen {
  foreach tie {high low} {
    [$block findNet spare_${group}_$tie] setDoNotTouch 1
  }
}

# Drop the old wires of every touched net, then route them alone
set touched [lsort -unique $touched]
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $used] spare cells used, [llength $touched] nets touched: [join $touched {, }]"
set list [open $results/touched_nets.txt w]
puts $list [join $touched "\n"]
close $list
global_route -end_incremental -congestion_report_file $results/congestion.rpt

# Route the touched nets first, away from their neighbours
# The kit's deck flags short parallel runs and close tips of wires on adjacent
# M4 to M7 tracks, which the router does not model. A plain route added two
# such runs next to old wires, and a wider spacing rule on these nets made the
# router move untouched neighbours.
detailed_route -output_drc $results/route_drc.rpt -verbose 1 -first_nets $touched
set antennas [check_antennas -report_file $results/antenna.rpt]
puts "eco: $antennas antenna violations"
check_placement -verbose

# Save the edited database
write_db $results/gpm.odb
write_def $results/gpm.def
write_verilog -remove_cells [get_lib_cells $physical_cells] $results/gpm.v
