.. ----------------------------------------------------------------------------
.. top_tenth_pass.rst  Run P17: a clean rebuild with the tile clock-pin buffers
.. ----------------------------------------------------------------------------

##############################
Top tenth pass to GDS (P17)
##############################

Run P17 rebuilds both levels from an empty build folder on a new machine
with one ``make signoff TOP_ROUTE_CORES=12`` at ``3186bb0``, whose flow
scripts are those of ``702d778``: the tile clock-pin buffers of the tree
stage, the hold steps of P15's fourth global-route attempt and the tile
views with corrected check arcs. The run was started in a second checkout,
so that scripts changed in the first do not reach it. Its tile is run T14.
Run P16, started from P15's tree stage with the same scripts (run record
*Top eighth pass to GDS (P15)*, section 8), ended in its detailed route
when its machine was replaced, and left no database.

1 Sequence
==========

======  =================================================================
Time    Step
======  =================================================================
00:56   ``make signoff TOP_ROUTE_CORES=12`` at ``3186bb0``, empty build
        folder; ``make top-synth NUM_CORES=4`` beside it (41 s)
01:06   tile placed and its tree built; detailed route from 01:06 to 02:11
        in 7 rounds (12,545, 1,798, 1,432, 50, 5, 5, 0 markers)
02:12   tile ECO: setup +13.0 ps (SS), hold +9.6 ps (FF), shift-mode
        hold +9.6 ps, so ``eco: timing met, no change``
02:16   tile views written (80 minutes from the empty folder); the tile's
        sign-off starts beside the top's floorplan
02:29   ``SIGNOFF PASS gnn_tile: 27 passed`` (T14, 762 s at six threads)
======  =================================================================

2 Tile T14
==========

``build/signoff/gnn_tile.log``::

    PASS  slack        30 of 30 items passed, 118 s
    PASS  clocks       10 of 10 items passed, 393 s
    PASS  drc          3 of 3 items passed, 696 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS gnn_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    figures: ... die_area_um2=8680.3 core_area_um2=8468.1 cell_area_um2=5252.5 wire_length_um=1.5059e+05
             ... setup_slack_ns=0.013093 hold_slack_ns=0.009587 timed_endpoints=28324

T14 is not T13 exactly: with the same tile scripts (only
``flow/common/handoff.tcl``, which writes the views, changed since T13's
``adcc6e8``), the same thread count (8) and the same cell area, its first
routing round left 12,545 markers against T13's 12,323, it took seven
rounds against six, and setup and hold at sign-off read +13.1 and +9.6 ps
against +12.2 and +9.5 ps. T13 had rebuilt T12 exactly on another
machine; the placement and tree logs of T13 were not kept, so where the
two runs part was not found. This is listed as a weakness: a rebuild
repeats a tile's figures to about a picosecond, not exactly.

The corrections added to the views' check arcs (mean over the inputs,
rise and fall, ps): hold +43.2 / +43.7 and setup +23.3 / +23.8 at SS,
+27.2 / +27.4 and +16.4 / +16.8 at TT, +17.8 / +17.9 and +12.5 / +12.8 at
FF, within 0.7 ps of T13's. ``make view-accuracy`` on T14 reads the
corrected views 19.9 ps (hold) and 21.4 ps (setup) worse than the netlist
at SS, and 7.9 and 6.3 ps at FF, with both edges at the limit (run record
*Tile views against the netlist*, section 4).

3 Top placement and tree
========================

======  =================================================================
Time    Step
======  =================================================================
02:16   top floorplan, pins, macros, taps and grid (6 minutes)
02:47   top placed (31 minutes from its floorplan): setup +3.3 ps on
        ideal clocks
03:03   tree stage done (16 minutes), with the tile clock-pin buffers
======  =================================================================

The tree stage's reports (``reports/8_cts_clock_slow.txt`` and
``8_cts_clock_fast.txt``) and its last slack line give the same figures as
the trial of the tile clock-pin buffers on P15's placement (run record *Top
eighth pass to GDS (P15)*, section 5), to the tenth of a ps:

