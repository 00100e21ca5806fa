# ----------------------------------------------------------------------------
# route_sessions_bad.tcl  The top's ECO route in sessions on a bad input
# ----------------------------------------------------------------------------
# The top's ECO route (route_eco_sessions in flow/top/eco.tcl, whose tries
# each run flow/top/eco_route.tcl in a session of their own) must stop its
# stage with an error when its last try leaves markers. The procedure is
# read out of flow/top/eco.tcl, so that the test runs the stage's own text.
# The bad input is the tile's routed database with the wires removed from
# every signal net that has a pin in the lower left sixteenth of the core,
# routed again under a cap of ROUTE_ITERATIONS rounds (1 by default) a try.
# eco_route.tcl routes up to M7, one layer more than the tile's own route,
# which only makes this route easier.
# Prints "FAIL  eco route: ..." and exits 1 when the tries end on their
# markers, which is the result that the make target wants; prints "pass"
# and exits 0 when a try came out clean; any other error propagates.
source $::env(FLOW_DIR)/common/asap7.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source [file dirname [info script]]/clear_corner.tcl

set file [open $::env(FLOW_DIR)/top/eco.tcl]
set text [read $file]
close $file
if {![regexp {\nproc route_eco_sessions .*?\n\}\n} $text procedure]} {
  error "route_sessions_bad: no procedure route_eco_sessions in flow/top/eco.tcl"
}
eval $procedure

set out $::env(OUT)
file mkdir $out/reports $out/logs
read_db $::env(TILE_ROUTED)

set block   [ord::get_db_block]
set cleared [clear_corner $block 4]
puts "note  eco route: wires of $cleared nets with a pin in the lower left sixteenth removed"
if {$cleared == 0} {
  error "route_sessions_bad: $::env(TILE_ROUTED) has no routed signal net"
}

set iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 1}]
if {[catch {route_eco_sessions $out sessions_bad sessions_bad $iterations} message]} {
  if {![regexp {^eco: route ended with } $message]} {
    error $message
  }
  puts "FAIL  eco route: $message"
  exit 1
}
puts "pass  eco route: no markers after at most three tries of $iterations rounds"
