# ----------------------------------------------------------------------------
# hold_repair.tcl  Hold margins and repair steps before and after routing
# ----------------------------------------------------------------------------
# Sourced after hold_cells.tcl by the global-route stage and the ECO.

# Margins of the repairs before routing, from P13's slack per endpoint at
# global route (10_repair) against its extracted routed top (11_route).
# Hold at FF of the registers within 15 ps at global route moved by -23.3
# ps at the first percentile (1,349 endpoints), so hold is repaired to
# 25 ps. The tiles' input pins moved by -39.4 ps on average and -81.0 ps
# at the first percentile (251 pins), since their clock arrives later on
# extracted wires, so they are repaired to 80 ps. Setup at SS of the
# endpoints within 30 ps at global route moved by -31.0 ps at the fifth
# percentile (99 endpoints), so setup is repaired to 30 ps.
set hold_margin_routed  25.0
set hold_margin_tiles   80.0
set setup_margin_routed 30.0

# The tiles' extra hold margin is a hold uncertainty on their clock pins,
# the clock's own (8 ps in the SDC) plus the difference of the two margins,
# set for a repair and removed after it
proc set_tile_hold_margin {clock_uncertainty} {
  global hold_margin_routed hold_margin_tiles
  set pins [get_pins -quiet u_tile_*/core_clk]
  if {[llength $pins] != 16} {
    error "hold margins: [llength $pins] tile clock pins, 16 expected"
  }
  set_clock_uncertainty -hold [expr {$clock_uncertainty + $hold_margin_tiles - $hold_margin_routed}] $pins
  return $pins
}

# Hold endpoints that repair_timing leaves get delay cells on their data
# pin, one a pass, while setup at the pin keeps its margin. In P12,
# repair_timing -hold spent 1,810 iterations on u_skid/capture_valid_q
# (its input buffer drives the register's D pin alone) without inserting
# a buffer (RSZ-0064), and the ingress registers behind it were never
# taken. The cell is chosen by the slack to mend: HB1 for up to 20 ps,
# HB2 beyond.
#
# A delay cell costs setup its own delay at SS, whatever the slack it
# mends. On P17's global-route database the HB1 cells that this step had
# inserted took 29.5 to 62.9 ps at SS (median 40.7) and the HB2 cells 40.7
# to 86.1 ps (median 58.8), against 11.8 to 25.4 and 19.6 to 40.6 ps at FF;
# the guard of twice the slack to mend let them take setup from +21.4 ps
# to -22.5 ps (TNS -317.7 ps), and each of the 48 endpoints below 0 ps at
# SS lay behind one of them. Each cell is now charged its largest SS delay
# seen there, rounded up; where the HB2 that a slack asks for does not fit,
# an HB1 may, and mends part of it.
set hold_cell_setup_cost {HB1xp67_ASAP7_75t_R 65.0 HB2xp67_ASAP7_75t_R 90.0}

proc mend_hold_endpoints {hold_margin setup_margin passes limit {routed_estimates 0}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set mended 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set ends [find_timing_paths -path_delay min -slack_max $hold_margin -sort_by_slack \
                -group_path_count $limit -endpoint_path_count 1]
    # Path ends go stale once a cell is inserted, pins do not: read them all
    # first, then setup at each pin (a setup query also leaves them stale),
    # all before any cell goes in
    set found {}
    foreach path_end $ends {
      lappend found [list [get_property $path_end endpoint] [get_property $path_end slack]]
    }
    set checked {}
    foreach item $found {
      lassign $item pin slack
      set setup [get_property $pin slack_max]
      if {$setup eq "INF" || $setup eq ""} {
        set setup 1e6
      }
      lappend checked [list $pin [get_property $pin is_port] $slack $setup]
    }
    set inserted 0
    set skipped  0
    # Inside an incremental global route, each insert_buffer routes its
    # nets again at once (P15: FastRoute under every insertion, 18 minutes
    # into the first pass of 4,044 endpoints), so the cells go in on
    # placement estimates, and the routes of all new nets are made once,
    # by the next estimate from global routes. An ECO, timed on extracted
    # parasitics, keeps them.
    if {$routed_estimates} {
      estimate_parasitics -placement
    }
    foreach item $checked {
      lassign $item pin is_port slack setup
      if {$is_port} {
        incr skipped
        continue
      }
      # Setup at the pin must keep its margin after the cell's own delay at
      # the slow corner
      set need [expr {$hold_margin - $slack}]
      set cell [expr {$need > 20.0 ? "HB2xp67_ASAP7_75t_R" : "HB1xp67_ASAP7_75t_R"}]
      if {$setup - [dict get $::hold_cell_setup_cost $cell] < $setup_margin} {
        set cell HB1xp67_ASAP7_75t_R
      }
      if {$setup - [dict get $::hold_cell_setup_cost $cell] < $setup_margin} {
        puts [format "eco: hold at %s (%.1f ps) left, setup %.1f ps" [get_full_name $pin] $slack $setup]
        incr skipped
        continue
      }
      # A tile pin's net from its driver is held, so the cell goes in front
      # of the driver (P14: RSZ-3017 at u_tile_s6/ctl_shift[3])
      set load [sta::sta_to_db_pin $pin]
      if {[[$load getNet] isDoNotTouch]} {
        set load [held_net_driver_input [$load getNet]]
        if {$load eq ""} {
          puts "eco: hold at [get_full_name $pin] left, its held net has no buffer driver"
          incr skipped
          continue
        }
      }
      # At the pin, not the cell's origin, which on a tile lies far from it
      lassign [$load getAvgXY] located x y
      set load_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
      insert_buffer -load_pins [get_pins $load_name] -buffer_cell $cell \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name hold_mend_${pass}_$mended -net_name hold_mend_net_${pass}_$mended
      incr inserted
      incr mended
    }
    if {$routed_estimates} {
      estimate_parasitics -global_routing
    }
    puts "eco: hold mend pass $pass, [llength $found] endpoints within $hold_margin ps, $inserted delay cells, $skipped left"
    if {$inserted == 0} {
      break
    }
  }
  return $mended
}

