# ----------------------------------------------------------------------------
# drivers.tcl  Stronger drivers on slew and capacitance violators
# ----------------------------------------------------------------------------
# Sourced by groute.tcl. The resizer's repair_design buffers long nets but
# does not upsize a driver whose own output slew is over the limit: on
# P10's routed top it found 31 such nets (the column drivers of the tiles'
# op_vec pins, AO221x1 into 30 fF) and changed none, and 259 pins were over
# 320 ps at sign-off. Each driver of a violating net is moved here to the
# next drive strength of its own function and threshold flavour.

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
