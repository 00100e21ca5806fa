# ----------------------------------------------------------------------------
# export_views.tcl  Hand-off views of the routed top, one corner
# ----------------------------------------------------------------------------
# Run once a corner, each in a session of its own: with several corners
# loaded, every model would take the slow clock-to-output and hide hold
# misses at the next level. The tiles are read as the hardened block that
# their own views describe, as sign-off reads them. Given VIEW_MODE, the
# session writes that mode's resolved constraints instead.
set corner        $::env(VIEW_CORNER)
set asap7_corners [list $corner]
source $::env(FLOW_DIR)/common/asap7.tcl
source $::env(FLOW_DIR)/common/handoff.tcl
source $::env(FLOW_DIR)/top/views.tcl

if {!$tile_timing_view} {
  error "export_views: no $corner timing view of gnn_tile"
}

set build_dir $::env(BUILD_DIR)
set views_dir $build_dir/views
read_db   $build_dir/14_final.odb
read_spef $build_dir/14_final.spef

if {[info exists ::env(VIEW_MODE)]} {
  write_mode_constraints gnn_top $corner $::env(VIEW_MODE) 14_final $views_dir flow/top/export_views.tcl
} else {
  write_handoff_views gnn_top $corner 14_final $views_dir flow/top/export_views.tcl
}
