# ----------------------------------------------------------------------------
# place_resize.tcl  Slew, capacitance and fanout repair after placement
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/common/asap7.tcl
source $::env(FLOW_DIR)/top/views.tcl

set build_dir $::env(BUILD_DIR)
open_top_stage $build_dir/7_1_place_global.odb $::env(SDC_FILE)
set_dont_use $dont_use_cells

# Tie cells are made again beside their placed loads. Made before global
# placement, a tie of the sequencer drove an input in the west strip's
# placement region from 587 um away (P9: 1.18 ns of slew at SS).
repair_tie_fanout -separation 0 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 0 TIEHIx1_ASAP7_75t_R/H

# Each tile input gets its own driver in front of its pin, before the
# repair sizes and buffers the long runs that now end at those drivers
source $::env(FLOW_DIR)/top/drivers.tcl
place_tile_pin_drivers BUFx4f_ASAP7_75t_L 0.5 10.0

# The limits are tightened by a fifth here, for the wires that routing
# adds to the placement estimate (P12: 57 pins over 320 ps at sign-off
# after a repair to the plain limit)
estimate_parasitics -placement
repair_design -slew_margin 20 -verbose
report_floating_nets

# The slowest edge that the tile's own sign-off puts on its inputs: a BUFx2
# into its heaviest port net at SS (tile run T11)
set tile_input_slew 68
report_tile_pin_slew $tile_input_slew slow
report_tile_pin_slew $tile_input_slew fast

save_stage $build_dir/7_2_place_resize.odb