# Input pin of the buffer that drives a held net, or "" if another cell
# drives it
proc held_net_driver_input {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set input [[$term getInst] findITerm A]
      if {$input ne "NULL" && [string match BUF* [[[$term getInst] getMaster] getName]]} {
        return $input
      }
    }
  }
  return ""
}

# The hold shortfall: the sum over endpoints below margin of how far below
# it they lie, in ps
proc hold_shortfall {hold_margin} {
  set sum 0.0
  set ends [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1]
  foreach path_end $ends {
    set sum [expr {$sum + $hold_margin - [get_property $path_end slack]}]
  }
  return [list [llength $ends] $sum]
}

# repair_timing -hold to a margin of 0 and up to a cap on its buffers, then
# delay cells on what it leaves, to the full margin. Asked for the margin
# itself, repair_timing spun in P15's second global-route attempt: every
# endpoint met hold by iteration 70 (+1.2 ps), and from there to iteration
# 420 and beyond it inserted and took back buffers at
# u_sequencer/last_node[5]/SI, which its setup margin would not let it
# raise to 25 ps.
#
# Uncapped, it does not end once it meets an endpoint that it cannot mend
# (RSZ-0064): on P13's global-route database with this file's
# margins it found 4,505 endpoints below 25 ps, had the endpoints below
# 0 ps at -460.1 ps in total by iteration 500 and no better after, and was
# still running after 4,320 iterations and 58 minutes; -max_passes 4 did
# not stop it. The buffer cap ends it with RSZ-0060, which is expected
# here, and an iteration cap where it spins on such endpoints without
# inserting: the trial gained nothing after iteration 500.
#
# The tiles' signal pins are left to the delay cells: the net from each
# pin's driver is held, so repair_timing cannot buffer it, and where such a
# pin is the worst endpoint it spins without end. In P15's first global
# route it stood 1,720 iterations at u_tile_s7/scan_in[1] (-1.5 ps) with no
# gain, adding a buffer every ten iterations or so, and -max_iterations
# does not bound the hold repair. Their hold checks are set aside for
# repair_timing alone. scan_en and test_mode, which each mode holds by case
# analysis, have no driver of their own and are not among them.
proc tile_signal_pins {} {
  set pins {}
  foreach pin [get_pins -quiet u_tile_*/*] {
    if {[get_property $pin direction] eq "input" && [get_property $pin name] ni {core_clk scan_en test_mode}} {
      lappend pins $pin
    }
  }
  if {[llength $pins] != 1840} {
    error "hold: [llength $pins] tile signal pins, 1840 expected"
  }
  return $pins
}

proc repair_hold {hold_margin setup_margin {buffer_percent 1.0} {routed_estimates 0}} {
  lassign [hold_shortfall $hold_margin] count shortfall
  puts [format "hold: %d endpoints below %.0f ps, shortfall %.1f ps" $count $hold_margin $shortfall]
  set tile_pins [tile_signal_pins]
  set_false_path -hold -to $tile_pins
  if {[catch {repair_timing -hold -hold_margin 0 -setup_margin $setup_margin \
                -max_buffer_percent $buffer_percent -max_iterations 1000 -verbose} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    puts "hold: repair_timing stopped at its cap of $buffer_percent% of the cells in buffers"
  }
  unset_path_exceptions -hold -to $tile_pins
  lassign [hold_shortfall $hold_margin] count shortfall
  puts [format "hold: after repair_timing, %d endpoints below %.0f ps, shortfall %.1f ps" $count $hold_margin $shortfall]
  mend_hold_endpoints $hold_margin $setup_margin 6 5000 $routed_estimates
  lassign [hold_shortfall $hold_margin] count shortfall
  puts [format "hold: after delay cells, %d endpoints below %.0f ps, shortfall %.1f ps" $count $hold_margin $shortfall]
}
