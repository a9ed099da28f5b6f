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

# Find the pin that drives a net, or nothing for a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Follow a scan net through buffers to the SI pin that it feeds
proc next_scan_flop {net} {
  set frontier [list $net]
  while {[llength $frontier]} {
    set frontier [lassign $frontier current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
        return [list $inst $current]
      }
      if {[string match BUF* $master]} {
        set output [net_of $inst Y]
        if {$output ne ""} {
          lappend frontier $output
        }
      }
    }
  }
  return ""
}

# Walk up the tree from a leaf buffer to its clock gate, or to the root
proc clock_gate_above {iterm} {
  while {1} {
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [net_of $inst A]
    if {$input eq ""} {
      error "clock buffer [$inst getName] has no input"
    }
    set iterm [net_driver $input]
    if {$iterm eq ""} {
      return [$input getName]
    }
  }
}

proc manhattan {x1 y1 x2 y2} {
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

proc box_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centroid {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 1]
    incr sum_y [lindex $point 2]
  }
  set count [llength $points]
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

proc has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# Order {item x y} points along a short open path from near start to near finish
# The path is grown from its nearest neighbours and then shortened by 2-opt
# moves, with both ends held.
proc short_path {points start finish} {
  lassign $start start_x start_y
  lassign $finish finish_x finish_y

  # Pick both ends
  set nearest [lindex [lsort -integer -index 0 [lmap point $points {
    list [manhattan {*}[lrange $point 1 2] $start_x $start_y] $point
  }]] 0 1]
  set rest [lsearch -all -inline -not -exact $points $nearest]
  if {[llength $rest] == 0} {
    return [list $nearest]
  }
  set last [lindex [lsort -integer -index 0 [lmap point $rest {
    list [manhattan {*}[lrange $point 1 2] $finish_x $finish_y] $point
  }]] 0 1]
  set rest [lsearch -all -inline -not -exact $rest $last]

  # Grow the path from its first point
  set path [list $nearest]
  lassign $nearest - x y
  while {[llength $rest]} {
    set best 0
    set best_distance {}
    set index 0
    foreach point $rest {
      set distance [manhattan [lindex $point 1] [lindex $point 2] $x $y]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set point [lindex $rest $best]
    set rest [lreplace $rest $best $best]
    lappend path $point
    lassign $point - x y
  }
  lappend path $last

  # Reverse inner stretches while that shortens the path
  set count [llength $path]
  set xs [lmap point $path {lindex $point 1}]
  set ys [lmap point $path {lindex $point 2}]
  for {set pass 0} {$pass < 20} {incr pass} {
    set improved 0
    for {set i 1} {$i < $count - 2} {incr i} {
      for {set j [expr {$i + 1}]} {$j < $count - 1} {incr j} {
        set prior [expr {$i - 1}]
        set following [expr {$j + 1}]
        set before [expr {[manhattan [lindex $xs $prior] [lindex $ys $prior] [lindex $xs $i] [lindex $ys $i]]
                          + [manhattan [lindex $xs $j] [lindex $ys $j] [lindex $xs $following] [lindex $ys $following]]}]
        set after [expr {[manhattan [lindex $xs $prior] [lindex $ys $prior] [lindex $xs $j] [lindex $ys $j]]
                         + [manhattan [lindex $xs $i] [lindex $ys $i] [lindex $xs $following] [lindex $ys $following]]}]
        if {$after < $before} {
          set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
          set xs [lreplace $xs $i $j {*}[lreverse [lrange $xs $i $j]]]
          set ys [lreplace $ys $i $j {*}[lreverse [lrange $ys $i $j]]]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return $path
}

# Measure the hops within one clock gate and within one leaf buffer, and their wire
proc chain_figures {orders places leaves domains} {
  upvar $places place $leaves leaf $domains domain
  set hops 0
  set same_domain 0
  set same_leaf 0
  set wire 0
  foreach order $orders {
    set previous ""
    foreach flop $order {
      if {$previous ne ""} {
        incr hops
        incr same_domain [expr {$domain($previous) eq $domain($flop)}]
        incr same_leaf [expr {$leaf($previous) eq $leaf($flop)}]
        incr wire [manhattan {*}$place($previous) {*}$place($flop)]
      }
      set previous $flop
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [format "%d hops, %.1f%% within one clock gate, %.1f%% within one leaf buffer, %.0f um of hop wire" \
    $hops [expr {100.0 * $same_domain / $hops}] [expr {100.0 * $same_leaf / $hops}] [expr {double($wire) / $dbu}]]
}

# Stitch the chains again along the clock tree
# The chains keep their lengths and ports, but each takes whole leaf clusters
# of the tree, grouped by clock gate. A shift hop between two clock gates times
# hold with the derated tree below their common buffer, and most such hops
# needed a hold buffer when the chains were stitched by place alone.
proc restitch_scan_chains {record} {
  global scan_chains sync_first_stages
  set block [ord::get_db_block]

  # Trace the chains as placement stitched them
  set orders {}
  set lengths {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set order {}
    set step [next_scan_flop $port_net]
    if {$step eq ""} {
      error "scan_in\[$chain\] reaches no flop"
    }
    set entry($chain) [lindex $step 1]
    while {$step ne ""} {
      set flop [lindex $step 0]
      if {[info exists chain_of($flop)]} {
        error "chain $chain runs into [$flop getName] twice"
      }
      set chain_of($flop) $chain
      lappend order $flop
      set output [net_of $flop QN]
      set step [expr {$output eq "" ? "" : [next_scan_flop $output]}]
    }
    lappend orders $order
    lappend lengths [llength $order]
  }
  set total 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr total
      if {![info exists chain_of($inst)]} {
        error "scan flop [$inst getName] is on no chain"
      }
    }
  }
  puts "scan: traced $total flops on [llength $orders] chains of [lsort -integer -unique $lengths] flops"

  # Find each flop's place, leaf buffer and clock gate
  foreach order $orders {
    foreach flop $order {
      lassign [box_center [$flop getBBox]] x y
      set place($flop) [list $x $y]
      set clock_net [net_of $flop CLK]
      set driver [net_driver $clock_net]
      set leaf($flop) [expr {$driver eq "" ? [$clock_net getName] : [[$driver getInst] getName]}]
      if {![info exists domain_of($leaf($flop))]} {
        set domain_of($leaf($flop)) [expr {$driver eq "" ? [$clock_net getName] : [clock_gate_above $driver]}]
      }
      set domain($flop) $domain_of($leaf($flop))
      lappend members($leaf($flop)) [list $flop $x $y]
    }
  }
  set gates [lsort -unique [lmap {name gate} [array get domain_of] {set gate}]]
  puts "scan: [array size members] leaf buffers under [llength $gates] clock gates and roots"
  puts "scan: before reorder, [chain_figures $orders place leaf domain]"

  # Fill the chains with whole leaf clusters, gate by gate from west to east
  # A clock gate's clusters go in by place from west to east, and the gates in
  # the order of their flops' mean place. A cluster is split only where it meets
  # the end of a chain, its west part going to the earlier chain.
  foreach name [array names members] {
    lappend gate_clusters($domain_of($name)) [list $name {*}[centroid $members($name)]]
    lappend gate_points($domain_of($name)) {*}$members($name)
  }
  set gate_order [lsort -integer -index 1 [lmap gate $gates {list $gate {*}[centroid $gate_points($gate)]}]]
  set chain 0
  set room [lindex $lengths 0]
  foreach item $gate_order {
    foreach cluster [lsort -integer -index 1 $gate_clusters([lindex $item 0])] {
      set points [lsort -integer -index 1 $members([lindex $cluster 0])]
      while {[llength $points]} {
        set take [expr {min($room, [llength $points])}]
        lappend parts($chain) [lrange $points 0 [expr {$take - 1}]]
        set points [lrange $points $take end]
        incr room -$take
        if {$room == 0 && $chain < $scan_chains - 1} {
          incr chain
          set room [lindex $lengths $chain]
        }
      }
    }
  }

  set new_orders {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {

    # Order the clusters along a short path from scan_in to scan_out
    set from [box_center [[[net_driver $entry($chain)] getInst] getBBox]]
    set exit [box_center [[$block findBTerm "scan_out\[$chain\]"] getBBox]]
    set units [short_path [lmap points $parts($chain) {list $points {*}[centroid $points]}] $from $exit]

    # Order each cluster from the end of the one before toward the next
    set order {}
    set count [llength $units]
    for {set index 0} {$index < $count} {incr index} {
      set toward [expr {$index + 1 < $count ? [lrange [lindex $units [expr {$index + 1}]] 1 2] : $exit}]
      set path [short_path [lindex $units $index 0] $from $toward]
      foreach point $path {
        lappend order [lindex $point 0]
      }
      set from [lrange [lindex $path end] 1 2]
    }

    # Keep a synchronizer's first stage off the chain end
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [matches_any [[lindex $order $last] getName] $sync_first_stages]} {
      set order [lreplace $order [expr {$last - 1}] $last [lindex $order $last] [lindex $order [expr {$last - 1}]]]
      incr last -1
    }
    lappend new_orders $order
  }
  puts "scan: after reorder, [chain_figures $new_orders place leaf domain]"

  # Take every SI pin off its old net
  set old_nets {}
  foreach order $orders {
    foreach flop $order {
      set iterm [$flop findITerm SI]
      lappend old_nets [$iterm getNet]
      $iterm disconnect
    }
  }

  # Connect scan_in, the flops and the scan_out buffer in the new order
  set file [open $record w]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [lindex $new_orders $chain]
    set net $entry($chain)
    foreach flop $order {
      [$flop findITerm SI] connect $net
      set net [net_of $flop QN]
      if {$net eq ""} {
        set net [odb::dbNet_create $block "scan_chain_${chain}_[$flop getName]"]
        [$flop findITerm QN] connect $net
      }
    }
    set buffer [$block findInst scan_out_buffer_$chain]
    if {$buffer eq "NULL"} {
      error "no scan_out_buffer_$chain"
    }
    set input [$buffer findITerm A]
    lappend old_nets [$input getNet]
    $input disconnect
    $input connect $net
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED

    puts $file "chain $chain length [llength $order]"
    foreach flop $order {
      puts $file "  [$flop getName]"
    }
    puts "scan: chain $chain has [llength $order] flops in [llength $parts($chain)] leaf clusters"
  }
  close $file

  # Remove buffers that fed only an old hop
  set removed 0
  set old_nets [lsort -unique $old_nets]
  while {[llength $old_nets]} {
    set old_nets [lassign $old_nets net]
    set driver [net_driver $net]
    if {[has_loads $net] || $driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set input [net_of $inst A]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$input ne "" && $input ni $old_nets} {
      lappend old_nets $input
    }
    incr removed
  }
  puts "scan: $removed buffers of old hops removed"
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
