# ----------------------------------------------------------------------------
# groute.tcl  Global route on M2 to M7, then setup and hold repair
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/common/asap7.tcl
source $::env(FLOW_DIR)/top/views.tcl

set build_dir $::env(BUILD_DIR)
read_db $build_dir/8_cts.odb
set_top_parasitics

# The router takes its clock nets from the timer, so the SDC comes first
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Port buffers at their pins
# ----------------------------------------------------------------------------
# The placer draws each port buffer toward its loads, so the port itself
# drove the wire between (P10: 380 ps of slew at input861/A, a port load of
# 25 fF and 108 ps at dma_in_data[1]). Each input buffer is moved to its
# pin and drives that wire itself, where the repair can size it.
#
# Output buffers go to their pins too. Left by their drivers, they drove
# the wire to the pin themselves: in P17's global route, output1097, a
# BUFx2 190 um from res_out_data[175], gave 427.2 ps there, and 44 output
# ports ended over the 290 ps aim. repair_design does not buffer a net
# that ends at an output port: on P17's repaired database it counted 21
# such nets and inserted nothing. Moved to their pins in P11, the buffers
# took the long wire at their inputs behind drivers that the repair did not
# size (sign-off: 488.9 ps at output1417/A); since P12 the drivers step
# below upsizes such drivers, and repair_design buffers the wire, which no
# longer ends at a port.
set core [$block getCoreArea]
set moved_buffers 0
foreach inst [$block getInsts] {
  if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] != 1} {
      continue
    }
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved_buffers
  }
}
detailed_placement -max_displacement {2000 400}
check_placement -verbose
puts "groute: $moved_buffers port buffers moved to their pins"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Signals on M2 to M7 (M1 serves pin access only), clocks on M4 to M7, the
# layers whose resistance the trees were built for. M8 and M9 carry power
# only. The platform's reserve of a quarter of M3 to M5 is kept for pin
# access.
set_dont_use $dont_use_cells
source $::env(FLOW_DIR)/top/hold_cells.tcl
unset_dont_use $hold_cells
source $::env(FLOW_DIR)/top/hold_repair.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M3-M5 0.25

# M2 keeps half its tracks for pin access. The first detailed route of
# the top (P7) left 9,000 of its 15,749 markers on M2, most of them
# end-of-line keep-outs beside pins, while M4 ran at a fifth of its
# capacity.
set_global_routing_layer_adjustment M2 0.50

# M6 and M7 hold no pins of the top's cells, so they keep no reserve. P8
# left 32 of its 39 overflows on M6 over the column 6 SRAMs, and P9 13 of
# its 16 over the SRAMs of columns 5 and 6 at a reserve of 5%, each of one
# track, where M6 is the only free level layer; the straps are blockages
# to the router already.
set_global_routing_layer_adjustment M6-M7 0.0

# Ten rounds of overflow removal: in P4 each round took three minutes, and
# twenty of them left 16 overflows, among them a pin of an SRAM edge in a
# gcell of no capacity, which no round can clear.
# The router writes its congestion report only when there is congestion,
# so an old report is removed first
file delete -force $build_dir/reports/9_congestion.rpt $build_dir/reports/10_congestion_design.rpt \
  $build_dir/reports/10_congestion_drivers.rpt $build_dir/reports/10_congestion_timing.rpt \
  $build_dir/reports/10_congestion_hold.rpt

pin_access
global_route \
  -congestion_report_file $build_dir/reports/9_congestion.rpt \
  -congestion_iterations  10 \
  -allow_congestion \
  -verbose

estimate_parasitics -global_routing
report_stage_slack

# ----------------------------------------------------------------------------
# Nets across the band
# ----------------------------------------------------------------------------
# A level cut through the middle of each feature SRAM pair counts the nets
# whose routes cross it, by layer. Over an SRAM only M5 to M7 are free, so
# long level runs there take M6 (M5 and M7 are upright), or the strips
# above and below the SRAMs on M2 and M4.
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

set band_low  1e9
set band_high 0
set cuts {}
foreach inst [$block getInsts] {
  if {[regexp {^u_col([0-7])/u_fb/u_ram$} [$inst getName] -> column]} {
    set box [$inst getBBox]
    lappend cuts [list $column [expr {([$box xMin] + [$box xMax]) / 2}]]
    set band_low  [expr {min($band_low, [$box yMin])}]
    set band_high [expr {max($band_high, [$box yMax])}]
  }
}
set band_low  [expr {$band_low - round(8.0 * $dbu)}]
set band_high [expr {$band_high + round(8.0 * $dbu)}]

set crossings [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box yMax] <= $band_low || [$box yMin] >= $band_high} {
      continue
    }
    set layer [[$guide getLayer] getName]
    foreach cut $cuts {
      lassign $cut column x
      if {[$box xMin] < $x && [$box xMax] > $x} {
        dict set crossings $column $layer [$net getName] 1
      }
    }
  }
}

