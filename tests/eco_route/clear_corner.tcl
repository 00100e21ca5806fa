# ----------------------------------------------------------------------------
# clear_corner.tcl  The bad input of the ECO route tests
# ----------------------------------------------------------------------------
# Removes the wires of every signal net that has a pin in the lower left
# corner of the core, 1/part of its width and of its height; returns how
# many. Sourced by route_cap_bad.tcl and route_sessions_bad.tcl.
proc clear_corner {block part} {
  set core  [$block getCoreArea]
  set x_cut [expr {[$core xMin] + ([$core xMax] - [$core xMin]) / $part}]
  set y_cut [expr {[$core yMin] + ([$core yMax] - [$core yMin]) / $part}]
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    foreach term [$net getITerms] {
      lassign [[$term getInst] getLocation] x y
      if {$x < $x_cut && $y < $y_cut} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
        break
      }
    }
  }
  return $cleared
}
