# ----------------------------------------------------------------------------
# sram_clock.tcl  SRAM clock buffers at the registers' mean arrival
# ----------------------------------------------------------------------------
# Sourced by cts.tcl once the trunk and the register trees are built.
# Hung on a register leaf, a far SRAM's clock pin took the leaf's wire:
# in P9's sign-off u_col7/u_wb saw 546 ps of slew and 241 ps of wire delay
# at SS, so its read path missed setup and its inputs missed hold. Each
# SRAM now gets a buffer of its own beside its clock pin. The buffer's
# input joins the tree net whose arrival, with the wire to the buffer and
# the buffer itself, comes nearest the mean arrival of the registers.

set sram_clock_buffer BUFx12_ASAP7_75t_R

# Nets of the register tree, reached from its root through buffers alone,
# with the driver's location and output arrival. Only nets that a tree
# buffer drives are taken, and none that clocks a gate, so that the gates'
# balance holds; the trunk is left out for the same reason.
proc sram_clock_tree_nets {root_net} {
  set nets {}
  foreach net [lindex [clock_tree_walk $root_net 0 {^(sram_clock_|clock_htree_tiles_)}] 0] {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "" || ![string match BUFx12_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set gates 0
    foreach term [$net getITerms] {
      if {[string match ICG* [[[$term getInst] getMaster] getName]]} {
        incr gates
      }
    }
    if {$gates == 0} {
      lassign [[$driver getInst] getLocation] x y
      lappend nets [list $net $x $y [tile_clock_arrival [timer_pin $driver]]]
    }
  }
  return $nets
}

# Candidate nets by predicted arrival at the SRAM, nearest the target
# first. The prediction is the driver's arrival, the wire at the given
# delay per um and the buffer.
proc sram_clock_candidates {nets pin_x pin_y target delay_per_um buffer_delay reach} {
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  set ranked {}
  foreach candidate $nets {
    lassign $candidate net x y arrival
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$distance > $reach} {
      continue
    }
    set predicted [expr {$arrival + $delay_per_um * $distance + $buffer_delay}]
    lappend ranked [list [expr {abs($predicted - $target)}] $net $distance $arrival]
  }
  return [lsort -real -index 0 $ranked]
}

proc sram_clock_offset {pin mean} {
  return [expr {[tile_clock_arrival [timer_pin $pin]] - $mean}]
}

proc buffer_sram_clocks {sram_pins root_net window delay_per_um buffer_delay reach} {
  global sram_clock_buffer
  set block [ord::get_db_block]

  # A buffer beside each clock pin, on the best predicted net
  estimate_parasitics -placement
  set mean    [register_mean_arrival]
  set nets    [sram_clock_tree_nets $root_net]
  set buffers [dict create]
  foreach pin $sram_pins {
    set inst [$pin getInst]
    lassign [$pin getAvgXY] found pin_x pin_y
    if {!$found} {
      error "sram_clock: [$inst getName]/clk has no shape"
    }
    set ranked [sram_clock_candidates $nets $pin_x $pin_y $mean $delay_per_um $buffer_delay $reach]
    if {[llength $ranked] == 0} {
      error "sram_clock: no tree net within $reach um of [$inst getName]"
    }
    lassign [lindex $ranked 0] error input distance arrival
    set name   sram_clock_[string map {/ _} [$inst getName]]
    set output [tile_clock_net ${name}_net]
    $pin disconnect
    $pin connect $output
    set buffer [tile_clock_stage $name $sram_clock_buffer $pin_x $pin_y $input $output]
    dict set buffers [$inst getName] [list $pin $buffer $pin_x $pin_y $distance $arrival]
  }

  # The wire delay per um that the first choice shows, as a median
  estimate_parasitics -placement
  set slopes {}
  dict for {name entry} $buffers {
    lassign $entry pin buffer pin_x pin_y distance arrival
    if {$distance > 20.0} {
      set measured [expr {[sram_clock_offset $pin $mean] + $mean}]
      lappend slopes [expr {($measured - $arrival - $buffer_delay) / $distance}]
    }
  }
  if {[llength $slopes] > 0} {
    set delay_per_um [lindex [lsort -real $slopes] [expr {[llength $slopes] / 2}]]
  }
  puts [format "sram_clock: %.2f ps a um of wire to the buffers" $delay_per_um]

  # An SRAM outside the window tries the next best nets, one at a time
  dict for {name entry} $buffers {
    lassign $entry pin buffer pin_x pin_y
    set input  [$buffer findITerm A]
    set best   [$input getNet]
    set offset [sram_clock_offset $pin $mean]
    if {abs($offset) <= $window} {
      continue
    }
    set ranked [sram_clock_candidates $nets $pin_x $pin_y $mean $delay_per_um $buffer_delay $reach]
    foreach candidate [lrange $ranked 0 5] {
      set net [lindex $candidate 1]
      if {$net eq [$input getNet]} {
        continue
      }
      $input disconnect
      $input connect $net
      estimate_parasitics -placement
      set trial [sram_clock_offset $pin $mean]
      if {abs($trial) < abs($offset)} {
        set best   $net
        set offset $trial
      }
      if {abs($offset) <= $window} {
        break
      }
    }
    if {[$input getNet] ne $best} {
      $input disconnect
      $input connect $best
    }
  }

  estimate_parasitics -placement
  set mean [register_mean_arrival]
  set late 0
  dict for {name entry} $buffers {
    lassign $entry pin buffer
    set offset [sram_clock_offset $pin $mean]
    if {abs($offset) > $window} {
      incr late
    }
    puts [format "sram_clock: %-22s %+6.1f ps from the mean, on %s" $name $offset \
      [[[$buffer findITerm A] getNet] getName]]
  }
  puts "sram_clock: [dict size $buffers] SRAM clock buffers, $late outside $window ps"
}
