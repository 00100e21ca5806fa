.. ----------------------------------------------------------------------------
.. top_twelfth_pass.rst  Run P19: both levels from an empty folder
.. ----------------------------------------------------------------------------

##############################
Top twelfth pass to GDS (P19)
##############################

Run P19 rebuilds both levels from an empty build folder with ``make
signoff`` alone, at ``a6204a0``. It follows P18, whose build folder was
lost with its machine before its top sign-off run gave a verdict. The
commit differs from P18's flow only by the ECO route's clearing step of
``0c59943``, which P18 applied by hand, and its pending list carries the
record row alone for the top. The run was started at 21:48 in a second
checkout of that commit, whose ``build`` is a folder of its own, so that
documents could be committed in the first checkout while it ran. The
Makefile's thread counts were kept (tile 14, top 8, tile sign-off 6, top
sign-off 10).

1 Sequence
==========

The table gives the steps as the log reported them.

======  =================================================================
Time    Step
======  =================================================================
21:48   ``make signoff`` starts: tile synthesis
21:50   tile floorplan, pins, taps and grid
21:55   tile placed and its tree built
21:59   tile global route and its repair
22:59   tile detailed route ends with no marker (60 minutes at fourteen
        threads; 15, 4 and 0 markers after its last three rounds)
23:01   tile ECO stage on the extracted route: setup +13.2 ps (SS), hold
        +9.0 ps (FF), ``eco: timing met, no change``
23:06   tile views written; the tile's sign-off starts beside the top's
        floorplan
23:17   ``SIGNOFF PASS gnn_tile: 27 passed`` (run T15)
23:38   top placed: setup +3.3 ps on ideal clocks, as P17 and P18
23:53   tree stage: setup +10.3 ps (SS), hold +2.7 ps (FF), mean insertion
        712.0 ps at SS with 203.6 ps of spread, port registers -24.6 to
        +37.8 ps from the mean (one over 30 ps, ``u_egress/res_data[249]``),
        each of them P17's and P18's figure
00:11   global route with no overflow and its repair: setup +20.9 ps
        (SS), hold +11.7 ps (FF); 85 endpoints stay under the 25 ps hold
        margin (P18: +27.0 ps, +11.7 ps, 84 endpoints)
00:11   detailed route starts at eight threads
======  =================================================================

2 The tile (T15)
================

The tile's sign-off run ends::

    figures: bench_agg_edges_per_cycle=1 bench_agg_stream_edges_per_cycle=0.89 bench_xform_macs_per_cycle=128 bench_cycles=8039 synth_cells=27503 die_area_um2=8680.3 core_area_um2=8468.1 cell_area_um2=5252.2 wire_length_um=1.5047e+05 power_mw=7.2202 period_ns=1 setup_slack_ns=0.013278 hold_slack_ns=0.009012 timed_endpoints=28324 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS gnn_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Its figures lie within 0.6 ps of T14's (setup +13.1 ps, hold +9.6 ps,
5,252.5 um2 of cells), as a rebuild of the tile has done since T10.

3 Continuous integration on the new machine
===========================================

A clean clone of ``b57219f`` passed ``.ci/run`` with an empty HOME in
17 minutes 39 seconds (22:03 to 22:21), at the lowest priority beside the
tile's detailed route at fourteen threads. The machine that P18 ran on had
been replaced, and pytest had been installed into its Python once before
the run, so the install step of ``.ci/run`` for pytest was not exercised.
