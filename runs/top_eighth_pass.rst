.. ----------------------------------------------------------------------------
.. top_eighth_pass.rst  Run P15: a clean rebuild of both levels
.. ----------------------------------------------------------------------------

###############################
Top eighth pass to GDS (P15)
###############################

Run P15 rebuilds both levels from an empty build folder on a new machine,
with the central clock trunk of C1 and P14, the hold steps of P14's restart
and, from the tile's views on, the corrected check arcs (run record *Tile
views against the netlist*). Its tile is run T13.

1 Sequence
==========

======  =================================================================
Time    Step
======  =================================================================
17:24   ``make tile-gds top-tile-views NUM_CORES=8`` at ``adcc6e8``, empty
        build folder; the top's synthesis beside it at 4 threads
19:12   T13 to its views (108 minutes); its detailed route took 5 rounds
        (12,323, 1,811, 1,341, 21, 4, 0 markers)
19:13   ``make signoff TOP_ROUTE_CORES=12`` at ``adcc6e8`` started;
        stopped by hand at 19:37, with the top in its placement, once the
        views were found optimistic (record *Tile views against the
        netlist*)
19:40   ``make signoff`` at ``99b7f4d`` (corrected views, one clock-network
        walk in the tree stage, detailed route at 12 threads): the tile's
        views again, the tile's sign-off beside the top's build
20:00   ``SIGNOFF PASS gnn_tile: 27 passed`` (T13 at ``99b7f4d``)
20:20   top placed (37 minutes from its floorplan)
20:36   top tree stage
======  =================================================================

The tile's sign-off at ``99b7f4d`` (``build/signoff/gnn_tile.log``)::

    PASS  slack        30 of 30 items passed, 254 s
    PASS  clocks       10 of 10 items passed, 496 s
    PASS  drc          3 of 3 items passed, 667 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS gnn_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    figures: ... die_area_um2=8680.3 core_area_um2=8468.1 cell_area_um2=5252.5 ...
             setup_slack_ns=0.012206 hold_slack_ns=0.009458 timed_endpoints=28324

T13 rebuilt T12's database exactly: the same die, cell area, setup and
hold to the tenth of a ps.

2 Tree stage
============

The top's placement and tree stage gave the same figures as P14's tree
stage, which had started from P13's placement with the views that were
not corrected (``reports`` of ``8_clock_slow`` and ``8_clock_fast``):

=====================================  ===============  ===============
Figure                                 P14              P15
=====================================  ===============  ===============
Mean insertion, SS / FF (ps)           711.1 / 438.1    711.1 / 438.1
Register spread, SS (ps)               200.9            200.9
Port registers from the mean, SS (ps)  -23.7 to +38.7   -23.7 to +38.7
Port registers from the mean, FF (ps)  -10.4 to +22.6   -10.4 to +22.6
Setup after repair, SS (ps)            -9.9 (TNS -26.9)  -9.9 (TNS -26.9)
Hold after repair, FF (ps)             +3.3 (83 buffers)  +3.3 (83 buffers)
=====================================  ===============  ===============

The placement scripts are those of P13, so the placement repeats it. At
the tree stage the tile pins have more hold slack than the repair's 10 ps
margin even with the corrected arcs, so the correction moves nothing there.

The tree stage's scripts changed between P14 and P15: one breadth-first
walk of the clock network in ``tile_clock.tcl`` replaced the four walks of
the trunk, gate, SRAM-clock and long-wire steps. The tree stage of
``adcc6e8`` (the four walks) was run again on P15's placement at the same
six threads, up to its tree (``CTS_STOP_AFTER_TREE``). Its database,
written as DEF, differs from P15's in five lines of 1.4 million: the
long-wire buffer ``clock_wire_0_73`` sits 0.16 um further east, two
registers of ``u_col3/write_out_data`` at the same x swap between that
buffer's net and its parent's, and the detailed placer mirrors their
cells the other way. A second run of P15's own tree stage on the same
placement, at the same six threads, differs from the first in three lines:
three registers of ``u_col5/write_out_data`` mirrored the other way. The
tree stage therefore does not repeat exactly at a fixed thread count, and
the new walk is not shown equal to the old ones: the two differ by one
tie between registers at the same x, which the long-wire step's grouping
by x breaks by the order of the net's pins. Neither difference was traced
further.

