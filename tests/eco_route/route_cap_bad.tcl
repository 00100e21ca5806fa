# ----------------------------------------------------------------------------
# route_cap_bad.tcl  The ECO route's cap on a bad input
# ----------------------------------------------------------------------------
# The ECO route of flow/common/eco.tcl must stop its stage with an
# error when its capped rounds leave markers. The bad input is the tile's
# routed database with the wires removed from every signal net that has a
# pin in the lower left quarter of the core, routed again under a cap of
# ROUTE_ITERATIONS rounds (1 by default): the tile's own route left 12,323
# markers after its first round and 1,811 after its second (T13), so the
# cap must stop it.
# Prints "FAIL  eco route: ..." and exits 1 when route_eco stops on its
# markers, which is the result that the make target wants; prints "pass"
# and exits 0 when the route came out clean; any other error propagates.
source $::env(FLOW_DIR)/common/asap7.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source [file dirname [info script]]/clear_corner.tcl

set out $::env(OUT)
file mkdir $out/reports
read_db $::env(TILE_ROUTED)
set_routing_layers -signal M2-M6 -clock M4-M6

set block   [ord::get_db_block]
set cleared [clear_corner $block 2]
puts "note  eco route: wires of $cleared nets with a pin in the lower left quarter removed"
if {$cleared == 0} {
  error "route_cap_bad: $::env(TILE_ROUTED) has no routed signal net"
}

set iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 1}]
if {[catch {route_eco $out cap_bad $::env(LOG_PATH) [cell_bins $block] $iterations} message]} {
  if {![regexp {^eco: route (ended with|stalled at) } $message]} {
    error $message
  }
  puts "FAIL  eco route: $message"
  exit 1
}
puts "pass  eco route: no markers after at most $iterations rounds"