=======================================  ===================  ===================
Figure                                   Trial on P15         P17
=======================================  ===================  ===================
Mean insertion, SS / FF (ps)             712.0 / 438.5        712.0 / 438.5
Register spread, SS / FF (ps)            203.6 / --           203.6 / 124.9
Port registers from the mean, SS (ps)    -24.6 to +37.8 (1)   -24.6 to +37.8 (1)
Port registers from the mean, FF (ps)    -10.8 to +22.2       -10.8 to +22.2
Setup after repair, SS (ps)              +10.3                +10.3
Hold after repair, FF (ps)               +2.7                 +2.7
=======================================  ===================  ===================

The one port register over 30 ps at SS is ``u_egress/res_data[249]``
(+37.8 ps), within sign-off's 50 ps. The tile pins' arrivals lie 409.6 to
436.6 ps at SS, so that with the views' 288.8 ps the tiles' registers sit
-13.5 to +13.5 ps from the top's mean.

.. image:: top_tree_p17.png

The tree stage of P17 (``make top-tree-image``), with the clock buffers in
cyan, drawn 6 um wide: beside the trunk's buffers of P14 (the entry at the
band's north edge above its centre, the H-tree along the band centre and
the column leaves), the buffers of the tile clock pins, on the tiles'
edges that face the band.

4 First global route
====================

The global-route stage (03:03 to 03:31, ``build/gnn_top/logs/9_groute.log``,
kept)::

    groute: 341 input port buffers moved to their pins
    setup WNS -63.2 ps, TNS -1535.4 ps (slow); hold WNS -12.9 ps (fast)
    groute: 0 gcells over capacity
    drivers: pass 0, 0 drivers of violating nets, 0 upsized, 0 pins not found
    setup WNS 21.4 ps, TNS 0.0 ps (slow); hold WNS -13.5 ps (fast)
    hold: 3740 endpoints below 25 ps, shortfall 28206.5 ps
    hold: after repair_timing, 3702 endpoints below 25 ps, shortfall 26690.4 ps
    eco: hold mend pass 0, 3702 endpoints within 25.0 ps, 3702 delay cells, 0 left
    ...
    hold: after delay cells, 0 endpoints below 25 ps, shortfall 0.0 ps
    setup WNS -22.5 ps, TNS -317.7 ps (slow); hold WNS 14.0 ps (fast)
    repair: 0 gcells over capacity after the incremental routes

