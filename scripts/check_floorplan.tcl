# ----------------------------------------------------------------------------
# check_floorplan.tcl  Floorplan, pin, macro and scan targets of a level
# ----------------------------------------------------------------------------
# openroad -exit -no_init scripts/check_floorplan.tcl, with LEVEL (gnn_tile or
# gnn_top) and ODB (a placed or floorplanned database) in the environment.
# Prints one line a check and ends with FLOORPLAN CHECK PASS or FAIL.

set level $::env(LEVEL)
set odb   $::env(ODB)
if {$level ni {gnn_tile gnn_top}} {
  error "check_floorplan: unknown level $level"
}
if {![file exists $odb]} {
  error "check_floorplan: no database $odb"
}
read_db $odb

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set failed 0

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc verdict {name ok text} {
  global failed
  if {$ok} {
    puts [format "pass  %-24s %s" $name $text]
  } else {
    puts [format "FAIL  %-24s %s" $name $text]
    incr failed
  }
}

proc layer_level {name} {
  global tech
  return [[$tech findLayer $name] getRoutingLevel]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# Tile: 2:1 outline, 60% final utilisation, pins on the long south edge, M1
# to M6. Top: mirrored tile rows, channels of at most 10 um, streams and
# AHB-Lite west, scan east, core_clk north, signals on M1 to M7 and power
# up to M9.
# Chains hold at most 400 flops, so the flop count bounds the chain count,
# which the RTL package gives.
proc package_value {name} {
  set handle [open rtl/gnn_pkg.sv]
  set text [read $handle]
  close $handle
  if {![regexp "localparam int $name\\s*=\\s*(\\d+)\\s*;" $text -> value]} {
    error "check_floorplan: $name not found in rtl/gnn_pkg.sv"
  }
  return $value
}

if {$level eq "gnn_tile"} {
  set top_signal_layer M6
  set top_supply_layer M6
  set chains           [package_value TILE_CHAINS]
  set util_low         0.45
  set util_high        0.60
} else {
  set top_signal_layer M7
  set top_supply_layer M9
  set chains           [package_value TOP_CHAINS]
}
set chain_limit 400

# ----------------------------------------------------------------------------
# Outline and utilisation
# ----------------------------------------------------------------------------
set die_width   [um [$die dx]]
set die_height  [um [$die dy]]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]

if {$level eq "gnn_tile"} {
  set ratio [expr {$die_width / $die_height}]
  verdict outline [expr {abs($ratio - 2.0) <= 0.02}] \
    [format "%.3f x %.3f um, ratio %.3f (2:1)" $die_width $die_height $ratio]

  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set util [expr {$cell_area / ($core_width * $core_height)}]
  verdict utilisation [expr {$util >= $util_low && $util <= $util_high}] \
    [format "%.1f%% of the core (placed: %.0f to %.0f%%, final target 60%%)" \
      [expr {100 * $util}] [expr {100 * $util_low}] [expr {100 * $util_high}]]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# The side of a pin is the die edge that its shapes touch.
proc pin_side {bterm} {
  global die
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] <= [$die yMin]} { lappend sides south }
      if {[$box yMax] >= [$die yMax]} { lappend sides north }
      if {[$box xMin] <= [$die xMin]} { lappend sides west }
      if {[$box xMax] >= [$die xMax]} { lappend sides east }
    }
  }
  return [lsort -unique $sides]
}

proc pin_top_level {bterm} {
  set level 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer_level [[$box getTechLayer] getRoutingLevel]
      set level [expr {max($level, $layer_level)}]
    }
  }
  return $level
}

proc wanted_side {name} {
  global level
  if {$level eq "gnn_tile"} {
    return south
  }
  if {[regexp {^(scan_in|scan_out|scan_en|test_mode)} $name]} {
    return east
  }
  if {$name eq "core_clk"} {
    return north
  }
  return west
}

set wrong_side {}
set too_high   {}
set unplaced   {}
set pins       0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  set name [$bterm getName]
  set sides [pin_side $bterm]
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced $name
    continue
  }
  if {$sides ne [list [wanted_side $name]]} {
    lappend wrong_side "$name ($sides)"
  }
  if {[pin_top_level $bterm] > [layer_level $top_signal_layer]} {
    lappend too_high $name
  }
}
verdict pins/placed [expr {[llength $unplaced] == 0}] \
  "[llength $unplaced] of $pins signal pins unplaced [lrange $unplaced 0 4]"
verdict pins/side [expr {[llength $wrong_side] == 0}] \
  "[llength $wrong_side] of $pins signal pins off their edge [lrange $wrong_side 0 4]"
verdict pins/layer [expr {[llength $too_high] == 0}] \
  "[llength $too_high] pins above $top_signal_layer [lrange $too_high 0 4]"

# ----------------------------------------------------------------------------
# Supply straps
# ----------------------------------------------------------------------------
set supply_levels {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        lappend supply_levels [$layer getRoutingLevel]
      }
    }
  }
}
set supply_levels [lsort -unique -integer $supply_levels]
set supply_top    [lindex $supply_levels end]
verdict supply/layers [expr {$supply_top ne "" && $supply_top == [layer_level $top_supply_layer]}] \
  "strap levels $supply_levels, top strap on $top_supply_layer expected"

