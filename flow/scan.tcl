# Scan insertion of gpm

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return ""
  }
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "" : $net}]
}

# Swap each plain flop for its scan twin
# odb cannot swap masters with other pins, so each flop is rebuilt under its own name.
proc swap_scan_flops {} {
  global scan_flop_swap scan_excluded
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [$block findNet scan_en]
  if {$scan_enable eq "NULL"} {
    error "no scan_en net"
  }
  array set twin $scan_flop_swap
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx[0-9]+)_ASAP7_75t_(\w+)$} $master -> base flavor]} {
      continue
    }
    set name [$inst getName]
    if {[matches_any $name $scan_excluded]} {
      incr kept
      continue
    }
    set scan_master [$db findMaster $twin($base)_ASAP7_75t_$flavor]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set data [net_of $inst D]
    set clock [net_of $inst CLK]
    set output [net_of $inst QN]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    foreach pin {D CLK QN SE} net [list $data $clock $output $scan_enable] {
      if {$net ne ""} {
        [$flop findITerm $pin] connect $net
      }
    }
    if {$status ne "NONE"} {
      $flop setLocation {*}$location
      $flop setPlacementStatus $status
    }
    incr swapped
  }
  global_connect
  puts "scan: $swapped flops swapped, $kept kept as plain flops"
}

# Stitch the scan flops into balanced chains by location
proc stitch_scan_chains {record} {
  global scan_chains sync_first_stages scan_buffer
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Collect the scan flops with their places
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set total [llength $flops]
  if {$total < $scan_chains} {
    error "only $total scan flops"
  }

  # Cut the core into one vertical strip per chain, equal in flops to one
  set flops [lsort -integer -index 1 $flops]
  set base [expr {$total / $scan_chains}]
  set extra [expr {$total % $scan_chains}]
  set start 0
  set file [open $record w]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0)}]
    set strip [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length

    # Run down the west half of the strip and up its east half
    set half [expr {$length / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 2 [lrange $strip $half end]]
    set order {}
    foreach item [concat $down $up] {
      lappend order [lindex $item 0]
    }

    # Keep a synchronizer's first stage off the chain end
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [matches_any [[lindex $order $last] getName] $sync_first_stages]} {
      set order [lreplace $order [expr {$last - 1}] $last [lindex $order $last] [lindex $order [expr {$last - 1}]]]
      incr last -1
    }

    # Connect scan_in, the flops, and a buffer to scan_out in place of its tie cell
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    foreach flop $order {
      [$flop findITerm SI] connect $net
      set net [net_of $flop QN]
      if {$net eq ""} {
        set net [odb::dbNet_create $block "scan_chain_${chain}_[$flop getName]"]
        [$flop findITerm QN] connect $net
      }
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$scan_out getNet]
    foreach iterm [$out_net getITerms] {
      set driver [$iterm getInst]
      if {[matches_any [[$driver getMaster] getName] {TIEHI* TIELO*}]} {
        odb::dbInst_destroy $driver
      }
    }
    set buffer [odb::dbInst_create $block [$db findMaster $scan_buffer] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    set last_flop [lindex $order end]
    $buffer setLocation {*}[$last_flop getLocation]
    $buffer setPlacementStatus PLACED

    puts $file "chain $chain length [llength $order]"
    foreach flop $order {
      puts $file "  [$flop getName]"
    }
    puts "scan: chain $chain has [llength $order] flops"
  }
  close $file
  global_connect
}

# Split {item x y} points into groups of at most limit, cutting the wider side at its median
proc split_by_place {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_by_place [lrange $sorted $half end] $limit]]
}

# Place a buffer at the middle of its loads and drive them from a new net
proc drive_group {name master loads} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm Y] connect $net
  set x 0
  set y 0
  foreach load $loads {
    lassign $load iterm load_x load_y
    $iterm disconnect
    $iterm connect $net
    incr x $load_x
    incr y $load_y
  }
  set count [llength $loads]
  set width [[$buffer getMaster] getWidth]
  $buffer setLocation [expr {$x / $count - $width / 2}] [expr {$y / $count}]
  $buffer setPlacementStatus PLACED
  $net setDoNotTouch 1
  set box [$buffer getBBox]
  return [list [$buffer findITerm A] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Distribute scan_en from a buffer at its port through a planned tree
# Each level is cut by place from the loads below it, so every leaf drives a
# compact group of scan flops and clock gates. The tree's buffers and nets are
# kept from later repair, which in functional mode sees a constant and would
# shrink them.
proc build_scan_enable_tree {} {
  global scan_enable_levels
  set block [ord::get_db_block]
  set port_net [$block findNet scan_en]

  # Collect the scan-enable pins behind any buffers and inverter pairs that placement put in
  set points {}
  set nets [list $port_net 0]
  set removed 0
  while {[llength $nets]} {
    set nets [lassign $nets net inverted]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master -> kind]} {
        lappend nets [[$inst findITerm Y] getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]
        odb::dbInst_destroy $inst
        incr removed
      } elseif {$inverted} {
        error "scan_en reaches [$inst getName] inverted"
      } else {
        set box [$inst getBBox]
        lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {$net ne $port_net} {
      odb::dbNet_destroy $net
    }
  }
  set pins [llength $points]
  puts "scan: scan_en has $pins pins behind $removed buffers and inverters"

  # Build the levels from the leaves up
  foreach {level master limit} $scan_enable_levels {
    set groups [split_by_place $points $limit]
    set points {}
    set index 0
    foreach group $groups {
      lappend points [drive_group scan_enable_${level}_$index $master $group]
      incr index
    }
    puts "scan: scan_en $level level of [llength $groups] $master"
  }

  # Put the port buffer at the pin
  set port [$block findBTerm scan_en]
  set pin_box [$port getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $scan_enable_levels end-1]] scan_enable_port]
  [$buffer findITerm A] connect $port_net
  set net [odb::dbNet_create $block scan_enable_port_net]
  [$buffer findITerm Y] connect $net
  foreach point $points {
    [lindex $point 0] connect $net
  }
  set core [$block getCoreArea]
  set y [expr {min([$pin_box yMin], [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation [$pin_box xMin] $y
  $buffer setPlacementStatus PLACED
  $net setDoNotTouch 1

  # Keep every buffer of the tree at its size
  foreach inst [$block getInsts] {
    if {[string match scan_enable_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  puts "scan: scan_en reaches $pins pins through [llength $points] top buffers"
}
