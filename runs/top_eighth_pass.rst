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
the tile pins), a shortfall of 35,912.3 ps.
