# ----------------------------------------------------------------------------
# drivers.tcl  Tile pin drivers, stronger drivers on slew violators
# ----------------------------------------------------------------------------
# Sourced by place_resize.tcl, cts.tcl, groute.tcl and eco.tcl. The
# resizer's repair_design buffers long nets but does not upsize a driver
# whose own output slew is over the limit: on P10's routed top it found 31
# such nets (the column drivers of the tiles' op_vec pins, AO221x1 into
# 30 fF) and changed none, and 259 pins were over 320 ps at sign-off. Each
# driver of a violating net is moved here to the next drive strength of
# its own function and threshold flavour.

proc slew_violator_pins {} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -violators
  }
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

# The smallest drive of base with the suffix (f or none) above drive, or ""
proc next_drive {base suffix flavour drive} {
  set best ""
  set best_drive 1000
  foreach cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_$flavour] {
    set name [get_name $cell]
    if {[regexp "^[string map {. \\.} $base]x(\\d+)${suffix}_ASAP7_75t_$flavour\$" $name -> other] &&
        $other > $drive && $other < $best_drive} {
      set best $name
      set best_drive $other
    }
  }
  return $best
}

# The next larger drive strength of a cell, or "" where there is none. The
# fast buffers end at BUFx16f: the next is the plain BUFx24 (P12's tile
# clock taps, BUFx16f, left the tiles' clock pins at 66 to 71 ps of slew at
# TT against 60).
proc stronger_master {master} {
  if {![regexp {^(.+?)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> base drive fast flavour]} {
    return ""
  }
  set best [next_drive $base $fast $flavour $drive]
  if {$best eq "" && $fast eq "f"} {
    set best [next_drive $base "" $flavour $drive]
  }
  return $best
}

# Wires are estimated again after each pass, from placement or global route
proc upsize_slew_drivers {passes estimate} {
  set total 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set drivers [dict create]
    set unknown 0
    foreach name [slew_violator_pins] {
      # A violator is a register pin (escaped brackets), a tile's bus pin
      # or a top port (plain)
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if {[llength $pin] != 1} {
        set pin [get_pins -quiet $name]
      }
      if {[llength $pin] != 1} {
        set pin [get_ports -quiet $name]
      }
      if {[llength $pin] != 1} {
        incr unknown
        continue
      }
      if {[catch {get_nets -quiet -of_objects $pin} net] || [llength $net] != 1} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
    set resized 0
    foreach name [dict keys $drivers] {
      set cell   [get_cells $name]
      set master [stronger_master [get_property $cell ref_name]]
      if {$master ne ""} {
        replace_cell $cell $master
        incr resized
      }
    }
    puts "drivers: pass $pass, [dict size $drivers] drivers of violating nets, $resized upsized, $unknown pins not found"
    incr total $resized
    if {$resized == 0} {
      break
    }
    estimate_parasitics -$estimate
  }
  return $total
}

# ----------------------------------------------------------------------------
# Tile pin drivers
# ----------------------------------------------------------------------------
# Sourced by place_resize.tcl after global placement. The tile's view times
# its input pins for an ideal edge, and its own sign-off for a BUFx2 at the
# pin. A column multiplexer that drives the 100 to 170 um to an op_vec pin
# itself delivers 250 ps there at SS, and the tile's first cell then takes
# 50 ps more than its view allows (P12, flat timing). Every signal input of
# every tile therefore gets a buffer of its own in the band, right in front
# of the pin, so that the wire into the pin is a few microns long; the long
# run from the column or the sequencer ends at that buffer, where the
# repair sizes and buffers it against the flow's slew limit. A pin whose
# net already has its one driver that close keeps it (the scan inputs).
proc place_tile_pin_drivers {buffer_cell gap near} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_cell]
  if {$master eq "NULL"} {
    error "drivers: no master $buffer_cell"
  }
  set width  [$master getWidth]
  set height [$master getHeight]
  set gap    [expr {round($gap * $dbu)}]
  set near   [expr {round($near * $dbu)}]

  set inserted 0
  set kept     0
  set clocks   0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "gnn_tile"} {
      continue
    }
    set tile_box [$inst getBBox]
    foreach term [$inst getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set net [$term getNet]
      if {$net eq "NULL"} {
        continue
      }
      set name "[$inst getName]/[[$term getMTerm] getName]"
      set pin  [sta::find_pin $name]
      if {[get_property $pin is_clock]} {
        incr clocks
        continue
      }

      # Pin centre and the side of the tile that it lies on
      lassign [$term getAvgXY] found x y
      if {!$found} {
        error "drivers: $name has no pin shape"
      }

      # A single driver already within reach of the pin stays
      set drivers {}
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend drivers $other
        }
      }
      if {[llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0 && [llength $drivers] == 1} {
        lassign [[lindex $drivers 0] getAvgXY] found driver_x driver_y
        if {$found && abs($driver_x - $x) + abs($driver_y - $y) <= $near} {
          incr kept
          continue
        }
      }

      if {abs($y - [$tile_box yMin]) < abs($y - [$tile_box yMax])} {
        set buffer_y [expr {[$tile_box yMin] - $gap - $height}]
      } else {
        set buffer_y [expr {[$tile_box yMax] + $gap}]
      }
      set buffer_x [expr {$x - $width / 2}]
      # The tool appends a unique number to both names
      set buffer [insert_buffer -load_pins $pin -buffer_cell $buffer_cell \
        -location [list [expr {$buffer_x / double($dbu)}] [expr {$buffer_y / double($dbu)}]] \
        -buffer_name tile_driver_ -net_name tile_driver_net_]

      # The setup repair removes buffers without a slew check: in trial S1
      # it took 11 drivers off op_vec pins, which read up to 266 ps after
      # global routing. The short net into the pin is held, which keeps the
      # driver in place. A dont_touch driver stops repair_design on its
      # input net instead (RSZ-3006).
      [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setDoNotTouch 1
      incr inserted
    }
  }
  puts "drivers: $inserted tile pin drivers ($buffer_cell) placed, $kept pins kept their near driver, $clocks clock pins left"
  return $inserted
}

# Slew at the tiles' signal inputs against a limit, at one corner
proc report_tile_pin_slew {limit corner} {
  set worst     0.0
  set worst_pin ""
  set over      0
  set count     0
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == gnn_tile" *] -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      continue
    }
    # report_slews writes past with_output_to_variable
    sta::redirect_string_begin
    report_slews -scenes $corner $pin
    set text [sta::redirect_string_end]
    set slew 0.0
    foreach {-> value} [regexp -all -inline {[0-9.]+:([0-9.]+)} $text] {
      set slew [expr {max($slew, $value)}]
    }
    incr count
    if {$slew > $limit} {
      incr over
    }
    if {$slew > $worst} {
      set worst     $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "drivers: tile signal pins at %s, %d of %d over %.0f ps, worst %.1f ps at %s" \
    $corner $over $count $limit $worst $worst_pin]
}
