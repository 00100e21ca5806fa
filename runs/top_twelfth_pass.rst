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
01:47   detailed route ends with no marker after 17 rounds (15,307 after
        the first; 96 minutes, beside ``make eco-route-bad`` at four
        threads)
01:49   first ECO round: the extracted top reads setup -1.8 ps (SS) and
        hold -3.1 ps (FF) in the flow's mode (P18: -0.4 and -2.9 ps)
02:34   the round's route ends with no marker in ten rounds
02:41   second ECO round: setup +5.1 ps (SS), hold +9.7 ps (FF), no change
03:09   fill, final and views done; the top's sign-off run (ten threads)
        and the own checks start
04:27   ``SIGNOFF OPEN gnn_top (not signed off): 28 passed; open:
        record``; ``make signoff`` ends, 6 h 39 min after it started
======  =================================================================

4 First ECO round
=================

The round made P18's changes again, with one more hold cell pass
(``build/gnn_top/logs/12_1_eco.log``)::

    eco: port register u_col1/activation_pick\[17\]$_SDFF_PN0_ +68.1 ps from the mean, moved from clock_wire_0_43_net to clknet_3_0__leaf_clock_htree_tap_1_net_regs (24.4 ps predicted)
    eco: port register u_col3/op_scalar\[1\]$_DFF_P_ +56.6 ps from the mean, moved from clknet_1_1__leaf_u_col3\/tile_clk to clknet_0_u_col3\/tile_clk (19.6 ps predicted)
    eco: 4 port registers stay over 50 ps from the mean with no move
    eco: clock gate u_col4/u_drain_gate/u_icg, port registers -60.4 to -42.0 ps from the mean, delayed by a BUFx4_ASAP7_75t_R
    eco: clock gate u_col6/u_drain_gate/u_icg, port registers -55.0 to -40.9 ps from the mean, delayed by a BUFx4_ASAP7_75t_R
    eco: 12_1_eco changed 62 cells (54 added, 0 removed, 8 resized, 0 moved) and 625 nets (54 added, 571 routed again)

As in P18, the four registers that the count names are the early drain
registers of columns 4 and 6, which the next step delays.

The round's route ended with no marker in its first try, in ten rounds
and about 41 minutes (01:53 to 02:34), with neither the DRT-1231 stop nor the
stall that P18's first round met, so the clearing step was not needed::

    eco: route attempt 1, 10 rounds, markers after each: 2317, 359, 260, 124, 54, 52, 52, 5, 5, 0

5 Second ECO round, final stage and views
=========================================

The second round read the extracted database met in the flow's mode and
passed it through unchanged (``build/gnn_top/logs/12_2_eco.log``)::

    setup WNS 5.1 ps, TNS 0.0 ps (slow); hold WNS 9.7 ps (fast)
    eco: clock pass 0, 0 register clock pins over 55.0 ps at TT, 0 drivers, 0 upsized, 0 split
    eco: 0 port registers stay over 50 ps from the mean with no move
    eco: 0 slew and capacitance violations
    eco: timing met, no change

The final stage reads (``build/gnn_top/reports/14_final_summary.txt``)::

    setup WNS, slow corner                5.1 ps
    setup WNS, typical corner           109.1 ps
    hold WNS, typical corner             12.5 ps
    hold WNS, fast corner                 9.7 ps
    setup WNS into tiles, slow            5.1 ps
    hold WNS into tiles, fast            56.6 ps
    cell area                          8631.4 um2

The views stage wrote all three corners of the top's views, each moving
2,470 check values, and the top's sign-off run and the own checks started
beside each other at 03:09. ``runs/top_routed_p19.png`` is drawn from
P19's final database with the two commands of ``make top-final-image``,
run by hand at two threads while the sign-off ran.

The table compares the flow's figures of P18 and P19.

==========================================  ==================  ===================
Figure                                      P18                 P19
==========================================  ==================  ===================
Global route repair, setup SS / hold FF     +27.0 / +11.7 ps    +20.9 / +11.7 ps
Detailed route, rounds and minutes          14, 91              17, 96
First ECO round, cells changed              58                  62
First ECO route                             stalled, by hand    no marker, 10 rounds
Second ECO round, setup SS / hold FF        +2.6 / +8.0 ps      +5.1 / +9.7 ps
Cell area (um2)                             8,631.4             8,631.4
==========================================  ==================  ===================

