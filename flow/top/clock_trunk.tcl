# ----------------------------------------------------------------------------
# clock_trunk.tcl  Central clock trunk, H-tree and column taps
# ----------------------------------------------------------------------------
# Sourced by cts.tcl after tile_clock.tcl. core_clk enters at the middle of
# the north edge. An entry buffer at the band centre drives two branches of
# equal depth: an H-tree over the eight columns and a repeated line to the
# west strip. Each leaf drives its column's two tile clock pins and the
# root of its column's register tree, which the tree builder grows from
# there. Wires longer than the segment length get repeaters, so that every
# tap sees the same count of buffers and about the same wire.

set clock_trunk_buffer  BUFx12f_ASAP7_75t_SL
set clock_trunk_segment 110.0

# ----------------------------------------------------------------------------
# Trunk geometry
# ----------------------------------------------------------------------------
proc clock_trunk_um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# A line of buffers from an input net to the point (x, y) in um, with
# repeaters at even steps; returns the output net of the last buffer
proc clock_trunk_line {name input from_x from_y to_x to_y stages} {
  global clock_trunk_buffer
  set net $input
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$from_x + ($to_x - $from_x) * $stage / double($stages)}]
    set y [expr {$from_y + ($to_y - $from_y) * $stage / double($stages)}]
    set output [tile_clock_net ${name}_${stage}_net]
    tile_clock_stage ${name}_$stage $clock_trunk_buffer [clock_trunk_um $x] [clock_trunk_um $y] $net $output
    set net $output
  }
  return $net
}

proc clock_trunk_stages {length} {
  global clock_trunk_segment
  return [expr {max(1, int(ceil($length / $clock_trunk_segment)))}]
}

# H-tree over leaves sorted by x (a power of two of them): a buffer line to
# the group's middle, then one half-tree each side. Returns a dict of leaf
# index to leaf net and the buffer count from the input to each leaf.
proc clock_trunk_htree {name input from_x y leaves} {
  set count [llength $leaves]
  set first [lindex $leaves 0 1]
  set last  [lindex $leaves end 1]
  set mid_x [expr {($first + $last) / 2.0}]
  set stages [clock_trunk_stages [expr {abs($mid_x - $from_x)}]]
  if {$count == 1} {
    set net [clock_trunk_line $name $input $from_x $y $mid_x $y $stages]
    return [dict create [lindex $leaves 0 0] [list $net $stages]]
  }
  set net [clock_trunk_line $name $input $from_x $y $mid_x $y $stages]
  set half [expr {$count / 2}]
  set result [dict create]
  foreach side {w e} group [list [lrange $leaves 0 [expr {$half - 1}]] [lrange $leaves $half end]] {
    dict for {leaf entry} [clock_trunk_htree ${name}$side $net $mid_x $y $group] {
      lassign $entry leaf_net depth
      dict set result $leaf [list $leaf_net [expr {$depth + $stages}]]
    }
  }
  return $result
}

