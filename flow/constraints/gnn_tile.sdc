# ----------------------------------------------------------------------------
# gnn_tile.sdc  Tile constraints, functional and scan shift modes
# ----------------------------------------------------------------------------
# Units are ps and fF, as in the ASAP7 Liberty files.

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Sign-off sets SIGNOFF_MODE to func or shift. The flow leaves it unset and
# times the functional clock with scan_en and test_mode free, so that the
# shift paths get hold repair as well.
set tile_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set tile_mode $::env(SIGNOFF_MODE)
}
if {$tile_mode ni {flow func shift}} {
  error "gnn_tile.sdc: unknown mode $tile_mode"
}

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------
set core_period       1000
set core_setup_margin 30
set core_hold_margin  8
if {$tile_mode eq "shift"} {
  set core_period       10000
  set core_setup_margin 60
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $core_setup_margin [get_clocks core_clk]
set_clock_uncertainty -hold  $core_hold_margin  [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks core_clk]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------
set tile_inputs  [get_ports {core_clk core_rst_n op_* ctl_* drn_rd_* scan_en test_mode scan_in*}]
set tile_outputs [get_ports {drn_data* scan_out*}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $tile_inputs
set_load 4 $tile_outputs

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------
if {$tile_mode eq "func"} {
  # Functional mode holds scan_en and test_mode low, so every scan flop takes its data input.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$tile_mode eq "shift"} {
  # Shift mode holds scan_en and test_mode high, so every scan flop takes its scan input.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Delays count from the mean clock arrival at the tile's registers, so that
# the tile's own insertion delay does not eat into them.
source /opt/signoff/sdc.tcl
set tile_clock [at_mean_arrival core_clk]

if {$tile_mode eq "shift"} {
  # Scan shift at 100 MHz
  set_input_delay  {*}$tile_clock -max 4000 [get_ports {core_rst_n op_* ctl_* drn_rd_* scan_in*}]
  set_input_delay  {*}$tile_clock -min 0    [get_ports {core_rst_n op_* ctl_* drn_rd_* scan_in*}]
  set_output_delay {*}$tile_clock -max 4000 $tile_outputs
  set_output_delay {*}$tile_clock -min 0    $tile_outputs
} else {
  # Operand vector from the top's SRAM outputs through the ping-pong
  # multiplexer: latest at 550 ps, earliest after a fast-corner SRAM read
  set_input_delay {*}$tile_clock -max 550 [get_ports op_vec*]
  set_input_delay {*}$tile_clock -min 100 [get_ports op_vec*]

  # Scalar operand, edge control and drain requests from top flops beside
  # the tile: latest at 250 ps, earliest at a fast-corner clock-to-output
  set_input_delay {*}$tile_clock -max 250 [get_ports {core_rst_n op_scalar* ctl_* drn_rd_*}]
  set_input_delay {*}$tile_clock -min 20  [get_ports {core_rst_n op_scalar* ctl_* drn_rd_*}]

  # Scan inputs, timed like the control inputs
  set_input_delay {*}$tile_clock -max 250 [get_ports scan_in*]
  set_input_delay {*}$tile_clock -min 20  [get_ports scan_in*]

  # Drain data leaves from a flop, and the top takes the remaining 800 ps
  set_output_delay {*}$tile_clock -max 800 $tile_outputs
  set_output_delay {*}$tile_clock -min 0   $tile_outputs
}

if {$tile_mode eq "flow"} {
  # The flow repairs hold for both modes in one pass, so its inputs take
  # the earlier of the two modes' bounds: shift mode's 0 ps. With the
  # functional 100 ps alone, shift-mode hold on op_vec missed by 34.3 ps
  # at SS after routing (run T7).
  set_input_delay {*}$tile_clock -min 0 [get_ports {core_rst_n op_* ctl_* drn_rd_* scan_in*}]

  # Test enables, free in the flow only
  set_input_delay {*}$tile_clock -max 250 [get_ports {scan_en test_mode}]
  set_input_delay {*}$tile_clock -min 20  [get_ports {scan_en test_mode}]

  # scan_en and test_mode change only between tests at the 100 MHz test
  # clock, so their paths get ten core_clk cycles. Timed in one cycle,
  # the scan_en tree to every scan flop and clock gate would set the clock.
  set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}]
  set_multicycle_path -hold  9  -from [get_ports {scan_en test_mode}]
}