3 Global route
==============

First figures of ``9_groute``: setup -62.6 ps (TNS -1,182.9) at SS, hold
-13.6 ps at FF, 0 gcells over capacity; after the slew and setup repairs
setup +27.1 ps, and 4,155 hold endpoints below the 25 ps margin (80 ps at
the tile pins), a shortfall of 35,912.3 ps (P14's first attempt: 3,977).

``repair_timing -hold`` then spun. From iteration 240 to 1,720 its worst
endpoint stayed ``u_tile_s7/scan_in[1]`` at -1.541 ps (TNS -2.137 ps), and
its buffer count rose by about one every ten iterations::

     1700 |      18 |     111 |            0 |    +0.1% |  -1.541 |  -2.137 | u_tile_s7/scan_in[1]
     1720 |      18 |     127 |            0 |    +0.1% |  -1.541 |  -2.137 | u_tile_s7/scan_in[1]

The net from each tile pin's driver is held (``dont_touch``), so no buffer
can go where it would help, and ``-max_iterations 1000`` does not bound the
hold repair; the 1% buffer cap would have ended it thousands of iterations
later. The stage was stopped at 21:15, 25 minutes into its hold repair.

Cause and fix: the tiles' 1,840 signal pins are set aside from
``repair_timing -hold`` by a ``set_false_path -hold`` that is removed after
it (``flow/top/hold_repair.tcl``, commit ``693706d``); the delay-cell step
that follows mends them in front of their held drivers, as it did for
P14's RSZ-3017 stop. ``make signoff`` was started again at 21:23 and redid
only the global-route stage and what follows.

Second attempt (``693706d``, from 21:23): the same figures up to the hold
repair, which found 3,899 endpoints below the margin without the tile pins.
Every endpoint met hold (+0.7 ps) by iteration 70, with 73 buffers, and
from iteration 80 to 420 and beyond the worst endpoint stayed
``u_sequencer/last_node[5]$_SDFFCE_PN1P_/SI`` at +1.249 ps while the buffer
column rose and fell between 1 and 40: the tool inserted and took back
buffers that its 30 ps setup margin would not keep. It was stopped at
21:38.

Fix (``2422b77``): ``repair_timing -hold`` repairs to 0 ps, which it had
reached, and the delay-cell step takes every endpoint to the margin where
setup allows, in up to six passes of up to 5,000 endpoints. ``make
signoff`` was started again at 21:40.

Third attempt (``2422b77``): ``repair_timing -hold`` to 0 ps found 64
endpoints, inserted 63 buffers and left 4,044 endpoints below the margin
(shortfall 33,340.5 ps). The delay-cell step then gave no line for 18
minutes. A stack of the process showed it in FastRoute under
``insert_buffer``: inside the stage's incremental global route, every
insertion routed its new nets at once. Stopped at 22:12.

Fix (``58efe5c``): the delay cells go in on placement estimates, and one
estimate from global routes at the end of each pass routes all new nets
together; an ECO, which times on extracted parasitics, keeps them. ``make
signoff`` was started again at 22:14.

Fourth attempt (``58efe5c``, from 22:14), ``build/gnn_top/logs/9_groute.log``::

    hold: after repair_timing, 4044 endpoints below 25 ps, shortfall 33340.5 ps
    eco: hold mend pass 0, 1 endpoints within 25.0 ps, 4044 delay cells, 0 left
    eco: hold mend pass 1, 1 endpoints within 25.0 ps, 487 delay cells, 0 left
    eco: hold mend pass 2, 1 endpoints within 25.0 ps, 127 delay cells, 0 left
    eco: hold mend pass 3, 1 endpoints within 25.0 ps, 26 delay cells, 0 left
    eco: hold mend pass 4, 1 endpoints within 25.0 ps, 9 delay cells, 0 left
    eco: hold mend pass 5, 0 endpoints within 25.0 ps, 0 delay cells, 0 left
    hold: after delay cells, 0 endpoints below 25 ps, shortfall 0.0 ps
    setup WNS -20.3 ps, TNS -220.7 ps (slow); hold WNS 9.7 ps (fast)
    repair: 0 gcells over capacity after the incremental routes

The endpoint count in the pass lines reads 1 because the pin-location
query overwrote the list's variable (corrected for the next run; the cell
counts are right). The stage took 18 minutes and added 4,693 delay cells
and 63 hold buffers. Before the delay cells setup stood at +27.1 ps; after
them it is -20.3 ps (TNS -220.7 ps) at SS: the setup guard of the
delay-cell step counts twice the slack it mends, and the cells took more
on some paths, or the new nets' routes took it. Hold is at least +9.7 ps at
FF and +30.4 ps at SS with every endpoint above its margin before
legalisation.

