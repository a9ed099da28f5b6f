# Spare cells of gpm

# Collect the free stretches of every row, in database units
proc free_stretches {} {
  set block [ord::get_db_block]
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set stretches {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set start [$box xMin]
    set used [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
    foreach span $used {
      lassign $span left right
      if {$right <= [$box xMin] || $left >= [$box xMax]} {
        continue
      }
      if {$left > $start} {
        lappend stretches [list $start $left $y [$row getOrient]]
      }
      set start [expr {max($start, $right)}]
    }
    if {$start < [$box xMax]} {
      lappend stretches [list $start [$box xMax] $y [$row getOrient]]
    }
  }
  return $stretches
}

# Find the free place for a group nearest to a point
proc nearest_place {stretches x y width site} {
  set best {}
  set best_distance inf
  foreach stretch $stretches {
    lassign $stretch left right row_y orient
    if {$right - $left < $width} {
      continue
    }
    set place_x [expr {min(max($x - $width / 2, $left), $right - $width)}]
    set place_x [expr {$left + (($place_x - $left) / $site) * $site}]
    set distance [expr {hypot($place_x + $width / 2 - $x, $row_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $place_x $row_y $orient]
    }
  }
  return $best
}

# Place groups of spare cells on a grid over the core
# Call this after legalization, so that the groups take gaps between placed
# cells. Groups placed before global placement moved the registers enough to
# change the clock tree. The spare flop's clock is tied low like its data, so
# it joins no tree and no chain until an ECO wires it. The cells, ties and
# nets are do-not-touch, because repair would otherwise remove or resize logic
# that drives nothing.
proc place_spare_cells {} {
  global spare_cells spare_columns spare_rows spare_prefix tie_cells
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]

  # List the masters of one group, ties first
  lassign $tie_cells high_master low_master
  set members [list [list $high_master {}] [list $low_master {}]]
  foreach {master count} $spare_cells {
    for {set index 0} {$index < $count} {incr index} {
      lappend members [list $master [expr {$count > 1 ? "_$index" : ""}]]
    }
  }
  set width 0
  foreach member $members {
    set master [$db findMaster [lindex $member 0]]
    if {$master eq "NULL"} {
      error "no spare cell master [lindex $member 0]"
    }
    incr width [$master getWidth]
  }

  # Place and tie each group
  set stretches [free_stretches]
  set step_x [expr {([$core xMax] - [$core xMin]) / double($spare_columns)}]
  set step_y [expr {([$core yMax] - [$core yMin]) / double($spare_rows)}]
  set centers {}
  set group 0
  for {set row 0} {$row < $spare_rows} {incr row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
      set x [expr {round([$core xMin] + ($column + 0.5) * $step_x)}]
      set y [expr {round([$core yMin] + ($row + 0.5) * $step_y)}]
      set place [nearest_place $stretches $x $y $width $site_width]
      if {$place eq ""} {
        error "no free row stretch for spare group $group"
      }
      lassign $place place_x place_y orient
      set prefix [format "%s_%02d" $spare_prefix $group]
      set high [odb::dbNet_create $block ${prefix}_high]
      set low [odb::dbNet_create $block ${prefix}_low]
      set cell_x $place_x
      foreach member $members {
        lassign $member master_name suffix
        set master [$db findMaster $master_name]
        set base [lindex [split $master_name _] 0]
        set inst [odb::dbInst_create $block $master ${prefix}_$base$suffix]
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
          }
          set iterm [$inst findITerm [$mterm getName]]
          if {$master_name eq $high_master && [$mterm getIoType] eq "OUTPUT"} {
            $iterm connect $high
          } elseif {$master_name eq $low_master && [$mterm getIoType] eq "OUTPUT"} {
            $iterm connect $low
          } elseif {[$mterm getIoType] eq "INPUT"} {
            $iterm connect [expr {[regexp {^(NAND|AOI)} $base] ? $high : $low}]
          }
        }
        $inst setOrient $orient
        $inst setLocation $cell_x $place_y
        $inst setPlacementStatus LOCKED
        $inst setDoNotTouch 1
        incr cell_x [$master getWidth]
      }
      $high setDoNotTouch 1
      $low setDoNotTouch 1
      lappend centers [list [expr {$place_x + $width / 2}] $place_y]

      # Take the group's stretch out of the free list
      set kept {}
      foreach stretch $stretches {
        lassign $stretch left right row_y row_orient
        if {$row_y == $place_y && $left <= $place_x && $right >= $cell_x} {
          if {$place_x > $left} {
            lappend kept [list $left $place_x $row_y $row_orient]
          }
          if {$right > $cell_x} {
            lappend kept [list $cell_x $right $row_y $row_orient]
          }
        } else {
          lappend kept $stretch
        }
      }
      set stretches $kept
      puts [format "spares: group %s at (%.2f, %.2f) um" $prefix \
        [expr {$place_x / double($dbu)}] [expr {$place_y / double($dbu)}]]
      incr group
    }
  }
  global_connect

  # Measure the farthest row site from its nearest group, on a 1 um grid
  set farthest 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $dbu} {
      set nearest inf
      foreach center $centers {
        set nearest [expr {min($nearest, hypot($x - [lindex $center 0], $y - [lindex $center 1]))}]
      }
      set farthest [expr {max($farthest, $nearest)}]
    }
  }
  set area [expr {$group * $width * double([[$db findMaster $high_master] getHeight]) / ($dbu * $dbu)}]
  puts [format "spares: %d groups of %d cells, %d cells, %.1f um2, farthest row site %.1f um from a group" \
    $group [llength $members] [expr {$group * [llength $members]}] $area [expr {$farthest / double($dbu)}]]
}
