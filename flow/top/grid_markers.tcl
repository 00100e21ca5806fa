# ----------------------------------------------------------------------------
# grid_markers.tcl  Cells moved off the grid's via stacks after a marker
# ----------------------------------------------------------------------------
# Sourced by eco.tcl and eco_route.tcl. The M5 stripes of the grid come in
# pairs, VSS and VDD, every 2.7 um, and under each stripe a stack of vias
# from the M2 rails takes the M3 and M4 tracks over 0.12 um. A pin that
# lies under or between the two stacks of a pair can have no free M3 track
# beside it where the cells are dense. P20's main route ended at its cap
# with u_sequencer/_0879_ 0.015 um from a VSS stack on M3 at the band
# centre, and its first ECO route, which routed the net again in a session
# of its own, ended at the same place, now with u_sequencer/_0947_ too:
# the output Y and the input A2 of u_sequencer/_1703_ (AO32x1), which lie
# between the VSS and VDD stacks at x = 603.0 um. Routing the nets again
# leaves the pins where they are; the cell has to move.
#
# A marker between a signal net and VDD or VSS names the cells of that net
# with a pin within 0.5 um of the marker. Each moves to the nearest free
# place, in its own row or up to grid_rows rows on either side and up to
# grid_reach um away, where the pins of the named nets keep grid_keep um
# from every M5 stripe. P20's u_sequencer/_1703_ has its nearest free place
# 7.1 um west in its own row, where the band's cells leave a gap.
set grid_reach 8.0
set grid_rows  14
set grid_keep  0.05

# Cells named by the grid markers of a marker report, each with the names
# of its nets that the markers name: a dictionary from cell name to a list
# of the cell and its net names
proc grid_marker_cells {block report} {
  set dbu  [$block getDbUnitsPerMicron]
  set file [open $report]
  set text [read $file]
  close $file
  set cells [dict create]
  foreach {match srcs x0 y0 x1 y1} [regexp -all -inline \
      {srcs: ([^\n]*)\n\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $text] {
    set grid   0
    set signal {}
    foreach {m name} [regexp -all -inline {net:(\S+)} $srcs] {
      if {$name in {VDD VSS}} {
        set grid 1
      } else {
        lappend signal $name
      }
    }
    if {!$grid} {
      continue
    }
    set mx0   [expr {round($x0 * $dbu)}]
    set my0   [expr {round($y0 * $dbu)}]
    set mx1   [expr {round($x1 * $dbu)}]
    set my1   [expr {round($y1 * $dbu)}]
    set reach [expr {$dbu / 2}]
    foreach name $signal {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        continue
      }
      foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
          continue
        }
        set box [$term getBBox]
        set dx  [expr {max(0, max([$box xMin] - $mx1, $mx0 - [$box xMax]))}]
        set dy  [expr {max(0, max([$box yMin] - $my1, $my0 - [$box yMax]))}]
        if {$dx > $reach || $dy > $reach} {
          continue
        }
        set nets {}
        if {[dict exists $cells [$inst getName]]} {
          set nets [lindex [dict get $cells [$inst getName]] 1]
        }
        if {[$net getName] ni $nets} {
          lappend nets [$net getName]
        }
        dict set cells [$inst getName] [list $inst $nets]
      }
    }
  }
  return $cells
}

# The x ranges of the grid's M5 stripes that cross the y range
proc grid_stripes {block y0 y1} {
  set stripes {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" ||
            [$box yMax] < $y0 || [$box yMin] > $y1} {
          continue
        }
        lappend stripes [list [$box xMin] [$box xMax]]
      }
    }
  }
  return $stripes
}

proc grid_pins_clear {inst nets stripes keep} {
  foreach term [$inst getITerms] {
    if {[$term getNet] eq "NULL" || [[$term getNet] getName] ni $nets} {
      continue
    }
    set box [$term getBBox]
    foreach stripe $stripes {
      lassign $stripe sx0 sx1
      if {[$box xMax] > $sx0 - $keep && [$box xMin] < $sx1 + $keep} {
        return 0
      }
    }
  }
  return 1
}

