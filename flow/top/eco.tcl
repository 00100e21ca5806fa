# ----------------------------------------------------------------------------
# eco.tcl  Setup and hold repair on the routed top
# ----------------------------------------------------------------------------
# The typical corner is loaded too, where the clock-pin slew is judged
set asap7_corners {slow typical fast}
source $::env(FLOW_DIR)/common/asap7.tcl
source $::env(FLOW_DIR)/top/views.tcl
source $::env(FLOW_DIR)/top/drivers.tcl

set build_dir $::env(BUILD_DIR)
read_db $build_dir/11_route.odb
set_top_parasitics
set_dont_use $dont_use_cells
source $::env(FLOW_DIR)/top/hold_cells.tcl
unset_dont_use $hold_cells

proc instance_unchanged {before inst} {
  set name [$inst getName]
  return [expr {[dict exists $before $name] &&
                [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]}]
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

# Removes the wires of every net on the cells within margin of inst
proc unroute_around {cell_bins inst margin} {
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
          if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
          }
        }
      }
    }
  }
  return $cleared
}

# ECO_REPAIR=0 passes the database through unrepaired, for a pass that
# must reach sign-off before its routed timing is closed.
if {!$::env(ECO_REPAIR)} {
  puts "eco: repair skipped (ECO_REPAIR=0)"
  save_stage $build_dir/12_eco.odb
  exit
}

# The routed top is extracted in a session of its own and its SPEF read
# for each corner. Extraction in this session would drop the router's
# patches from the database that this stage saves (P10's detailed route
# here, after an extraction in the session, started from 177,603 markers).
set ::env(EXTRACT_STAGE) 11_route
if {[catch {exec openroad -exit -no_init -threads 8 $::env(FLOW_DIR)/tile/extract.tcl \
              > $build_dir/logs/12_1_extract.log 2>@1} result]} {
  error "eco: extraction of 11_route failed: $result"
}
foreach corner $asap7_corners {
  read_spef -corner $corner $build_dir/11_route.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
report_stage_slack

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Clock-pin slew
# ----------------------------------------------------------------------------
# The tree builder sizes no clock gate, and repair_design leaves clock nets
# alone. P10 and P11 left 12 to 16 register clock pins behind one gate
# (u_col0/write_out_marker) at 155 to 170 ps of slew at TT, against 60 ps.
# The driver of each clock net with a register clock pin over 55 ps at TT
# is upsized, ahead of the timing repair, which sees the new arrivals.
proc clock_slew_violators {limit} {
  set pins {}
  foreach pin [get_pins -hierarchical -quiet -filter "is_register_clock == 1" *] {
    # report_slews writes past with_output_to_variable
    sta::redirect_string_begin
    report_slews -scenes typical $pin
    set text [sta::redirect_string_end]
    set slew 0.0
    foreach {-> value} [regexp -all -inline {[0-9.]+:([0-9.]+)} $text] {
      set slew [expr {max($slew, $value)}]
    }
    if {$slew > $limit} {
      lappend pins $pin
    }
  }
  return $pins
}

set clock_slew_aim 55.0
set clock_upsized  0
for {set pass 0} {$pass < 3} {incr pass} {
  set drivers [dict create]
  set sinks [clock_slew_violators $clock_slew_aim]
  foreach pin $sinks {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_cells -of_objects $driver]
    }
  }
  set resized 0
  dict for {name cell} $drivers {
    set master [stronger_master [get_property $cell ref_name]]
    if {$master ne ""} {
      replace_cell $cell $master
      incr resized
    } else {
      puts "eco: clock driver $name ([get_property $cell ref_name]) has no stronger size"
    }
  }
  puts "eco: clock pass $pass, [llength $sinks] register clock pins over $clock_slew_aim ps at TT, [dict size $drivers] drivers, $resized upsized"
  incr clock_upsized $resized
  if {$resized == 0} {
    break
  }
}

# The routed top passes through unchanged when setup is met at the slow
# corner, hold at the fast one and every slew and capacitance limit. A
# repair aims at 5 ps of setup and 10 ps of hold margin. The fanout count
# is left out, because it stops OpenROAD with signal 11 on this database
# (P10, in CheckFanouts); repair_design still repairs fanout.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: $electrical slew and capacitance violations"
set met [expr {$electrical == 0 && $clock_upsized == 0 && [sta::worst_slack -max -corner slow] >= 0 &&
               [sta::worst_slack -min -corner fast] >= 0}]
if {$met} {
  puts "eco: timing met, no change"
} else {
  set_routing_layers -signal M2-M7 -clock M4-M7
  global_route -start_incremental
  repair_design
  # Hold first, as in the tile: P10's one combined call repaired setup and
  # inserted no hold buffer
  repair_timing -hold -hold_margin 10 -verbose
  repair_timing -setup -setup_margin 5 -hold_margin 10 -repair_tns 100 -verbose
  report_checks -path_delay min -corner fast -group_path_count 5 -format end

  # Only new and resized cells move in legalisation: every unchanged cell
  # is locked around it and placed again after, so that routed wires stay
  # where they are
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [instance_unchanged $before $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {2000 400}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco: [llength $locked] unchanged cells held in legalisation"

  # Nets of new, moved or resized cells lose their wires and are routed again
  set changed 0
  foreach inst [$block getInsts] {
    if {[instance_unchanged $before $inst]} {
      continue
    }
    incr changed
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "eco: $changed cells added, moved or resized"

  # As after the repair at global route, the incremental route is allowed
  # to end with congestion (P10: GRT-0116 after 1,606 changed cells); the
  # detailed router resolves it.
  global_route -end_incremental -allow_congestion

  # A kept wire beside a new cell can take every access point of a pin, and
  # the router then stops with DRT-1231 (P11: u_col4/activation_pick[8]/SI,
  # 22 minutes into the first round). The wires of the nets on each changed
  # cell's neighbours go first, and on DRT-1231 those around the named pin
  # too, read from this stage's log, before the route runs again. Should it
  # stop so a second time, every signal wire goes and the whole top is
  # routed again on its global routes, which are kept.
  set margin [expr {[$block getDbUnitsPerMicron] / 2}]
  set bins [cell_bins $block]
  set cleared 0
  foreach inst [$block getInsts] {
    if {![instance_unchanged $before $inst]} {
      incr cleared [unroute_around $bins $inst $margin]
    }
  }
  puts "eco: wires of $cleared nets around changed cells removed"
  set log_path $build_dir/logs/12_eco.log
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $build_dir/reports/12_eco_drc.rpt -verbose 1} message]} {
      puts "eco: route attempt $attempt finished"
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
          incr cleared [unroute_around $bins $inst [expr {4 * $margin}]]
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
  check_antennas -report_file $build_dir/reports/12_antennas.txt
  if {![design_is_routed]} {
    error "eco: some nets are not routed"
  }
}

save_stage $build_dir/12_eco.odb
