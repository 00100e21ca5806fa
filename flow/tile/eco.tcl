# ----------------------------------------------------------------------------
# eco.tcl  Setup and hold repair on the routed tile
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/common/asap7.tcl
source $::env(FLOW_DIR)/common/eco.tcl

set build_dir $::env(BUILD_DIR)
read_db $build_dir/9_route.odb
set_asap7_parasitics
set_dont_use $dont_use_cells

# The routed tile's SPEF comes from the extraction stage and is read for
# each corner. Extraction in this session would drop the router's patches
# from the database saved below, and its own annotation read hold at FF
# 14 ps worse than the SPEF does.
foreach corner $asap7_corners {
  read_spef -corner $corner $build_dir/9_route.spef
}

# ----------------------------------------------------------------------------
# Timing in the flow's mode and in shift mode
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
report_stage_slack
set setup_slack [sta::worst_slack -max -corner slow]
set hold_slack  [sta::worst_slack -min -corner fast]

# The flow's mode takes the functional input delays, so hold repair before
# routing never saw shift mode's earliest operand inputs (0 ps, against
# 100 ps in the functional mode). Shift mode is checked at both corners,
# because its inputs count from the mean arrival, which is latest at SS.
set flop_enables {}
foreach pin [get_pins -hierarchical */SE] {
  if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend flop_enables $pin
  }
}

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# would leave every gated register of shift mode untimed. Shift mode holds
# the flops' SE pins instead of scan_en, as sign-off times it.
proc read_mode_sdc {mode} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  unset_case_analysis $::flop_enables
  if {$mode eq "flow"} {
    unset -nocomplain ::env(SIGNOFF_MODE)
    read_sdc $::env(SDC_FILE)
  } else {
    set ::env(SIGNOFF_MODE) $mode
    read_sdc $::env(SDC_FILE)
    unset_case_analysis [get_ports {scan_en test_mode}]
    set_case_analysis 1 $::flop_enables
  }
}

read_mode_sdc shift
set shift_hold_slack [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
puts [format "shift mode: hold WNS %.1f ps (slow and fast)" $shift_hold_slack]

# The routed tile passes through unchanged when setup is met at the slow
# corner, hold by 6 ps at the fast one (the most that flat timing of the
# top was seen to take from hold inside a block) and shift-mode hold at
# both. A repair aims at 10 ps of hold.
set hold_margin 10
set met [expr {$setup_slack >= 0 && $hold_slack >= 6 && $shift_hold_slack >= 0}]
if {$met} {
  puts "eco: timing met, no change"
} else {
  # Repair on the extracted parasitics, then route the nets that changed
  set block [ord::get_db_block]
  set before [cell_snapshot $block]

  remove_fillers
  set_routing_layers -signal M2-M6 -clock M4-M6
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin -verbose
  read_mode_sdc flow
  repair_timing -setup_margin 5 -hold_margin $hold_margin -repair_tns 100 -verbose
  detailed_placement

  # Nets of new, moved or resized cells lose their wires and are routed
  # again, in a capped number of rounds
  set rerouted [unroute_changed_cells $block $before]
  puts "eco: wires of [dict size $rerouted] nets on changed cells removed"
  global_route -end_incremental

  route_eco $build_dir 10_eco $build_dir/logs/10_eco.log [cell_bins $block] $::env(ROUTE_ITERATIONS)
  check_antennas -report_file $build_dir/reports/10_antennas.txt
  if {![design_is_routed]} {
    error "eco: some nets are not routed"
  }

  filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                    FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  global_connect
  check_placement -verbose
}

save_stage $build_dir/10_eco.odb