# ----------------------------------------------------------------------------
# Trunk, leaves and column taps
# ----------------------------------------------------------------------------
# Returns a dict of region (w or the column) to its register tap net and
# the two tile pins of the column. Every core_clk sink left on the port net
# (clock gates and free registers) moves to the tap of its region: the west
# strip west of the first tile, and each column's tile pitch.
proc build_clock_trunk {tile_pins} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  set columns [dict create]
  foreach pin $tile_pins {
    set name [[$pin getInst] getName]
    if {![regexp {^u_tile_([ns])([0-7])$} $name -> row column]} {
      error "clock_trunk: unexpected tile $name"
    }
    lassign [$pin getAvgXY] found x y
    dict set columns $column $row [list $pin [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    if {$row eq "n"} {
      set west [expr {[[[$pin getInst] getBBox] xMin] / double($dbu)}]
      dict set columns $column west $west
    }
  }
  if {[dict size $columns] != 8} {
    error "clock_trunk: [dict size $columns] tile columns, 8 expected"
  }
  set pitch [expr {[dict get $columns 1 west] - [dict get $columns 0 west]}]
  set strip [dict get $columns 0 west]

  # Entry buffer at the band centre, below the port
  set port_net [$block findNet core_clk]
  set port     [$block findBTerm core_clk]
  lassign [$port getFirstPinLocation] found port_x port_y
  set entry_x [expr {$port_x / double($dbu)}]
  set band_y  [expr {([lindex [dict get $columns 0 n] 2] + [lindex [dict get $columns 0 s] 2]) / 2.0}]
  set entry_y [expr {[lindex [dict get $columns 0 n] 2] - 2.0}]
  set sinks {}
  foreach term [$port_net getITerms] {
    lappend sinks $term
    $term disconnect
  }
  set entry_net [clock_trunk_line clock_htree_entry $port_net $entry_x [expr {$port_y / double($dbu)}] \
    $entry_x $entry_y 1]

  # Column leaves just west of each column's tile pins
  set leaves {}
  foreach column [lsort -integer [dict keys $columns]] {
    lappend leaves [list $column [expr {[lindex [dict get $columns $column n] 1] - 1.0}]]
  }
  set columns_tree [clock_trunk_htree clock_htree_c $entry_net $entry_x $band_y $leaves]
  set depth [lindex [dict get $columns_tree 0] 1]
  dict for {column entry} $columns_tree {
    if {[lindex $entry 1] != $depth} {
      error "clock_trunk: column $column lies [lindex $entry 1] buffers deep, column 0 $depth"
    }
  }

  # West strip line, as deep as the columns
  set west_x [expr {$strip / 2.0}]
  set west_net [clock_trunk_line clock_htree_w $entry_net $entry_x $band_y $west_x $band_y $depth]

  # Register sinks by region, each behind a tap buffer at their centre
  set regions [dict create]
  foreach term $sinks {
    lassign [$term getAvgXY] found x y
    set x_um [expr {$x / double($dbu)}]
    if {$x_um < $strip} {
      set region w
    } else {
      set region [expr {min(7, max(0, int(($x_um - $strip) / $pitch)))}]
    }
    dict lappend regions $region [list $term $x $y]
  }
  set taps [dict create]
  dict for {region members} $regions {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 1]}]
      set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    set input [expr {$region eq "w" ? $west_net : [lindex [dict get $columns_tree $region] 0]}]
    set tap_net [tile_clock_net clock_htree_tap_${region}_net]
    foreach member $members {
      [lindex $member 0] connect $tap_net
    }
    tile_clock_stage clock_htree_tap_$region BUFx12_ASAP7_75t_R \
      [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $input $tap_net
    dict set taps $region $tap_net
    puts [format "clock_trunk: tap %s with %d sinks" $region [llength $members]]
  }

  # Tile pins behind a buffer of their own beside the column's leaf, in
  # front of which the balance adds its delay. Each pin then has a buffer
  # of its own just outside its tile, so that the edge at the pin is the
  # one that the tile's views allow (68 ps at SS, 30 ps at FF): the leaf's
  # buffer driving both pins across the band delivered 82 to 95 ps (P15's
  # global route).
  global clock_trunk_buffer
  set pin_master [tile_clock_master $clock_trunk_buffer]
  dict for {column entry} $columns_tree {
    set tile_net [tile_clock_net clock_htree_tiles_${column}_net]
    foreach row {n s} {
      lassign [dict get $columns $column $row] pin pin_x pin_y
      set tile_box [[$pin getInst] getBBox]
      set pin_y_dbu [expr {$pin_y * $dbu}]
      if {abs($pin_y_dbu - [$tile_box yMin]) < abs($pin_y_dbu - [$tile_box yMax])} {
        set buffer_y [expr {[$tile_box yMin] - 0.5 * $dbu - [$pin_master getHeight]}]
      } else {
        set buffer_y [expr {[$tile_box yMax] + 0.5 * $dbu}]
      }
      set buffer_x [expr {$pin_x * $dbu - [$pin_master getWidth] / 2.0}]
      set pin_net [tile_clock_net clock_htree_tile_${row}${column}_net]
      $pin connect $pin_net
      tile_clock_stage clock_htree_tile_${row}${column} $clock_trunk_buffer $buffer_x $buffer_y $tile_net $pin_net
    }
    set leaf_x [lindex [dict get $columns $column n] 1]
    tile_clock_stage clock_htree_tiles_$column $clock_trunk_buffer [clock_trunk_um $leaf_x] \
      [clock_trunk_um $band_y] [lindex $entry 0] $tile_net
  }
  puts "clock_trunk: entry at [format %.1f $entry_x] um, $depth buffers to every column leaf and to the west strip"
  return $taps
}

# ----------------------------------------------------------------------------
# Clock nets for the tree builder
# ----------------------------------------------------------------------------
# The taps, the nets behind every clock gate, and fabric_clk. A gated net
# left out of the list gets no tree.
proc clock_trunk_tree_nets {taps} {
  set block [ord::get_db_block]
  set names [list fabric_clk]
  dict for {region net} $taps {
    lappend names [$net getName]
  }
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL"} {
        lappend names [$gated getName]
      }
    }
  }
  return [join $names " "]
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
# Mean arrival at the registers behind a net, through buffers and clock
# gates (late arrival at SS less the derate), by the walk of tile_clock.tcl
proc clock_trunk_register_mean {net} {
  set sum   0.0
  set count 0
  foreach term [clock_sinks_through_gates $net] {
    set sum [expr {$sum + [tile_clock_arrival [timer_pin $term]]}]
    incr count
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$sum / $count}]
}

# Taps and tile pins are padded with whole delay buffers until every tap's
# registers and every column's tile registers (pin plus the tile's own
# insertion delay) lie within one buffer of the latest, never past it.
proc balance_clock_taps {taps tile_insertion pass} {
  set pad_step 35.0
  set block [ord::get_db_block]
  for {set round 0} {$round < 16} {incr round} {
    estimate_parasitics -placement
    set arrivals [dict create]
    dict for {region net} $taps {
      set mean [clock_trunk_register_mean $net]
      if {$mean ne ""} {
        dict set arrivals tap_$region $mean
      }
    }
    foreach column {0 1 2 3 4 5 6 7} {
      set sum 0.0
      foreach row {n s} {
        set sum [expr {$sum + [tile_clock_arrival [get_pins u_tile_$row$column/core_clk]]}]
      }
      dict set arrivals tile_$column [expr {$sum / 2 + $tile_insertion}]
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set added 0
    dict for {key arrival} $arrivals {
      set pads [expr {int(($latest - $arrival) / $pad_step)}]
      for {set index 0} {$index < $pads} {incr index} {
        lassign [split $key _] kind region
        set name clock_htree_pad_${pass}_${kind}_${region}_${round}_$index
        set buffer [expr {$kind eq "tap" ? "clock_htree_tap_$region" : "clock_htree_tiles_$region"}]
        tile_clock_delay_before [[$block findInst $buffer] findITerm A] $name
      }
      if {$pads > 0} {
        incr added
      }
    }
    puts [format "clock_trunk: pass %d round %d, latest %.1f ps, %d branches padded" $pass $round $latest $added]
    if {$added == 0} {
      break
    }
  }
  dict for {key arrival} $arrivals {
    puts [format "clock_trunk: %-8s registers at %.1f ps" $key $arrival]
  }
}