and ``report_check_types`` at its end listed 57 pins over the flow's 290 ps
slew aim, every one a top output port: 44 ``res_out_data`` and 13
``scan_out`` (worst ``scan_out[217]`` at 446.8 ps and
``res_out_data[175]`` at 427.2 ps; sign-off's limit is 320 ps). Detailed
routing started at 03:31; its first round left 15,612 markers (P15:
15,374).

Two causes were read from the stage's database (``10_repair.odb``) with
global-route parasitics, while the detailed route ran:

**Output ports.** ``res_out_data[175]`` is driven by its port buffer
``output1097``, a BUFx2 at (46.7, 174.6) um, 190 um from its pin at (0.1,
31.1) um, through 30.8 fF of wire: 220.2 ps at the buffer and 427.2 ps at
the pin. The port buffers were left by their drivers since P11, where
moved to their pins they took the long wire at their inputs behind
drivers that nothing sized. ``repair_design`` does not buffer a net that
ends at an output port: run on the repaired database, it counted 21 slew
violations, inserted no buffer and left 18 (placement estimates). The
violators were under the aim at the drivers step and over it at the
stage's end, after the delay cells' incremental routes.

**Setup.** 48 endpoints were below 0 ps at SS, and the worst path of
every one of them runs through a delay cell of the hold mend. The mend
allowed a cell where setup at the pin kept its 30 ps margin after twice
the slack to mend, but a cell adds its own delay whatever the slack.
Measured there on 80 cells of each kind:

========  =====================  =====================
Cell      SS, max (ps)           FF, min (ps)
========  =====================  =====================
HB1xp67   29.5 to 62.9 (40.7)    11.8 to 25.4 (16.4)
HB2xp67   40.7 to 86.1 (58.8)    19.6 to 40.6 (24.5)
========  =====================  =====================

Range and median. 3,531 HB1 and 134 HB2 cells were in the database.

Fixes (``d33757e``): the global-route stage moves the output port buffers
to their pins too, so that the long wire lies on the internal net, where
``repair_design`` buffers it and the drivers step upsizes its driver; the
hold mend charges each delay cell its largest SS delay seen above, rounded
up (65 ps for HB1, 90 ps for HB2), takes an HB1 where an HB2 would not
fit, and leaves an endpoint where neither fits.

The port-buffer move was tried first on P17's tree database in a folder of
its own, with the rest of the stage unchanged (3 threads, beside the
detailed route): 700 port buffer pins moved, no slew violator at the
drivers step, and none in ``report_check_types`` at the stage's end, with
setup -22.7 ps (TNS -409.5 ps) at SS and hold +13.5 ps at FF after 4,234
delay cells, the setup loss unchanged, as expected with the old guard.
P17's detailed route was stopped at 04:05 in its second round, and
``make signoff`` was started again at ``d33757e`` at 04:34, from the
global-route stage.

A dry run of ``make signoff`` (``make -n``) meanwhile ran the sign-off
commands for real, since they share recipe lines with the sub-makes,
which ``make -n`` runs: it repeated the tile's sign-off and tried the
top's on a folder without a top, and cost 30 minutes. The target now
prints the stages under ``make -n`` (``9940750``).

5 The ECO route's cap on a bad input, through make
==================================================

``make eco-route-bad ECO_ROUTE_BAD_THREADS=3`` ran on T14's routed database
from 02:24, beside the top's placement and tree stages and the first
global route. Its log (``build/checks/eco_route_bad/route.log``)::

    note  eco route: wires of 8929 nets with a pin in the lower left quarter removed
    eco: route attempt 1 stopped on DRT-1231, wires of 236 nets removed
    eco: route attempt 2, 2 rounds, markers after each: 7537, 2805
    FAIL  eco route: eco: route ended with 2805 markers at its cap of 1 rounds, see build/checks/eco_route_bad/reports/cap_bad_drc.rpt

and the target's own line::

    bad input failed as it must: build/checks/eco_route_bad/route.log

The make target now passes on its bad input, which it did not in P15,
where its pattern lacked the ``eco:`` prefix. The marker count differs
from P15's (1,270 on T13) with the tile, and this time the first attempt
stopped on DRT-1231 (a pin without an access point), after which
``route_eco`` removed the wires of the 236 nets it named and routed again,
as it is written to.

6 Second global route
=====================

``make signoff`` at ``d33757e`` redid the global-route stage from 04:34 to
04:53 (``build/gnn_top/logs/9_groute.log``)::

    groute: 700 port buffers moved to their pins
    setup WNS -72.5 ps, TNS -1671.7 ps (slow); hold WNS -55.1 ps (fast)
    groute: 0 gcells over capacity
    drivers: pass 0, 0 drivers of violating nets, 0 upsized, 0 pins not found
    setup WNS 24.4 ps, TNS 0.0 ps (slow); hold WNS -55.1 ps (fast)
    hold: 3796 endpoints below 25 ps, shortfall 29260.5 ps
    hold: after repair_timing, 3753 endpoints below 25 ps, shortfall 27107.3 ps
    eco: hold mend pass 0, 3753 endpoints within 25.0 ps, 3736 delay cells, 17 left
    eco: hold mend pass 1, 380 endpoints within 25.0 ps, 328 delay cells, 52 left
    eco: hold mend pass 2, 106 endpoints within 25.0 ps, 34 delay cells, 72 left
    eco: hold mend pass 3, 85 endpoints within 25.0 ps, 13 delay cells, 72 left
    eco: hold mend pass 4, 72 endpoints within 25.0 ps, 0 delay cells, 72 left
    hold: after delay cells, 72 endpoints below 25 ps, shortfall 874.0 ps
    setup WNS 24.4 ps, TNS 0.0 ps (slow); hold WNS 12.3 ps (fast)
    repair: 0 gcells over capacity after the incremental routes

``report_check_types`` at its end lists no slew, capacitance or fanout
violator. Against the first global route:

=====================================  ===================  ===================
Figure                                 First (3186bb0)      Second (d33757e)
=====================================  ===================  ===================
Setup after the setup repair, SS (ps)  +21.4                +24.4
Delay cells / hold buffers             4,188 / 43           4,111 / 37
Endpoints left below 25 ps             0                    72
Setup at the end, SS (ps)              -22.5 (TNS -317.7)   +24.4 (TNS 0)
Hold at the end, FF (ps)               +14.0                +12.3
Slew pins over 290 ps                  57                   0
=====================================  ===================  ===================

The 72 endpoints that the mend leaves are all ingress capture registers,
71 ``u_skid/capture_data_q`` bits and ``u_skid/capture_last_q``, with hold
+2.8 to +24.8 ps at FF and setup 68.3 to 94.7 ps at SS, too little for an
HB1 at its charged 65 ps with the 30 ps margin. They meet hold at global
route, short of the margin that the routed wires were seen to take (23.3
ps at the first percentile, P13); the ECO's hold repair (to 10 ps, with a
5 ps setup margin) is where they are mended if extraction takes them below
it. The delay-cell guard has no smaller cell than an HB1: a plain buffer
for such endpoints is a possible next step, not taken.

