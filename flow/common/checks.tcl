# MACROS

# Every macro must be placed and fixed inside the core, on the manufacturing
# grid, and clear of every other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set tech [[ord::get_db] getTech]
  set step [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set faults 0
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "macro $name is not fixed ([$inst getPlacementStatus])"
      incr faults
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr faults
    }
    if {$x1 % $step != 0 || $y1 % $step != 0} {
      puts "macro $name is off the manufacturing grid"
      incr faults
    }
    foreach other $boxes {
      lassign $other other_name ox1 oy1 ox2 oy2
      if {$x1 < $ox2 && $x2 > $ox1 && $y1 < $oy2 && $y2 > $oy1} {
        puts "macro $name overlaps $other_name"
        incr faults
      }
    }
    lappend boxes [list $name $x1 $y1 $x2 $y2]
  }
  if {$faults > 0} {
    error "$faults macro faults"
  }
}

# SUPPLIES

proc check_supplies {nets} {
  set block [ord::get_db_block]
  set faults 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni $nets} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        incr faults
      }
    }
  }
  if {$faults > 0} {
    error "$faults supply pins are not connected"
  }
  foreach net $nets {
    check_power_grid -net $net
  }
}
