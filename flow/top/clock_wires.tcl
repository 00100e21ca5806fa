# ----------------------------------------------------------------------------
# clock_wires.tcl  Buffers at the far end of long clock wires
# ----------------------------------------------------------------------------
# Sourced by cts.tcl. P9's sign-off found 230 clock pins over the 60 ps
# slew limit at TT, up to 266 ps, on nets whose sinks lay 130 to 320 um
# from their driver: leaves of the sparse top registers, clock gates moved
# up their branch, and the delay buffers beside them. On every clock net
# but the trunk, the register and clock gate pins farther than the
# reach from the driver are moved behind one buffer at their centre. Tree
# buffers are left alone, since their trunks are long by design and each
# new level would add its delay to the whole tree (a trial that buffered
# them too put 380 ps on the registers' mean arrival). Tiles and SRAMs
# have clock buffers of their own.

proc clock_net_sinks {net} {
  set sinks {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend sinks $term
    }
  }
  return $sinks
}

# clock_network_nets comes from tile_clock.tcl

# Sinks in groups whose bounding box spans no more than span (dbu, x plus
# y), taken in order of x: one buffer at the centroid of all far sinks of
# a net left P12's clock_wire_1_15 at x = 138 um driving sinks at 79 and
# 330 um, 41 fF of wire and 150 ps of slew at TT on the far register
proc clock_sink_groups {terms span} {
  set placed {}
  foreach term $terms {
    lassign [$term getAvgXY] found x y
    lappend placed [list $x $y $term]
  }
  set groups {}
  set group  {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $placed]] {
    lassign $item x y term
    if {[llength $group] > 0} {
      set x0 [expr {min($gx0, $x)}]
      set x1 [expr {max($gx1, $x)}]
      set y0 [expr {min($gy0, $y)}]
      set y1 [expr {max($gy1, $y)}]
      if {($x1 - $x0) + ($y1 - $y0) > $span} {
        lappend groups $group
        set group {}
      }
    }
    if {[llength $group] == 0} {
      lassign [list $x $x $y $y] gx0 gx1 gy0 gy1
    }
    set gx0 [expr {min($gx0, $x)}]
    set gx1 [expr {max($gx1, $x)}]
    set gy0 [expr {min($gy0, $y)}]
    set gy1 [expr {max($gy1, $y)}]
    lappend group $term
  }
  if {[llength $group] > 0} {
    lappend groups $group
  }
  return $groups
}

proc buffer_long_clock_nets {root_net reach pass} {
  global sram_clock_buffer
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set limit [expr {$reach * $dbu}]
  set added 0
  foreach net [clock_network_nets $root_net] {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "" || [string match clock_htree_* [[$driver getInst] getName]]} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    foreach term [clock_net_sinks $net] {
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(SDF|DFF|ICG)} $master] || [[$term getMTerm] getName] ne "CLK"} {
        continue
      }
      lassign [$term getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $limit} {
        lappend far $term
      }
    }
    foreach group [clock_sink_groups $far [expr {2 * $limit}]] {
      set sum_x 0.0
      set sum_y 0.0
      foreach term $group {
        lassign [$term getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set name   clock_wire_${pass}_$added
      set output [tile_clock_net ${name}_net]
      foreach term $group {
        $term disconnect
        $term connect $output
      }
      tile_clock_stage $name $sram_clock_buffer [expr {$sum_x / [llength $group]}] \
        [expr {$sum_y / [llength $group]}] $net $output
      incr added
    }
  }
  puts "clock_wires: $added buffers for sinks beyond $reach um"
  return $added
}

