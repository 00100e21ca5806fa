# ----------------------------------------------------------------------------
# sram_clock.tcl  SRAM clock pins moved to the registers' mean arrival
# ----------------------------------------------------------------------------
# Sourced by groute.tcl before global routing, with propagated clocks.
# The tree stage hangs each SRAM on the register leaf whose buffer stands
# nearest, which clocked the far SRAMs up to 135 ps after the registers
# (P9 trial), mostly from the wire to the pin. Each SRAM outside the
# window is moved to the leaf whose arrival, with its wire estimated at
# the given delay per um, comes nearest the mean.

proc balance_sram_clocks {root_net window delay_per_um reach} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  estimate_parasitics -placement
  set mean [mean_term_arrival [clock_sinks $root_net]]

  # Register leaves: buffers that drive registers, with their output arrival
  set leaves  {}
  set pending [list $root_net]
  while {[llength $pending] > 0} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    set driver    ""
    foreach term [$net getITerms] {
      set inst   [$term getInst]
      set master [[$inst getMaster] getName]
      if {[$term isOutputSignal]} {
        set driver $inst
      } elseif {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        incr registers
      }
    }
    if {$registers > 0 && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      lassign [$driver getLocation] x y
      lappend leaves [list $net $x $y [tile_clock_arrival [timer_pin [$driver findITerm Y]]]]
    }
  }

  set moved 0
  foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
      continue
    }
    set pin    [$inst findITerm clk]
    set offset [expr {[tile_clock_arrival [timer_pin $pin]] - $mean}]
    if {abs($offset) <= $window} {
      continue
    }
    lassign [$pin getAvgXY] found pin_x pin_y
    set best  ""
    set error 1e18
    foreach leaf $leaves {
      lassign $leaf net x y arrival
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      if {$distance > $reach} {
        continue
      }
      set predicted [expr {$arrival + $delay_per_um * $distance - $mean}]
      if {abs($predicted) < $error} {
        set best  $net
        set error [expr {abs($predicted)}]
      }
    }
    if {$best ne "" && $best ne [$pin getNet] && $error < abs($offset)} {
      $pin disconnect
      $pin connect $best
      incr moved
      puts [format "sram_clock: %-22s %+6.1f ps, moved to %s (%+.1f ps expected)" \
        [$inst getName] $offset [$best getName] $error]
    }
  }
  return $moved
}
