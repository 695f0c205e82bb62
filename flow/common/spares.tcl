# SPARE CELLS

# Spare cells stand in small mixed groups on a regular grid over the rows that
# logic may use, one row of abutted cells a group, and are fixed before global
# placement so that the placer spreads the logic around them. Each group's
# inputs share one tie-low cell, and its outputs stay open. Every cell and net
# of a group is named spare_g<index>_*, and all of them are marked do-not-touch
# so that no repair sizes, buffers or removes them.
proc insert_spares {share group tie_master} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # COUNT
  # The share is taken of the logic cells: every standard cell but taps and ties.
  set logic 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match TIE* [$master getName]]} {
      continue
    }
    incr logic
  }
  set group_cells 0
  set group_width 0
  set masters {}
  foreach {kind count} $group {
    set master [$db findMaster $kind]
    if {$master eq "NULL"} {
      error "spare cell $kind is not in the libraries"
    }
    lappend masters $master $count
    incr group_cells $count
    incr group_width [expr {$count * [$master getWidth]}]
  }
  set tie [$db findMaster $tie_master]
  if {$tie eq "NULL"} {
    error "tie cell $tie_master is not in the libraries"
  }
  incr group_width [$tie getWidth]
  set wanted [expr {max(1, int(round($share * $logic / $group_cells)))}]

  # FREE ROW SPANS
  # Row extents less the fixed cells already placed (taps), the blocks and the
  # blockages, found by row index since every row has the same height.
  set rows [$block getRows]
  set row_height [[lindex $rows 0] getBBox]
  set row_height [$row_height dy]
  set base [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
  set taken [dict create]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  foreach box $boxes {
    set first [expr {max(0, ([$box yMin] - $base) / $row_height)}]
    set last [expr {([$box yMax] - $base - 1) / $row_height}]
    for {set k $first} {$k <= $last} {incr k} {
      dict lappend taken $k [list [$box xMin] [$box xMax]]
    }
  }
  set spans [dict create]
  foreach row $rows {
    set box [$row getBBox]
    set k [expr {([$box yMin] - $base) / $row_height}]
    set free [list [list [$box xMin] [$box xMax]]]
    set others [expr {[dict exists $taken $k] ? [dict get $taken $k] : {}}]
    foreach other $others {
      lassign $other x1 x2
      set kept {}
      foreach piece $free {
        lassign $piece left right
        if {$x2 <= $left || $x1 >= $right} {
          lappend kept $piece
          continue
        }
        if {$x1 > $left} {
          lappend kept [list $left $x1]
        }
        if {$x2 < $right} {
          lappend kept [list $x2 $right]
        }
      }
      set free $kept
    }
    foreach piece $free {
      lassign $piece left right
      if {$right - $left >= $group_width} {
        dict lappend spans $k [list [$box yMin] $left $right $row]
      }
    }
  }

  # GRID
  # The pitch is the smallest that leaves no more grid points on free rows
  # than groups wanted. A point is used where a free span of the row under it
  # holds the whole group within a quarter pitch of the point.
  set core [$block getCoreArea]
  set best {}
  set pitch [expr {int(sqrt(double([$core dx]) * [$core dy] / $wanted) / 2)}]
  set step [expr {max(1, $pitch / 100)}]
  for {set trial 0} {$trial < 400} {incr trial} {
    set points [spare_points $core $pitch $spans $group_width $base $row_height]
    if {[llength $points] <= $wanted} {
      set best $points
      break
    }
    incr pitch $step
  }
  if {[llength $best] == 0} {
    error "no grid pitch places the spare groups"
  }

  # PLACE AND TIE
  set index 0
  foreach point $best {
    lassign $point x y row
    set name [format spare_g%02d $index]
    set orient [$row getOrient]
    set net [odb::dbNet_create $block ${name}_tie]
    set cell [odb::dbInst_create $block $tie ${name}_tielo]
    $cell setOrient $orient
    $cell setLocation $x $y
    $cell setPlacementStatus FIRM
    foreach iterm [$cell getITerms] {
      if {[$iterm getSigType] eq "SIGNAL"} {
        $iterm connect $net
      }
    }
    $cell setDoNotTouch 1
    set x [expr {$x + [$tie getWidth]}]
    foreach {master count} $masters {
      set kind [string tolower [regsub {_ASAP7_75t_.*$} [$master getName] ""]]
      for {set copy 0} {$copy < $count} {incr copy} {
        set cell [odb::dbInst_create $block $master ${name}_${kind}_$copy]
        $cell setOrient $orient
        $cell setLocation $x $y
        $cell setPlacementStatus FIRM
        foreach iterm [$cell getITerms] {
          if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
            $iterm connect $net
          }
        }
        $cell setDoNotTouch 1
        set x [expr {$x + [$master getWidth]}]
      }
    }
    $net setDoNotTouch 1
    incr index
  }
  puts [format "spare cells: %d groups of %d cells and a tie, %d cells in all, for %d logic cells (%.2f%%), pitch %.2f um" \
    $index $group_cells [expr {$index * $group_cells}] $logic [expr {100.0 * $index * $group_cells / $logic}] \
    [expr {$pitch / double([$db getDbuPerMicron])}]]
  return $index
}

proc spare_points {core pitch spans width base row_height} {
  set points {}
  set reach [expr {$pitch / 4}]
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
      set found {}
      set distance {}
      set first [expr {max(0, ($y - $reach - $base) / $row_height)}]
      set last [expr {($y + $reach - $base) / $row_height}]
      for {set k $first} {$k <= $last} {incr k} {
        if {![dict exists $spans $k]} {
          continue
        }
        foreach span [dict get $spans $k] {
          lassign $span bottom left right row
          set dy [expr {abs($bottom - $y)}]
          set site [[$row getSite] getWidth]
          set origin [lindex [$row getOrigin] 0]
          set start [expr {max($left, min($x - $width / 2, $right - $width))}]
          set start [expr {$origin + int(ceil(double($start - $origin) / $site)) * $site}]
          if {$start + $width > $right} {
            continue
          }
          set d [expr {abs($start + $width / 2 - $x) + $dy}]
          if {$d > 2 * $reach} {
            continue
          }
          if {$distance eq "" || $d < $distance} {
            set distance $d
            set found [list $start $bottom $row]
          }
        }
      }
      if {$found ne ""} {
        lappend points $found
      }
    }
  }
  return $points
}
