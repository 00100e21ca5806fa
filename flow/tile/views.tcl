# ----------------------------------------------------------------------------
# views.tcl  Routed tile views and constraints, one corner
# ----------------------------------------------------------------------------
# Run once a corner, each in a session of its own: with several corners
# loaded, every model would take the slow clock-to-output and hide hold
# misses at the top. Given VIEW_MODE, the session writes that mode's
# resolved constraints instead.
set corner        $::env(VIEW_CORNER)
set asap7_corners [list $corner]
source $::env(FLOW_DIR)/common/asap7.tcl
source $::env(FLOW_DIR)/common/handoff.tcl

set build_dir $::env(BUILD_DIR)
read_db   $build_dir/11_final.odb
read_spef $build_dir/11_final.spef

# The tile's SDC drives every input with a BUFx2 at the pin. Into the
# heaviest port net (op_vec[2], run T11) that gives the edges below, and
# the views are written for them, so that the top must deliver them.
set input_slew [dict get {slow 68 typical 44 fast 30} $corner]
if {[info exists ::env(VIEW_MODE)]} {
  write_mode_constraints gnn_tile $corner $::env(VIEW_MODE) 11_final $build_dir/abstract flow/tile/views.tcl
} else {
  write_handoff_views gnn_tile $corner 11_final $build_dir/abstract flow/tile/views.tcl $input_slew
}
