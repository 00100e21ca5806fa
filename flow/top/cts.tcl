# ----------------------------------------------------------------------------
# cts.tcl  Top clock trunk, trees, SRAM clocks and repair
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/common/asap7.tcl
source $::env(FLOW_DIR)/top/views.tcl

set build_dir $::env(BUILD_DIR)
open_top_stage $build_dir/7_place.odb $::env(SDC_FILE)
set_dont_use $dont_use_cells
estimate_parasitics -placement

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder puts SRAMs and tiles on one macro tree, which clocks the
# SRAMs far ahead of the registers that feed and read them. The SRAM clock
# pins are taken off core_clk here and joined to leaves of the register
# tree once it is built.
# Clock pins of the macros whose master matches a pattern, taken off
# core_clk; the count found must be the one expected
proc detach_macro_clock_pins {pattern pin_name expected} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      set pin [$inst findITerm $pin_name]
      if {[[$pin getNet] getName] ne "core_clk"} {
        error "cts: [$inst getName] is not clocked by core_clk"
      }
      $pin disconnect
      lappend pins $pin
    }
  }
  if {[llength $pins] != $expected} {
    error "cts: [llength $pins] $pattern clock pins found, $expected expected"
  }
  return $pins
}

set sram_pins [detach_macro_clock_pins fakeram* clk 34]

# ----------------------------------------------------------------------------
# Tile clock pins off the tree
# ----------------------------------------------------------------------------
# Left on core_clk, the tiles form the builder's macro tree, which takes
# the clock gates with it: run P7 reached 1.2 ns of insertion with 268 ps
# of spread. They hang on the central trunk's column leaves instead,
# behind a buffer of their own.
source $::env(FLOW_DIR)/top/tile_clock.tcl

set tile_pins [detach_macro_clock_pins gnn_tile core_clk 16]

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# core_clk reaches the clock gates and the free registers, fabric_clk
# only the west strip. Every level is BUFx12, as in the tile.
# Central trunk to the column taps, then a tree below each tap
source $::env(FLOW_DIR)/top/clock_trunk.tcl
set taps [build_clock_trunk $tile_pins]

set gate_clocks [dict create]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict set gate_clocks [$inst getName] [[[$inst findITerm CLK] getNet] getName]
  }
}

repair_clock_inverters

clock_tree_synthesis \
  -clk_nets               [clock_trunk_tree_nets $taps] \
  -root_buf               BUFx12_ASAP7_75t_R \
  -buf_list               BUFx12_ASAP7_75t_R \
  -sink_clustering_enable \
  -repair_clock_nets

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------
# Each SRAM takes the nearest leaf net of core_clk that drives registers
# and reaches the port through buffers only, so that it is clocked with
# the registers around it.
set leaves  {}
set pending [list [$block findNet core_clk]]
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
  if {$registers > 0 && $driver ne ""} {
    lassign [$driver getLocation] x y
    lappend leaves [list $net $x $y]
  }
}
puts "cts: [llength $leaves] register leaves of core_clk free of clock gates"

