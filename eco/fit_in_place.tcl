# ECO resizing in place

# Check each start cell that the repair widened against its row, and
# bring it back to its own width where it would overlap a neighbour, a
# macro, a blockage or the row's end. The cell keeps its new Vt flavour
# when that flavour has a master of its own drive strength, since the
# flavours of a cell share one footprint. Returns the number of widened
# cells kept and the number brought back.
proc fit_in_place {block start_masters} {
  set db [ord::get_db]

  # Find the rows at each y. Rows stop at the macros, so one y can hold
  # several.
  set row_spans [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
  }

  # Note what occupies each row: every cell at its start width, the
  # taps, the macros with their halos, and the hard blockages. The
  # repair's new buffers are left out, because legalization places them
  # afterwards.
  set occupied [dict create]
  set widened {}
  set blocks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    if {[$master isBlock]} {
      set halo [$inst getHalo]
      if {$halo ne "NULL"} {
        lappend blocks [list [expr {$x0 - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
          [expr {$x1 + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}] $name]
      } else {
        lappend blocks [list $x0 [$box yMin] $x1 [$box yMax] $name]
      }
      continue
    }
    if {![dict exists $start_masters $name]} {
      if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
        dict lappend occupied [$box yMin] [list $x0 $x1 $name]
      }
      continue
    }
    set start_master [$db findMaster [dict get $start_masters $name]]
    if {[$master getWidth] > [$start_master getWidth]} {
      lappend widened $inst
      set x1 [expr {$x0 + [$start_master getWidth]}]
    }
    dict lappend occupied [$box yMin] [list $x0 $x1 $name]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] blockage]
  }
  dict for {y spans} $row_spans {
    set row_y1 [lindex $spans 0 2]
    foreach area $blocks {
      lassign $area x0 y0 x1 y1 name
      if {$y0 < $row_y1 && $y1 > $y} {
        dict lappend occupied $y [list $x0 $x1 $name]
      }
    }
  }

  # keep or bring back each widened cell
  set kept 0
  set reverted 0
  foreach inst $widened {
    set name [$inst getName]
    set box [$inst getBBox]
    set y [$box yMin]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set fits 0
    if {[$inst getOrient] in {R0 MX} && [dict exists $row_spans $y]} {
      foreach span [dict get $row_spans $y] {
        lassign $span row_x0 row_x1
        if {$x0 >= $row_x0 && $x1 <= $row_x1} {
          set fits 1
        }
      }
    }
    if {$fits} {
      foreach interval [dict get $occupied $y] {
        lassign $interval other_x0 other_x1 other
        if {$other ne $name && $other_x0 < $x1 && $other_x1 > $x0} {
          set fits 0
          break
        }
      }
    }
    if {$fits} {
      set updated {}
      foreach interval [dict get $occupied $y] {
        if {[lindex $interval 2] eq $name} {
          set interval [list $x0 $x1 $name]
        }
        lappend updated $interval
      }
      dict set occupied $y $updated
      incr kept
      continue
    }
    set start_name [dict get $start_masters $name]
    set master $start_name
    if {[regexp {^(.+?)(x[0-9p]+f?)_ASAP7_75t_(R|L|SL)$} $start_name -> function drive] &&
        [regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
      set flavoured [$db findMaster "${function}${drive}_ASAP7_75t_$flavour"]
      if {$flavoured ne "NULL" && [$flavoured getWidth] == [[$db findMaster $start_name] getWidth]} {
        set master [$flavoured getName]
      }
    }
    $inst swapMaster [$db findMaster $master]
    incr reverted
  }
  return [list $kept $reverted]
}