Detailed routing started at 04:53 at twelve threads and ended its rounds
at 06:20 with no marker (``build/gnn_top/logs/11_route.log``: 85 minutes,
peak 22.0 GB), the markers after each round being::

    15348 3036 2511 359 245 49 49 3 2 2 2 1 1 0

7 Continuous integration
========================

A clean clone of ``d835a47`` passed ``.ci/run`` with an empty HOME, from
04:57, in 25.2 minutes (``real 25m9.8s``) with ``NUM_CORES=3``, beside the
top's detailed route at twelve threads. The time is not comparable with
the 20-minute aim, which is judged at the default thread count with
nothing beside it (last: ``5d103b2``, 18.4 minutes).

8 First ECO round
=================

The sign-off run was started again at 06:39 at ``cf2449a`` (no stage input
changed against ``d33757e``), from the routed database. The first ECO round
read the extracted top at setup -48.6 ps (TNS -129.1 ps) at SS and hold
-9.7 ps at FF, with 21 register clock pins over the 55 ps aim at TT and six
port registers 56.6 to 66.6 ps from the mean arrival, and changed 70 cells
(``build/gnn_top/logs/12_1_eco.log``)::

    eco: clock pass 1, 11 register clock pins over 55.0 ps at TT, 3 drivers, 0 upsized, 3 split
    eco: 2 clock gates delayed
    hold: after delay cells, 0 endpoints below 10 ps, shortfall 0.0 ps
    final |  0 |  4 |  0 |  0 |  0 |  +0.0% |  8.557 |  -3152.5 |  0.0 |  0 | u_col7/u_issue_gate/u_icg/ENA
    eco: 12_1_eco changed 70 cells (60 added, 0 removed, 10 resized, 0 moved) and 796 nets (60 added, 736 routed again)

Its route did not end. The first attempt stopped in its third round on a
pin that the round had not changed, and the second stalled::

    [ERROR DRT-1231] Pin u_edges/g_entry\[3\].data\[114\]$_DFF_P_/SE does not have access point
    eco: route attempt 1 stopped on DRT-1231, wires of 179 nets removed
    eco: route attempt 2, 11 rounds, markers after each: 3646, 1424, 1388, 803, 759, 719, 712, 712, 712, 712, 688
    Error: eco.tcl, 550 eco: route ended with 688 markers at its cap of 10 rounds

The stage stopped after 110 minutes, as the cap intends, and saved
``12_1_eco_markers.odb``. The marker report was read by net and cell. Of
688 markers, 308 are spacing markers between a clock net and VDD or VSS on
M1 or M2, at the output pins of the tree's BUFx12 cells, on 84 of the 177
clock nets that carry the tree's non-default rule (double spacing); 381 lie
on BUFx12 cells. The rest are signal markers, most around the sequencer in
the band's centre. The round's own clock changes (three drivers split,
two gates delayed, one register moved) touch far fewer clock nets than the
84, and the same nets routed with no marker in the detailed route.

The reading taken from this: the router narrows a ruled wire to default
spacing where it meets a pin (its automatic taper), while it routes it,
and the database keeps no mark of that. A routed database that is read
again then presents those pin ends as rule breaks, which no round can
clear, and each round rips up the signal wires around them. The fix (``811ef96``) takes the rule off every clock net before the ECO
route. Sign-off judges the layout rules, which the kept wires meet at
their routed spacing. The first ECO round was run again from the routed
database at 08:31, at fourteen threads.

The rerun's route ended with no marker in its ten rounds (33 minutes at
fourteen threads, peak 25.7 GB)::

    eco: non-default rule taken off 177 clock nets
    eco: route attempt 1, 10 rounds, markers after each: 2044, 266, 201, 124, 73, 7, 3, 2, 2, 0

The route ended in the last round that its cap allows, so the cap of ten
rounds leaves no room; this is listed as a weakness.

