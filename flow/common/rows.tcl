# ROW CUTTING

# Rows under a keep-out are split and the pieces outside it kept, so that a
# pin channel or a macro never holds cells and nothing else is lost.
proc cut_rows_in {rects} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set bottom [$box yMin]
    set top [$box yMax]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach rect $rects {
      lassign [lmap value $rect {dbu $value}] x1 y1 x2 y2
      if {$y2 <= $bottom || $y1 >= $top} {
        continue
      }
      set kept {}
      foreach piece $pieces {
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
      set pieces $kept
    }
    if {$pieces eq [list [list [$box xMin] [$box xMax]]]} {
      continue
    }

    set site [$row getSite]
    set step [$row getSpacing]
    set origin [lindex [$row getOrigin] 0]
    set orient [$row getOrient]
    set name [$row getName]
    odb::dbRow_destroy $row
    set index 0
    foreach piece $pieces {
      lassign $piece left right
      set first [expr {$origin + int(ceil(double($left - $origin) / $step)) * $step}]
      set sites [expr {int(floor(double($right - $first) / $step))}]
      if {$sites < 1} {
        continue
      }
      odb::dbRow_create $block ${name}_$index $site $first $bottom $orient HORIZONTAL $sites $step
      incr index
    }
  }
}

# TAPS

# Each row piece is checked for its own taps, and a piece whose cells would
# lie farther than reach from one gets more, because tapcell gives no tap to
# short pieces beside macros.
proc add_missing_taps {master_name reach} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set tap_width [$master getWidth]
  set reach [dbu $reach]
  set added 0

  set taps_by_row [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [list [$box xMin] [$box xMax]]
  }

  foreach row [$block getRows] {
    set box [$row getBBox]
    set left [$box xMin]
    set right [$box xMax]
    set bottom [$box yMin]
    set step [$row getSpacing]
    if {$right - $left < $tap_width} {
      continue
    }
    set centres {}
    if {[dict exists $taps_by_row $bottom]} {
      foreach span [dict get $taps_by_row $bottom] {
        lassign $span x1 x2
        if {$x1 >= $left && $x2 <= $right} {
          lappend centres [expr {($x1 + $x2) / 2}]
        }
      }
    }
    set centres [lsort -integer $centres]

    set bounds [concat [list [expr {$left - $reach}]] $centres [list [expr {$right + $reach}]]]
    for {set i 1} {$i < [llength $bounds]} {incr i} {
      set previous [lindex $bounds [expr {$i - 1}]]
      set next [lindex $bounds $i]
      if {$next - $previous <= 2 * $reach} {
        continue
      }
      set middle [expr {max($left, min($right - $tap_width, ($previous + $next) / 2 - $tap_width / 2))}]
      set x [expr {$left + (($middle - $left) / $step) * $step}]
      set inst [odb::dbInst_create $block $master TAP_ROW_[incr added]]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $bottom
      $inst setPlacementStatus LOCKED
      set bounds [linsert $bounds $i [expr {$x + $tap_width / 2}]]
    }
  }
  puts "taps added to short rows: $added"
}