# The builder can leave a clock gate's clock pin unconnected (P9: the
# sequencer's skid gate, 38 registers without a clock). Such a gate joins
# the clock net of the nearest gate that kept its clock, so that it sits
# at the same level of the tree.
set lost_gates {}
set kept_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    if {[[$inst findITerm CLK] getNet] eq "NULL"} {
      lappend lost_gates $inst
    } elseif {[string match clock_htree_tap_* [dict get $gate_clocks [$inst getName]]]} {
      lappend kept_gates $inst
    }
  }
}
foreach inst $lost_gates {
  if {![string match clock_htree_tap_* [dict get $gate_clocks [$inst getName]]]} {
    error "cts: [$inst getName] lost its clock [dict get $gate_clocks [$inst getName]]"
  }
  lassign [$inst getLocation] x y
  set best     ""
  set distance 1e18
  foreach gate $kept_gates {
    lassign [$gate getLocation] gate_x gate_y
    set d [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
    if {$d < $distance} {
      set best     $gate
      set distance $d
    }
  }
  [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
  puts [format "cts: %s lost its clock in the tree builder, joined to the clock of %s" [$inst getName] [$best getName]]
}

foreach pin $sram_pins {
  lassign [$pin getAvgXY] found pin_x pin_y
  set best     ""
  set distance 1e18
  foreach leaf $leaves {
    lassign $leaf net x y
    set d [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$d < $distance} {
      set best     $net
      set distance $d
    }
  }
  $pin connect $best
  puts [format "cts: %-24s on %-20s %6.1f um from its driver" [[$pin getInst] getName] [$best getName] \
    [expr {$distance / double([$block getDbUnitsPerMicron])}]]
}

# Tree buffers onto legal sites
detailed_placement
optimize_mirroring
check_placement -verbose
save_stage $build_dir/8_1_cts.odb

# ----------------------------------------------------------------------------
# Port budgets after the tree
# ----------------------------------------------------------------------------
# The SDC is read again with the tree built, so that port delays count from
# the mean arrival at the registers. Wires are estimated before and after.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# The tiles' pins are clocked early by the tile's own insertion delay at
# the slow corner, the mean of its view's early and late clock tree paths.
set tile_view [open $::env(TILE_LIB_SLOW)]
set tile_insertion [regexp -all -inline {_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} [read $tile_view]]
close $tile_view
if {[llength $tile_insertion] != 4} {
  error "cts: no clock tree paths in the tile's slow view"
}
set tile_insertion [expr {([lindex $tile_insertion 1] + [lindex $tile_insertion 3]) / 2.0}]
puts [format "cts: tile insertion delay %.1f ps" $tile_insertion]

set register_root_net [$block findNet core_clk]

# Long leaf wires cut first, since the gates are balanced against the
# registers behind them
source $::env(FLOW_DIR)/top/sram_clock.tcl
source $::env(FLOW_DIR)/top/clock_wires.tcl
split_long_trunks [$block findNet core_clk] 100.0
buffer_long_clock_nets [$block findNet core_clk] 45.0 0

# Clock gates next, since they set the registers' mean arrival
source $::env(FLOW_DIR)/top/gate_clock.tcl
balance_clock_taps $taps $tile_insertion 0
for {set pass 0} {$pass < 2} {incr pass} {
  if {[balance_clock_gates $register_root_net 25.0 $pass] == 0} {
    break
  }
}
balance_clock_taps $taps $tile_insertion 1

# Each SRAM gets a clock buffer of its own, on the tree net that brings it
# nearest the registers' mean arrival. The gates that moved up their
# branch left long wires, which are cut again.
buffer_sram_clocks $sram_pins $register_root_net 20.0 0.5 25.0 200.0
buffer_long_clock_nets [$block findNet core_clk] 45.0 1
balance_port_registers $register_root_net 20.0 0.5 40.0

# ----------------------------------------------------------------------------
# Long wires
# ----------------------------------------------------------------------------
# The port buffers of the tiles' scan chains stand beside the tiles, up to
# 1,000 um from their ports on the east edge, and drove those wires
# unbuffered (P9 after the tree: scan_out[29] at 3,461 ps of slew and
# -533 ps of slack). Wires are cut at 200 um.
estimate_parasitics -placement
repair_design -max_wire_length 200 -slew_margin 20
source $::env(FLOW_DIR)/top/drivers.tcl
upsize_slew_drivers 3 placement

detailed_placement
optimize_mirroring
check_placement -verbose
save_stage $build_dir/8_2_cts_tiles.odb
if {[info exists ::env(CTS_STOP_AFTER_TREE)]} {
  exit
}
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_latency -clock core_clk
report_clock_latency -clock fabric_clk
report_stage_slack

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------
# Hold is repaired with 10 ps to spare at the fast corner, which routing
# and extraction take back in part. The chains cross between clock gate
# branches about 250 times each, and the branches spread by about 200 ps,
# so hold takes more than the default cap of a fifth of the cells in
# buffers (RSZ-0060 at 11,127).
source $::env(FLOW_DIR)/top/hold_cells.tcl
unset_dont_use $hold_cells
repair_timing -setup_margin 10 -hold_margin 10 -repair_tns 50 -max_buffer_percent 60 -verbose

# Hold buffers crowd the sequencer's rows at the band centre, where the
# default reach of 27 um left two flops without a site (DPL-0036).
detailed_placement -max_displacement {2000 400}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_slack
save_stage $build_dir/8_cts.odb