# Every supply pin of every instance reaches a supply net
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply/connected [expr {[llength $floating] == 0}] \
  "[llength $floating] supply pins without a supply net [lrange $floating 0 3]"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Every macro lies inside the die and overlaps no other macro. The tiles sit
# flush with the die edge, outside the core's inset.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box xMax] > [$die xMax]
      || [$box yMin] < [$die yMin] || [$box yMax] > [$die yMax]} {
    lappend illegal "[$inst getName] outside the die"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend illegal "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
verdict macros/legal [expr {[llength $illegal] == 0}] \
  "[llength $illegal] illegal macros of [llength $macros] [lrange $illegal 0 2]"

if {$level eq "gnn_top"} {
  set tiles {}
  set srams {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    if {[$master getName] eq "gnn_tile"} {
      lappend tiles $inst
    } else {
      lappend srams $inst
    }
  }
  verdict macros/count [expr {[llength $tiles] == 16 && [llength $srams] == 34}] \
    "[llength $tiles] tiles and [llength $srams] SRAMs (16 and 34)"

  set wrong_orient {}
  set north {}
  set south {}
  foreach inst $tiles {
    set name   [$inst getName]
    set orient [$inst getOrient]
    if {[string match u_tile_n* $name]} {
      lappend north $inst
      if {$orient ne "R0"} { lappend wrong_orient "$name $orient" }
    } else {
      lappend south $inst
      if {$orient ne "MX"} { lappend wrong_orient "$name $orient" }
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend wrong_orient "$name [$inst getPlacementStatus]"
    }
  }
  verdict macros/orientation [expr {[llength $wrong_orient] == 0}] \
    "north row R0, south row MX, fixed: [llength $wrong_orient] wrong [lrange $wrong_orient 0 3]"

  # Channels between neighbouring tiles of a row
  set widest 0.0
  foreach row [list $north $south] {
    set boxes {}
    foreach inst $row {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box xMax]]
    }
    set boxes [lsort -integer -index 0 $boxes]
    for {set i 1} {$i < [llength $boxes]} {incr i} {
      set gap [um [expr {[lindex $boxes $i 0] - [lindex $boxes [expr {$i - 1}] 1]}]]
      set widest [expr {max($widest, $gap)}]
    }
  }
  verdict macros/channels [expr {$widest <= 10.0}] [format "widest channel %.2f um (at most 10)" $widest]

  # Band: every SRAM lies between the two tile rows
  set north_low  [$die yMax]
  foreach inst $north {
    set north_low [expr {min($north_low, [[$inst getBBox] yMin])}]
  }
  set south_high [$die yMin]
  foreach inst $south {
    set south_high [expr {max($south_high, [[$inst getBBox] yMax])}]
  }
  set outside {}
  foreach inst $srams {
    set box [$inst getBBox]
    if {[$box yMin] < $south_high || [$box yMax] > $north_low} {
      lappend outside [$inst getName]
    }
  }
  verdict macros/band [expr {[llength $outside] == 0}] \
    "[llength $outside] SRAMs outside the band between the tile rows [lrange $outside 0 3]"

  # Keep-outs: a halo, a placement blockage, or rows cut back at least 1 um
  # around every SRAM
  set margin [expr {1 * $dbu}]
  set bare {}
  foreach inst $srams {
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set row_near 0
    foreach row [$block getRows] {
      set area [$row getBBox]
      if {[$area xMin] < [$box xMax] + $margin && [$area xMax] > [$box xMin] - $margin
          && [$area yMin] < [$box yMax] + $margin && [$area yMax] > [$box yMin] - $margin} {
        set row_near 1
        break
      }
    }
    if {!$row_near} {
      continue
    }
    set covered 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {[$area xMin] <= [$box xMax] && [$area xMax] >= [$box xMin]
          && [$area yMin] <= [$box yMax] && [$area yMax] >= [$box yMin]} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend bare [$inst getName]
    }
  }
  verdict macros/keepout [expr {[llength $bare] == 0}] \
    "[llength $bare] SRAMs without a halo, blockage or 1 um free of rows [lrange $bare 0 3]"
}

# ----------------------------------------------------------------------------
# Scan flops and chains
# ----------------------------------------------------------------------------
set scan_flops  0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain_flops [$inst getName]
  }
}
set allowed_plain [expr {$level eq "gnn_top" ? 8 : 0}]
verdict scan/flops [expr {[llength $plain_flops] <= $allowed_plain}] \
  "$scan_flops scan flops, [llength $plain_flops] others (at most $allowed_plain reset synchroniser flops)"
set chain_length [expr {int(ceil(double($scan_flops) / $chains))}]
verdict scan/chains [expr {$chain_length <= $chain_limit}] \
  "$chains chains of at most $chain_length flops (limit $chain_limit)"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failed > 0} {
  puts "FLOORPLAN CHECK FAIL $level: $failed checks failed"
  exit 1
}
puts "FLOORPLAN CHECK PASS $level"