``report_check_types`` at the end of the stage lists 64 slew pins over
the flow's aims: 37 ``res_out_data`` and 7 ``scan_out`` output ports over
the 290 ps aim (worst ``res_out_data[175]`` at 427.3 ps; sign-off's limit is
320 ps), and all 16 tile clock pins over the tiles' new clock-pin limit
(81.8 to 94.6 ps against 30 ps, reported against the fast limit). The
clock buffer of each column drives both of its tiles' pins across the
band; the tiles' views now state the edge that their arcs assume, and the
top does not deliver it.

Detailed routing started at 22:33 at twelve threads.

5 Tile clock pins
=================

The tree stage now gives each tile clock pin a BUFx12f of its own just
outside its tile, behind the column's tile buffer, in front of which the
balance adds its delay (``flow/top/clock_trunk.tcl``). It was tried on
P15's placement in a folder of its own, at three threads beside P15's
detailed route, with the tree stage's own clock reports and a slew query
of the 16 tile clock pins:

=======================================  ===================  ===================
Figure                                   P15 tree stage       Trial
=======================================  ===================  ===================
Mean insertion, SS / FF (ps)             711.1 / 438.1        712.0 / 438.5
Register spread, SS (ps)                 200.9                203.6
Port registers from the mean, SS (ps)    -23.7 to +38.7 (1)   -24.6 to +37.8 (1)
Port registers from the mean, FF (ps)    -10.4 to +22.6       -10.8 to +22.2
Tile clock-pin slew (ps)                 81.8 to 94.6 (GR)    16.8 (placement)
Setup after repair, SS (ps)              -9.9                 +10.3
Hold after repair, FF (ps)               +3.3 (83 buffers)    +2.7 (140 buffers)
=======================================  ===================  ===================

The P15 slew is the global-route figure and the trial's is on placement
estimates, so they are not like for like; the trial's pin nets are a few
microns long. The change was taken (``702d778``), P15's detailed route was
stopped at 23:02 in its second round (15,374 markers after its first; P13:
15,187), and ``make signoff`` was started again from the tree stage as run
P16, which this record does not cover.

6 The ECO route's cap on a bad input
====================================

``make eco-route-bad`` took T13's routed database, removed the wires of
the 8,929 signal nets with a pin in the tile's lower left quarter and
routed them again through ``route_eco`` with a cap of one round, at four
threads (``build/checks/eco_route_bad/route.log``)::

    [INFO DRT-0199]   Number of violations = 5354.
    [INFO DRT-0199]   Number of violations = 1270.
    eco: route attempt 1, 2 rounds, markers after each: 5354, 1270
    FAIL  eco route: eco: route ended with 1270 markers at its cap of 1 rounds, see build/checks/eco_route_bad/reports/cap_bad_drc.rpt

``route_eco`` stopped with its error, as it must. The make target itself
failed on that run, because its pattern lacked the ``eco:`` prefix of the
message; the pattern was corrected in commit ``24e85f0`` and matched the same log
with ``grep``. The run took 75 minutes at four threads beside the tile's
views and the top's placement.

7 Continuous integration
========================

A clean clone of ``5d103b2`` passed ``.ci/run`` with an empty HOME in
1,103 s (18.4 minutes), from 20:55, beside the top's tree and global-route
stages.

8 First figures of P16
======================

P16 (``make signoff`` at ``702d778``, from the tree stage on P15's
placement), read from its logs while its detailed route ran: after global
route and repair, 3,726 hold endpoints below the margin after
``repair_timing``, none after the delay cells, setup -2.5 ps (TNS -4.1 ps)
at SS, hold +12.6 ps at FF, 0 gcells over capacity; detailed route 2,511
and then 470 markers in its early rounds. P16 gets a record of its own.
