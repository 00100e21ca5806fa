# ----------------------------------------------------------------------------
# eco.tcl  Shared steps of the routed ECO rounds
# ----------------------------------------------------------------------------
# Sourced by the tile's and the top's ECO scripts

# ----------------------------------------------------------------------------
# Changed cells
# ----------------------------------------------------------------------------
# Location and master of every cell, by name
proc cell_snapshot {block} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $before
}

proc instance_unchanged {before inst} {
  set name [$inst getName]
  return [expr {[dict exists $before $name] &&
                [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]}]
}

# Nets of new, moved or resized cells lose their wires; returns the ids of
# those nets
proc unroute_changed_cells {block before} {
  set rerouted [dict create]
  foreach inst [$block getInsts] {
    if {[instance_unchanged $before $inst]} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        dict set rerouted [$net getId] 1
      }
    }
  }
  return $rerouted
}

# ----------------------------------------------------------------------------
# Capped detailed route
# ----------------------------------------------------------------------------

# Markers in a detailed router's report
proc marker_count {path} {
  if {![file exists $path]} {
    error "eco: no marker report $path"
  }
  set file [open $path]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# The router's marker count after each round, from this session's log,
# read from the given offset
proc round_markers {log_path offset} {
  set file [open $log_path]
  seek $file $offset
  set text [read $file]
  close $file
  set counts {}
  foreach {line count} [regexp -all -inline {DRT-0199\]\s+Number of violations = (\d+)} $text] {
    lappend counts $count
  }
  return $counts
}

# Cells in bins of 5 um, for the neighbour searches below
proc cell_bins {block} {
  set bin [expr {5 * [$block getDbUnitsPerMicron]}]
  set bins [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
      for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
        dict lappend bins $x,$y $inst
      }
    }
  }
  return [list $bin $bins]
}

# Removes the wires of the nets on the cells within margin of inst. With
# keep_clocks, clock nets keep theirs.
proc unroute_around {cell_bins inst margin keep_clocks} {
  lassign $cell_bins bin bins
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  set cleared 0
  for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
    for {set y [expr {$y0 / $bin}]} {$y <= $y1 / $bin} {incr y} {
      if {![dict exists $bins $x,$y]} {
        continue
      }
      foreach other [dict get $bins $x,$y] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 ||
            [$other_box yMax] < $y0 || [$other_box yMin] > $y1} {
          continue
        }
        foreach term [$other getITerms] {
          set net [$term getNet]
          if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
          }
          if {$keep_clocks && [$net getSigType] eq "CLOCK"} {
            continue
          }
          odb::dbWire_destroy [$net getWire]
          incr cleared
        }
      }
    }
  }
  return $cleared
}

# Detailed route of the nets without wires, in at most iterations rounds a
# try. A try that stops on DRT-1231 (a kept wire beside a new cell took
# every access point of a pin; P11: u_col4/activation_pick[8]/SI) clears
# the nets around the named pin, read from the log, and the route runs
# again; a second such stop clears every signal wire and the whole block is
# routed again on its kept global routes. A route that ends with markers
# stops the stage once their report is written, and the database is saved
# beside the stage's for inspection: P13's first round ran 66 rounds
# without a cap, stalled at 850 to 851 markers from its ninth.
proc route_eco {build_dir stage log_path cell_bins iterations} {
  set block  [ord::get_db_block]
  set margin [expr {[$block getDbUnitsPerMicron] / 2}]
  set report $build_dir/reports/${stage}_drc.rpt
  set attempt [route_eco_attempts $block $report $log_path $cell_bins $iterations $margin]
  set offset  [lindex $attempt 1]
  set attempt [lindex $attempt 0]

  set counts  [round_markers $log_path $offset]
  set markers [marker_count $report]
  puts "eco: route attempt $attempt, [llength $counts] rounds, markers after each: [join $counts {, }]"
  if {$markers == 0} {
    return
  }

  # One more route after the signal nets named in the markers lose their
  # wires. P18's first ECO round stalled at 626 markers (shorts and
  # end-of-line keep-outs on M2 to M4, most at the west strip's port
  # buffers and hold cells and on the column broadcast nets), every one
  # on a net that the round had routed again; the router kept moving the
  # same few wires. Clock nets keep theirs.
  set cleared [clear_marker_nets $block $report]
  puts "eco: route left $markers markers, wires of $cleared signal nets named in them removed"
  set attempt [route_eco_attempts $block $report $log_path $cell_bins $iterations $margin]
  set offset  [lindex $attempt 1]
  set counts  [round_markers $log_path $offset]
  set markers [marker_count $report]
  puts "eco: route after the clearing, [llength $counts] rounds, markers after each: [join $counts {, }]"
  if {$markers == 0} {
    return
  }

  # Stalled: the last three rounds found no fewer markers than the one before
  set stalled [expr {[llength $counts] >= 4 &&
                     [lindex $counts end] >= [lindex $counts end-3]}]
  save_stage $build_dir/${stage}_markers.odb
  if {$stalled} {
    error "eco: route stalled at $markers markers after [llength $counts] rounds, see $report"
  }
  error "eco: route ended with $markers markers at its cap of $iterations rounds, see $report"
}

# Signal nets named in a marker report lose their wires; returns how many
proc clear_marker_nets {block report} {
  set file [open $report]
  set text [read $file]
  close $file
  set cleared 0
  foreach {line names} [regexp -all -inline -line {^\s*srcs: (.*)$} $text] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $names] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  return $cleared
}

# detailed_route in at most iterations rounds, again after a stop on
# DRT-1231 (below); returns the attempt count and the log offset of the
# last attempt
proc route_eco_attempts {block report log_path cell_bins iterations margin} {
  for {set attempt 1} {1} {incr attempt} {
    file delete -force $report
    set offset [file size $log_path]
    if {![catch {detailed_route -droute_end_iter $iterations -output_drc $report -verbose 1} message]} {
      break
    }
    if {![string match *DRT-1231* $message] || $attempt >= 3} {
      error $message
    }
    set cleared 0
    if {$attempt == 1} {
      set file [open $log_path]
      set text "$message\n[read $file]"
      close $file
      foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
        set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
          set inst [$block findInst [string map {\\ {}} $inst_name]]
        }
        if {$inst ne "NULL"} {
          incr cleared [unroute_around $cell_bins $inst [expr {4 * $margin}] 0]
        }
      }
    }
    if {$cleared == 0} {
      foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr cleared
        }
      }
      puts "eco: route attempt $attempt stopped on DRT-1231, every signal wire ($cleared nets) removed"
    } else {
      puts "eco: route attempt $attempt stopped on DRT-1231, wires of $cleared nets removed"
    }
  }
  return [list $attempt $offset]
}
