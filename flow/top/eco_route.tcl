# ----------------------------------------------------------------------------
# eco_route.tcl  One detailed route of an ECO round, in a session of its own
# ----------------------------------------------------------------------------
# Run by eco.tcl, once a try. The detailed router keeps its own copy of the
# design from one call to the next in a session and takes in only the
# changes that the database reports to it; wires that a script removes
# between two calls stay in that copy. P20's first ECO round routed again
# in its own session after a stop on DRT-1231 and after clearing the nets
# of its markers: the route began at 3,789 markers and stalled at 102, most
# of them shorts at worker edges against wires that its saved database no
# longer held. Each try here starts from a saved database in a new session.
#
# Environment:
#   ECO_ROUTE_IN      database read
#   ECO_ROUTE_OUT     database written when the route ends (with or
#                     without markers)
#   ECO_ROUTE_REPORT  marker report of the route
#   ECO_ROUTE_CLEAR   what loses its wires before the route: "none",
#                     "pins FILE" (every net on the cells within 2 um of
#                     each pin named in FILE, one a line), "markers FILE"
#                     (the signal nets named in the marker report FILE,
#                     after the cells of its markers against the grid
#                     move, grid_markers.tcl),
#                     or "all" (every signal net)
#   ECO_ROUTE_ANTENNAS  antenna report of the routed database
#   ROUTE_ITERATIONS  cap on the router's rounds
source $::env(FLOW_DIR)/common/asap7.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(FLOW_DIR)/top/grid_markers.tcl

read_db $::env(ECO_ROUTE_IN)
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

set clear  $::env(ECO_ROUTE_CLEAR)
set margin [expr {[$block getDbUnitsPerMicron] / 2}]
switch -- [lindex $clear 0] {
  none {
    set cleared 0
  }
  pins {
    set bins    [cell_bins $block]
    set cleared 0
    set file [open [lindex $clear 1]]
    foreach pin [split [string trim [read $file]] \n] {
      set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if {$inst eq "NULL"} {
        error "eco_route: no cell $inst_name for pin $pin"
      }
      incr cleared [unroute_around $bins $inst [expr {4 * $margin}] 0]
    }
    close $file
  }
  markers {
    # Cells whose pins a marker puts against the grid move first
    # (grid_markers.tcl), then the nets that the markers name lose their
    # wires
    set moved   [move_grid_marker_cells $block [lindex $clear 1] 1]
    set cleared [clear_marker_nets $block [lindex $clear 1]]
    puts "eco_route: $moved cells moved off the grid's via stacks"
  }
  all {
    set cleared 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
  default {
    error "eco_route: unknown clearing $clear"
  }
}
puts "eco_route: clearing [lindex $clear 0], wires of $cleared nets removed"

file delete -force $::env(ECO_ROUTE_REPORT)
detailed_route -droute_end_iter $::env(ROUTE_ITERATIONS) -output_drc $::env(ECO_ROUTE_REPORT) -verbose 1
puts "eco_route: [marker_count $::env(ECO_ROUTE_REPORT)] markers"
check_antennas -report_file $::env(ECO_ROUTE_ANTENNAS)
puts "eco_route: every net routed [design_is_routed]"
save_stage $::env(ECO_ROUTE_OUT)