proc grid_place_free {block cell_bins inst} {
  lassign $cell_bins bin bins
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
    for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
      if {![dict exists $bins $x,$y]} {
        continue
      }
      foreach other [dict get $bins $x,$y] {
        if {$other eq $inst} {
          continue
        }
        set o [$other getBBox]
        if {[$o xMax] > [$box xMin] && [$o xMin] < [$box xMax] &&
            [$o yMax] > [$box yMin] && [$o yMin] < [$box yMax]} {
          return 0
        }
      }
    }
  }
  foreach blockage [$block getBlockages] {
    set o [$blockage getBBox]
    if {[$o xMax] > [$box xMin] && [$o xMin] < [$box xMax] &&
        [$o yMax] > [$box yMin] && [$o yMin] < [$box yMax]} {
      return 0
    }
  }
  return 1
}

# The nearest place for inst as above, as a list of x, y and orientation,
# or empty; the cell is left where it was
proc grid_place {block cell_bins inst nets} {
  set dbu    [$block getDbUnitsPerMicron]
  set reach  [expr {round($::grid_reach * $dbu)}]
  set keep   [expr {round($::grid_keep * $dbu)}]
  lassign [$inst getLocation] x0 y0
  set orient0 [$inst getOrient]
  set box     [$inst getBBox]
  set width   [expr {[$box xMax] - [$box xMin]}]
  set height  [expr {[$box yMax] - [$box yMin]}]
  set stripes [grid_stripes $block [expr {$y0 - ($::grid_rows + 1) * $height}] \
                 [expr {$y0 + ($::grid_rows + 2) * $height}]]
  set best ""
  foreach row [$block getRows] {
    set rb [$row getBBox]
    if {abs([$rb yMin] - $y0) > $::grid_rows * $height || [$rb xMin] > $x0 || [$rb xMax] < $x0} {
      continue
    }
    set site [[$row getSite] getWidth]
    set ry   [$rb yMin]
    for {set step 0} {$step * $site <= $reach} {incr step} {
      foreach sign {1 -1} {
        set x [expr {[$rb xMin] + (($x0 - [$rb xMin]) / $site + $sign * $step) * $site}]
        set cost [expr {abs($x - $x0) + abs($ry - $y0)}]
        if {$x < [$rb xMin] || $x + $width > [$rb xMax] || ($best ne "" && $cost >= [lindex $best 0])} {
          continue
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x $ry
        if {[grid_place_free $block $cell_bins $inst] && [grid_pins_clear $inst $nets $stripes $keep]} {
          set best [list $cost $x $ry [$row getOrient]]
        }
      }
    }
  }
  $inst setOrient $orient0
  $inst setLocation $x0 $y0
  return [lrange $best 1 end]
}

# Moves the cells of the grid markers in a report, within an incremental
# global route (its own with own_route, else the caller's), so that the
# moved cells' nets get new guides, and removes the wires of those nets.
# Returns the number of cells moved; a named cell with no place found
# stays and is reported.
proc move_grid_marker_cells {block report own_route} {
  set cells [grid_marker_cells $block $report]
  if {[dict size $cells] == 0} {
    return 0
  }
  set dbu   [$block getDbUnitsPerMicron]
  set moves [dict create]
  dict for {name entry} $cells {
    lassign $entry inst nets
    set place [grid_place $block [cell_bins $block] $inst $nets]
    if {$place eq ""} {
      puts "grid markers: $name ([[$inst getMaster] getName]) has no free place within $::grid_reach um"
      continue
    }
    dict set moves $name [list $inst $place]
  }
  if {[dict size $moves] == 0} {
    return 0
  }
  if {$own_route} {
    global_route -start_incremental
  }
  dict for {name entry} $moves {
    lassign $entry inst place
    lassign $place x y orient
    lassign [$inst getLocation] x0 y0
    $inst setOrient $orient
    $inst setLocation $x $y
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts [format "grid markers: %s (%s) moved from (%.3f %.3f) to (%.3f %.3f)" $name \
            [[$inst getMaster] getName] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  if {$own_route} {
    global_route -end_incremental -allow_congestion
  }
  return [dict size $moves]
}
