# ----------------------------------------------------------------------------
# gate_clock.tcl  Clock gates moved to the free registers' arrival
# ----------------------------------------------------------------------------
# Sourced by cts.tcl after tile_clock.tcl, with propagated clocks. The tree
# builder balances the clock gates' clock pins against the free registers
# and leaves out the gate and the tree behind it, so gated registers came
# about 300 ps after the free ones (P9 trial), and scan shift between the
# two groups took 15,130 hold buffers. Each gate is moved up its branch to
# the net that brings its registers closest to the free registers' mean,
# and the delay buffers that drove it alone are removed.

# clock_sinks and timer_pin come from tile_clock.tcl

proc mean_term_arrival {terms} {
  set sum 0.0
  foreach term $terms {
    set sum [expr {$sum + [tile_clock_arrival [timer_pin $term]]}]
  }
  return [expr {$sum / [llength $terms]}]
}

# Buffer driving a net, or "" if a port or another cell drives it
proc clock_buffer_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set inst [$term getInst]
      if {[string match BUF* [[$inst getMaster] getName]] &&
          ![string match clock_htree_* [$inst getName]]} {
        return $inst
      }
      return ""
    }
  }
  return ""
}

# Buffers left without a load are removed, up the branch
proc remove_dead_clock_buffers {net} {
  set removed 0
  while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set driver [clock_buffer_driver $net]
    if {$driver eq ""} {
      break
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

proc balance_clock_gates {root_net tolerance pass} {
  global tile_clock_delay
  estimate_parasitics -placement
  set free_mean [mean_term_arrival [clock_sinks $root_net]]
  puts [format "gate_clock: free registers at %.1f ps" $free_mean]

  set block   [ord::get_db_block]
  set moved   0
  set padded  0
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set net       [$clock_pin getNet]
    set gated     [clock_sinks [[$inst findITerm GCLK] getNet]]
    if {$net eq "NULL" || [llength $gated] == 0} {
      continue
    }
    set clocks [get_property [timer_pin $clock_pin] clocks]
    if {[llength $clocks] != 1 || [get_property [lindex $clocks 0] name] ne "core_clk"} {
      continue
    }
    set pin_arrival [tile_clock_arrival [timer_pin $clock_pin]]
    set offset      [expr {[mean_term_arrival $gated] - $free_mean}]

    if {$offset > $tolerance} {
      # Up the branch to the net whose arrival brings the offset nearest 0
      set best     $net
      set best_gap $offset
      set current  $net
      while {1} {
        set driver [clock_buffer_driver $current]
        if {$driver eq ""} {
          break
        }
        set current [[$driver findITerm A] getNet]
        if {$current eq "NULL"} {
          break
        }
        set arrival [tile_clock_arrival [timer_pin [$driver findITerm A]]]
        set gap     [expr {$offset - ($pin_arrival - $arrival)}]
        if {abs($gap) < abs($best_gap)} {
          set best     $current
          set best_gap $gap
        }
        if {$gap < 0} {
          break
        }
      }
      if {$best ne $net} {
        $clock_pin disconnect
        $clock_pin connect $best
        incr removed [remove_dead_clock_buffers $net]
        incr moved
      }
    } elseif {$offset < -$tolerance} {
      for {set count 0} {$count < max(1, int(-$offset / 35))} {incr count} {
        tile_clock_delay_before $clock_pin gate_clock_delay_${pass}_${padded}_$count
      }
      incr padded
    }
  }
  puts "gate_clock: $moved gates moved up their branch, $removed buffers removed, $padded gates delayed"
  return [expr {$moved + $padded}]
}
