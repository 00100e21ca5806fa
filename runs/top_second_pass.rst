.. ----------------------------------------------------------------------------
.. top_second_pass.rst  Top second pass to GDS, run P9
.. ----------------------------------------------------------------------------

###################################
Top second pass to GDS (P9)
###################################

Run P9 is the first top to reach a final database, a GDS and a full run of
the sign-off command. It was synthesised from the frozen RTL (25,334 cells),
placed with the views of tile run T7, given the clock tree stage described in
*Top clock tree rework*, and routed and finished with the views of tile run
T8, which the sign-off reads too. Placement and the tree ran at six threads,
detailed routing at eight (``TOP_ROUTE_CORES``). The post-route ECO stage
was passed through without repair (``TOP_ECO=0``) to reach sign-off within
the session, so the routed database carries the timing of global routing.

1 Global route and repair
=========================

The first global route left 16 overflows of one track each, 13 of them on
M6 over the SRAMs of columns 5 and 6, at a reserve of 5% on M6. With no
reserve on M6 and M7 (the straps are blockages to the router already) it
left none. A stale congestion report from the first attempt stopped the
second (the router writes none when there is no congestion), so the stage
now removes it first.

Hold repair under incremental routing cost one route update an endpoint and
made no headway after 1,260 endpoints in 20 minutes, so the stage now
repairs setup only and leaves hold to the routed database. The incremental
route after the setup repair then ended in congestion (GRT-0116) until it
was allowed to; it left no overflow.

========================  ========  ========  =========  ========
Step                      WNS (ps)  TNS (ps)  Hold (ps)  Overflow
========================  ========  ========  =========  ========
After the clock tree      -21.9     -122      -108.9     --
Global route              -242.6    -15,934   -136.9     0
Setup repair              -85.8     -1,353    -192.6     0
Final (extracted)         -420.2    -45,668   -162.0     --
========================  ========  ========  =========  ========

2 Detailed route and final
==========================

The router ran its 20 rounds in 55 minutes (13,778, 2,249, 1,660, 72, 15,
14, 14 and then 1 marker), with 1,527 mm of wire and 493,363 vias. The one
marker left is an M4 spacing error at ``u_edges/u_eb``'s pin ``ram_data[0]``
on the edge that it shares with ``u_edges/u_ea``: the two edge SRAMs are
stacked without a gap, so the pin has no legal access. The floorplan must
part them.

The final stage extracted the routed top and read 466 setup violators at SS.
Of these, 313 end on the tiles' ``op_vec`` pins (the SRAM read through the
ping-pong multiplexer, with the SRAMs of column 7 clocked up to 156 ps late
and T8's views asking more of ``op_vec`` than T7's, for the hold cells that
shift mode needs inside the tile), 110 on the tiles' ``scan_in`` pins and 10
on ``scan_out`` ports (1,000 um runs to the east edge, timed at 1 GHz in the
functional mode with 100 ps outside). The flow's own IR analysis at TT reads
2.61% on the grid of the P7 design.

The final stage also renames nets that share a name with an instance, since
the tile clock spine had given its nets its buffers' names and the sign-off
command's netlist reader stopped on them.

3 Sign-off
==========

``signoff run signoff/gnn_top.toml -j 6`` took 84 minutes and ended in
``SIGNOFF FAIL gnn_top``. Ten checks passed outright and eleven more
(equivalence, RTL, placement, macros, grid, antenna, power, LVS, corners,
parasitics, levels) passed their items but failed on pending rows written
before the run, which are now removed. The open classes, each with its
figure in ``signoff/pending``, are these:

===========  ==========================================================
Check        Figure
===========  ==========================================================
slack        setup -314.1 ps at SS (scan ports), hold -137.2 ps at FF
electrical   166 pins over the slew limit at SS
clocks       clock-pin slew 242.3 ps at TT (limit 60), 1 to 2 port
             registers 55 to 64 ps from the mean (limit 50)
ir           2.68% VDD, 2.62% VSS at TT (limit 2.0%)
routing      2 spacing violations (M3 corner, M4 at the edge SRAMs)
drc          1 marker beyond a stock block's classes (M3.S.6)
gatesim      a tile assertion at the first edge from random starts
structure    reserved AHB read bits not listed as constant outputs
crossings    an entry that matched nothing (removed since)
record       no top row yet
===========  ==========================================================

The top's own timing through the tile views (flat timing check, first
session) agrees with the sign-off to within 2 ps on setup and hold at SS.

4 Next pass
===========

The findings of this pass, in the order that they would be fixed:

* Scan ports in the functional mode: a false path from ``scan_in*`` and to
  ``scan_out*``, with the equivalence check at ``scan_en = 0`` as its proof,
  and ten-cycle setup in the flow's mode, as for ``scan_en``.
* SRAM clocks: a leaf buffer beside each far SRAM on an earlier net, and the
  SRAMs clocked early rather than late, since their read paths bind.
* The edge SRAMs parted by a few um.
* The power grid: M5 straps every 2.7 um, M7 pairs over the tiles and M8 and
  M9 straps of 2.0 um at a 6.0 um pitch brought the own check from 3.24% and
  4.38% to 1.37% and 1.45% on P8's database; the feed points move with the
  straps.
* Hold repair on the routed database (the ECO stage) once setup is near.