9 Second ECO round, final stage and views
=========================================

The second round read the extracted database at setup +3.2 ps at SS and
hold +6.1 ps at FF in the flow's mode, with no clock-pin slew over the
aim, and passed it through unchanged. Two port registers stay over the
sign-off limit of 50 ps from the mean arrival, with no leaf within 30 um
that is nearer the mean (``build/gnn_top/logs/12_2_eco.log``)::

    eco: port register u_col1/activation_pick\[17\]$_SDFF_PN0_ +64.9 ps, no leaf within 30 um nearer the mean
    eco: port register u_col3/op_scalar\[1\]$_DFF_P_ +58.5 ps, no leaf within 30 um nearer the mean
    eco: timing met, no change

The round's test of a met database does not count port registers over the
limit, so a round that cannot move them passes them on. This is listed.

The fill, final and GDS stages ran. The top's views stage then stopped::

    Error: export_views.tcl, 28 handoff: 2470 check values moved, 2468 corrections computed

The resets ``core_rst_n`` and ``fabric_rst_n`` have setup arcs against both
clocks in the top's model, and the correction was keyed by input alone, so
that each reset's second arc was moved too. The fix (``2917e67``) computes
and applies the correction for each input and capturing clock. Run by hand
on P17's final database, the slow view is written (2,470 values moved, as
many as computed); on T14's final database, the tile's slow view, LEF and
netlist are byte-identical to those of the build. The typical and fast
views of the top were not written in this session.

Because the views stage failed, ``make signoff`` reported that the top did
not build and did not start its sign-off run. The top's sign-off was then
started by hand on the same build folder at ``811ef96``, with the command
and thread count of the Makefile (``signoff run signoff/gnn_top.toml -j 10
--out build/signoff/gnn_top``), and the own checks beside it (``make -k -j
4 checks xprop``).

10 Own checks on P17
====================

The own checks ran on P17's final database (``build/signoff/checks.log``
of this pass). All pass except flat timing in the functional mode at SS::

    FAIL  flat/func/slow/setup     -34.8 ps (top's own -27.9 ps, difference -6.9 ps); through the tiles' pins 25.4 ps (top's own 3.2 ps, difference +22.2 ps); worst path u_skid/in_ready$_SDFF_PN0_/QN to dma_in_ready
    pass  flat/func/slow/hold      18.9 ps (top's own 25.8 ps, difference -6.9 ps)
    pass  flat/func/fast/hold      6.1 ps (top's own 6.1 ps, difference +0.0 ps)
    pass  flat/shift/slow/hold     38.8 ps (top's own 38.8 ps, difference +0.0 ps)
    pass  flat/shift/fast/hold     13.7 ps (top's own 13.7 ps, difference +0.0 ps)
    pass  vt_share/gnn_top         11.9% SLVT (at most 35%)
    pass  ir/sum/VDD               1.95% (tile 0.72% + top 1.23%, at most 3.0%)
    pass  ir/sum/VSS               2.17% (tile 0.79% + top 1.38%, at most 3.0%)
    SCAN SHIFT PASS
    XPROP PASS: no control output unknown in 200 cycles after reset

Into the tiles' pins, flat setup is now 22.2 ps better than the top's own
timing through the views, and flat hold 16.9 to 25.2 ps worse (fast and
slow). Both still pass.

The failing path is the ingress ready output, in the sign-off mode whose
output delay counts from the mean clock arrival (the flow's mode read it at
+3.2 ps)::

    752.6  clock network delay (propagated), u_skid/in_ready CLK
     77.5  u_skid/in_ready$_SDFF_PN0_/QN (SDFHx1, 7 loads)
     57.3  u_skid/_1107_ (INVx2)
     61.7  _07_/Y (AND3x2, 20.7 fF)
     54.3  wire to output1012/A (196.5 ps slew)
     53.3  output1012 (BUFx2 at the pin)
    -27.9  slack

The AND3x2 that qualifies ``ingress_ready`` with the synchronised reset
sits at (21.2, 93.2) um, and ``dma_in_ready``'s pin and its buffer at
(0.6, 192.5) um, so about 120 um of wire is driven by a gate. The
register's clock arrives 40 ps after the mean. The gate belongs next to
the pin, or the pin next to the ingress logic; a driver at the gate's
output is the smallest repair. None of these was made in this session.

The top's sign-off run had not ended when this record was last written.