6 The ECO route's cap on its bad input
======================================

``make eco-route-bad`` was run again in the first checkout, since the
clearing step of ``0c59943`` changed the route that it tests. Its input is
P19's routed tile (``9_1_droute.odb``, copied into that checkout's build
folder and made with ``-o`` so that make would not rebuild it), with the
wires of 8,929 nets removed, routed under a cap of one round. The first
try left 1,433 markers, the clearing took the wires of 318 nets named in
them, and the second try stopped the stage as it must::

    eco: route attempt 1, 2 rounds, markers after each: 5422, 1433
    eco: route left 1433 markers, wires of 318 signal nets named in them removed
    FAIL  eco route: eco: route ended with 2593 markers at its cap of 1 rounds, see build/checks/eco_route_bad/reports/cap_bad_drc.rpt
    bad input failed as it must: build/checks/eco_route_bad/route.log

It took 2 hours 24 minutes at four threads, twice its time before the
clearing step, because a capped route now runs twice.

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

7 Sign-off
==========

The top's sign-off run (ten threads, 03:09 to 04:27, beside the own
checks) passed every class but the record, which is open because
``runs/signoff.csv`` has no row for the top yet::

    PASS  electrical   13 of 13 items passed, 3186 s
    PASS  slack        42 of 42 items passed, 3188 s
    PASS  drc          3 of 3 items passed, 3818 s
    PASS  clocks       16 of 16 items passed, 3950 s
    PASS  routing      6 of 6 items passed, 4644 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    OPEN  record       0 of 1 items passed, 0 s
    figures: ... synth_cells=25334 die_area_um2=2.7323e+05 core_area_um2=2.7171e+05 cell_area_um2=8631.4 wire_length_um=1.532e+06 power_mw=285.78 period_ns=1 setup_slack_ns=0.005116 hold_slack_ns=0.009694 timed_endpoints=43066 exceptions=14
    SIGNOFF OPEN gnn_top (not signed off): 28 passed; open: record; not applicable: lock, frozen, antenna, rebuilt, faults

The lock class reads not applicable because the second checkout has no
lock beside it. Setup is met by 5.1 ps at SS and hold by 9.7 ps at FF,
the flow's own final figures, and every port register lies within 50 ps
of the mean. The own checks passed beside it: SLVT share (top 11.9%),
outline and utilisation, channels (7.97 to 8.02 um between tiles, 6.98 to
8.18 um to the band), IR split (VDD 1.96%, VSS 2.17%), flat timing in all
eight cases (functional mode at SS: setup +7.0 ps, hold +21.2 ps; at FF:
setup +159.9 ps, hold +9.7 ps), scan shift at both levels, the port
budgets (the flow 0 to 18.9 ps more pessimistic than sign-off) and the
scan exceptions, and the four-state simulation.

This is the first ``make signoff`` that ended with every run complete in
one invocation from an empty folder: SIGNOFF PASS for the tile and SIGNOFF
OPEN for the top, on its record class alone. The top is therefore still
not signed off. Its figures are recorded by a run with ``--record``, made
on P19's folder after this one.

8 Record
========

The top's figures were then written by a sign-off run on P19's folder
with ``--record``, limited to the classes that give most of them (``signoff
run signoff/gnn_top.toml --only size,bench,routing,power,slack,sdc,exceptions,record
--record -j 14``, 04:30 to 05:21). All seven classes passed, and 15
figures were written to ``runs/signoff.csv``::

    note: 15 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=25334 wire_length_um=1.532e+06 power_mw=285.78 period_ns=1 setup_slack_ns=0.005116 hold_slack_ns=0.009694 exceptions=14 excepted_endpoints=1772 max_delays_ns=1 multicycles=19

The record class itself failed in that run only because the pending row
of the record still stood. The die, core and cell areas and the count of
timed endpoints were not recorded, since their checks were not run, so
the row stays in the pending list until a full run with ``--record``.