# ----------------------------------------------------------------------------
# Long trunks
# ----------------------------------------------------------------------------
# A tree buffer can drive a row of leaf buffers strung along a strip (P10:
# clkbuf_3_2_2 with 13 leaves over 145 um of the west strip and 41 fF of
# wire, 179 ps into leaf_35). The wire delay of such a trunk does not shrink
# at FF as the cells do, so its leaves arrive late there, and they held
# the ingress registers. A trunk longer than the span is split in two
# along its longer side, each half behind a buffer at its centre.
proc split_long_trunks {root_net span} {
  global sram_clock_buffer
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set split 0
  foreach net [clock_network_nets $root_net] {
    set driver ""
    set sinks  {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      } elseif {[string match BUF* [[[$term getInst] getMaster] getName]]} {
        lappend sinks $term
      } else {
        set sinks {}
        break
      }
    }
    if {$driver eq "" || [llength $sinks] < 4 ||
        ![string match clkbuf_* [[$driver getInst] getName]]} {
      continue
    }
    set points {}
    foreach term $sinks {
      lassign [$term getAvgXY] found x y
      lappend points [list $term $x $y]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {($width + $height) / double($dbu) <= $span} {
      continue
    }
    set axis   [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set half   [expr {[llength $sorted] / 2}]
    foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
      set name   clock_trunk_$split
      set output [tile_clock_net ${name}_net]
      set sum_x  0.0
      set sum_y  0.0
      foreach point $group {
        lassign $point term x y
        $term disconnect
        $term connect $output
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      tile_clock_stage $name $sram_clock_buffer [expr {$sum_x / [llength $group]}] \
        [expr {$sum_y / [llength $group]}] $net $output
      incr split
    }
  }
  puts "clock_wires: $split buffers on trunks longer than $span um"
  return $split
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Port budgets count from the registers' mean arrival, so each register on
# a port path must be clocked near it (P9's sign-off: two of 566 at 55 to
# 64 ps against 50). A port register on the free register tree that lies
# outside the window moves to the tree net nearby whose arrival, with the
# wire at the given delay per um, comes nearest the mean.
proc port_register_pins {} {
  set pins [dict create]
  set ports [all_inputs -no_clocks]
  foreach path_end [find_timing_paths -from $ports -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    if {![get_property $pin is_port]} {
      dict set pins [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach path_end [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path_end startpoint]
    if {![get_property $pin is_port]} {
      dict set pins [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  return [dict keys $pins]
}

# Arrival of a clock pin's rising edge at each corner, midway between the
# early and the late path, in ps
proc clock_corner_arrivals {pin} {
  get_property $pin arrival_max_rise
  set vertex [lindex [$pin vertices] 0]
  set times  [dict create]
  foreach side {max min} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      lassign [$path tag] index corner edge clock
      if {$clock eq "core_clk"} {
        dict lappend times $corner [$path arrival]
      }
    }
    $paths finish
  }
  set arrivals [dict create]
  dict for {corner values} $times {
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    dict set arrivals $corner [expr {1e12 * ($low + $high) / 2}]
  }
  return $arrivals
}

# Mean arrival at the top's own core_clk registers at each corner
proc register_corner_means {} {
  set sums  [dict create]
  set count 0
  foreach pin [all_registers -clock_pins] {
    set reference [get_property [get_cells -of_objects $pin] ref_name]
    if {$reference eq "gnn_tile" || [string match fakeram* $reference]} {
      continue
    }
    set arrivals [clock_corner_arrivals $pin]
    if {[dict size $arrivals] == 0} {
      continue
    }
    dict for {corner arrival} $arrivals {
      if {![dict exists $sums $corner]} {
        dict set sums $corner 0.0
      }
      dict set sums $corner [expr {[dict get $sums $corner] + $arrival}]
    }
    incr count
  }
  if {$count == 0} {
    error "clock_wires: no core_clk register"
  }
  return [dict map {corner sum} $sums {expr {$sum / $count}}]
}

# The largest distance from the mean over the corners
proc port_register_offset {pin means} {
  set worst 0.0
  dict for {corner arrival} [clock_corner_arrivals $pin] {
    set offset [expr {$arrival - [dict get $means $corner]}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return $worst
}

# Wire delay dominates some leaves more than others, and a leaf with more
# wire arrives later at FF than at SS (P10: u_skid's capture registers
# 23 ps early at SS and 43 ps late at FF, which took 80 ps of the ingress
# hold window). So a port register is judged at every corner. It moves to
# the tree net nearby whose predicted arrival, the driver's own at each
# corner and the wire at the given delay per um, lies nearest the mean at
# its worst corner. A move that measures worse afterwards is undone.
proc balance_port_registers {root_net window delay_per_um reach} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  estimate_parasitics -placement
  set means [register_corner_means]
  set wire  [dict create slow $delay_per_um fast [expr {$delay_per_um * [dict get $means fast] / [dict get $means slow]}]]

  set candidates {}
  foreach candidate [sram_clock_tree_nets $root_net] {
    set net    [lindex $candidate 0]
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    lassign [$driver getAvgXY] found x y
    lappend candidates [list $net $x $y [clock_corner_arrivals [timer_pin $driver]]]
  }

  set tree [dict create]
  foreach candidate $candidates {
    dict set tree [[lindex $candidate 0] getName] 1
  }

  # Only leaf nets take a port register: on a trunk, which drives buffers,
  # the register takes the trunk's slew (P12: u_col2/weight_read_q moved to
  # clock_trunk_5_net, 41 fF of wire, 102 ps of slew at TT)
  set leaves {}
  foreach candidate $candidates {
    set leaf 1
    foreach term [clock_net_sinks [lindex $candidate 0]] {
      if {[string match BUF* [[[$term getInst] getMaster] getName]]} {
        set leaf 0
        break
      }
    }
    if {$leaf} {
      lappend leaves $candidate
    }
  }
  set candidates $leaves

  set moves [dict create]
  foreach name [port_register_pins] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set term [$inst findITerm CLK]
    if {[$term getNet] eq "NULL" || ![dict exists $tree [[$term getNet] getName]]} {
      continue
    }
    set offset [port_register_offset [timer_pin $term] $means]
    if {abs($offset) <= $window} {
      continue
    }
    lassign [$term getAvgXY] found pin_x pin_y
    set best  ""
    set error [expr {abs($offset)}]
    foreach candidate $candidates {
      lassign $candidate net x y arrivals
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      if {$distance > $reach || $net eq [$term getNet]} {
        continue
      }
      set worst 0.0
      dict for {corner arrival} $arrivals {
        set predicted [expr {$arrival + [dict get $wire $corner] * $distance - [dict get $means $corner]}]
        set worst [expr {max($worst, abs($predicted))}]
      }
      if {$worst < $error - 5.0} {
        set best  $net
        set error $worst
      }
    }
    if {$best ne ""} {
      dict set moves $name [list $term [$term getNet] $offset]
      $term disconnect
      $term connect $best
    }
  }

  estimate_parasitics -placement
  set kept 0
  dict for {name move} $moves {
    lassign $move term start before
    set after [port_register_offset [timer_pin $term] $means]
    if {abs($after) < abs($before)} {
      incr kept
      puts [format "clock_wires: %-50s %+6.1f ps, moved to %s (%+.1f ps)" $name $before [[$term getNet] getName] $after]
    } else {
      $term disconnect
      $term connect $start
    }
  }
  estimate_parasitics -placement
  puts "clock_wires: [dict size $moves] port registers outside $window ps at some corner with a better net, $kept moved"
}