set report [open $build_dir/reports/9_band_cuts.txt w]
puts $report "# Generated by flow/top/groute.tcl"
puts $report [format "Band from %.1f to %.1f um; nets crossing a cut through FB of each column, by layer" \
  [um $band_low] [um $band_high]]
set layers {M2 M3 M4 M5 M6 M7}
puts $report [format "%-8s %8s %s" column "x um" [join [lmap l $layers {format %6s $l}] " "]]
foreach cut [lsort -integer -index 0 $cuts] {
  lassign $cut column x
  set row {}
  foreach layer $layers {
    set count 0
    if {[dict exists $crossings $column $layer]} {
      set count [dict size [dict get $crossings $column $layer]]
    }
    lappend row [format %6d $count]
  }
  puts $report [format "%-8s %8.1f %s" $column [um $x] [join $row " "]]
}
set m6_tracks [expr {int(($band_high - $band_low) / double($dbu) / 0.064)}]
puts $report "M6 tracks across the band height: $m6_tracks, before supply straps"
close $report
puts [exec cat $build_dir/reports/9_band_cuts.txt]

save_stage $build_dir/9_groute.odb

# Repair needs a route free of overflow: the stage stops here otherwise,
# with the database saved for the congestion map.
proc overflow_count {path} {
  if {![file exists $path]} {
    return 0
  }
  set file [open $path]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}
set overflows [overflow_count $build_dir/reports/9_congestion.rpt]
puts "groute: $overflows gcells over capacity"
if {$overflows > 0} {
  error "groute: $overflows gcells over capacity, see reports/9_congestion.rpt"
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Slew and capacitance, then setup, each followed by a legal placement and
# a route of the nets that moved.
global_route -start_incremental
# Limits at 90%, for what detailed routing adds to the global routes
repair_design -slew_margin 10
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/10_congestion_design.rpt

# Drivers of nets still over the limit are upsized, with 30 ps kept for
# the routed wires (P10: 18 violators after this stage, 259 at sign-off)
source $::env(FLOW_DIR)/top/drivers.tcl
estimate_parasitics -global_routing
set_max_transition 290 [current_design]
global_route -start_incremental
upsize_slew_drivers 3 global_routing
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/10_congestion_drivers.rpt

# Each resized cell marks its nets' parasitics invalid, and an estimate
# from global routes leaves that mark, so that the next repair stops with
# EST-0104. A placement estimate clears it first.
estimate_parasitics -placement

# Setup, then hold, each to the margin that P13's extracted timing took
# back from its global-route timing (hold_repair.tcl). P13 repaired only
# setup here, to 5 ps: its extracted top then read -58.4 ps of setup at SS
# and had 856 hold endpoints within 10 ps at FF, and the first ECO round
# changed 1,110 cells. Hold keeps the setup margin, so that an endpoint
# short of both is left to the ECO, and its buffers are capped.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin_routed -repair_tns 50 -verbose
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/10_congestion_timing.rpt

estimate_parasitics -placement
estimate_parasitics -global_routing
report_stage_slack
set hold_before [sta::worst_slack -min -corner fast]
set tile_clock_pins [set_tile_hold_margin 8.0]
puts [format "repair: hold WNS at FF %.1f ps, %.1f ps with the tiles' margin" \
        $hold_before [sta::worst_slack -min -corner fast]]
global_route -start_incremental
repair_hold $hold_margin_routed $setup_margin_routed 1.0 1
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/10_congestion_hold.rpt
unset_clock_uncertainty -hold $tile_clock_pins

check_placement -verbose
estimate_parasitics -global_routing
report_stage_slack
puts [format "setup WNS %.1f ps (fast); hold WNS %.1f ps, TNS %.1f ps (slow), TNS %.1f ps (fast)" \
  [sta::worst_slack -max -corner fast] [sta::worst_slack -min -corner slow] \
  [sta::total_negative_slack -min -corner slow] [sta::total_negative_slack -min -corner fast]]
report_check_types -max_slew -max_capacitance -max_fanout -violators

set overflows [expr {[overflow_count $build_dir/reports/10_congestion_design.rpt] \
                     + [overflow_count $build_dir/reports/10_congestion_drivers.rpt] \
                     + [overflow_count $build_dir/reports/10_congestion_timing.rpt] \
                     + [overflow_count $build_dir/reports/10_congestion_hold.rpt]}]
# The repair's moves can crowd a few gcells again (P9: GRT-0116 after the
# setup repair). They are counted here and left to the detailed router.
puts "repair: $overflows gcells over capacity after the incremental routes"
save_stage $build_dir/10_repair.odb
