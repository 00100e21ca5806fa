.. ----------------------------------------------------------------------------
.. top_thirteenth_pass.rst  Run P20: both levels for the RTL of 5bba3ce
.. ----------------------------------------------------------------------------

################################
Top thirteenth pass to GDS (P20)
################################

Run P20 lays out the RTL of ``5bba3ce``, which mends two faults found at the
ports after P19 (run record *RTL changes after the freeze*, section 2): a
push overtaken by a core reset, and idle cycles between jobs. The tile's RTL
is unchanged, but the machine had been replaced since P19, so the tile was
built again as run T16. Both levels were built from an empty build folder
with the Makefile's stage targets in one checkout at ``ded79c0`` (tile 14
threads; top 12 threads beside the tile's 3-thread sign-off run), which are
the stages and thread counts that ``make signoff`` runs. The flow scripts
are those of P19.

1 Sequence
==========

The table gives the steps as the logs reported them.

======  =================================================================
Time    Step
======  =================================================================
13:30   ``make tile-gds top-tile-views`` starts: tile synthesis
13:39   tile global route and its repair done; detailed route starts at
        fourteen threads, beside RTL simulations
14:42   tile detailed route ends with no marker (60 minutes)
14:43   tile ECO stage: setup +12.8 ps (SS), hold +8.6 ps (FF), no change
14:50   tile views written
14:53   the tile's sign-off run (three threads, ``--record``) and
        ``make top-gds top-views`` (twelve threads) start
15:34   ``SIGNOFF PASS gnn_tile: 27 passed`` (run T16); 16 figures written
        to ``runs/signoff.csv``
15:40   top placed: setup +3.8 ps on ideal clocks
15:58   tree stage: setup -2.6 ps (SS), hold +5.7 ps (FF) after its
        repairs; mean insertion 709.9 ps at SS with 169.5 ps of skew, port
        registers -21.9 to -2.0 ps from the mean (none over 30 ps)
16:24   global route with no overflow and its repair: setup +18.5 ps
        (SS), hold +15.2 ps (FF); 95 endpoints stay under the 25 ps hold
        margin
16:25   detailed route starts at fourteen threads
18:42   detailed route at its thirteenth round with 20 markers (16,938
        after the first round, 4,928, 4,385, 1,367, 708, then 36 for three
        rounds), against its cap of 20 rounds
18:52   detailed route ends at its cap with 6 markers (two shorts, three
        metal spacing, one cut spacing), 2 hours 27 minutes; no antenna
        violation
18:53   first ECO round: the extracted top reads setup -34.4 ps (SS) and
        hold -4.2 ps (FF) in the flow's mode (P19: -1.8 and -3.1 ps)
18:58   the round changed 104 cells (2 port registers moved, 72 hold delay
        cells, 15 resized) and its setup repair ended at +5.4 ps; its route
        starts
19:00   the route's first try stops on DRT-1231 (no access point for
        ``u_edges/g_entry[3].data[169]/SE``, a flop in the centre hotspot)
        and the wires of 222 nets around it are removed for a second try
20:00   the session that ran P20 so far ends while the round's route runs;
        the next session finds the build folder and 11_route.odb intact
20:23   the first ECO round runs again unchanged from 11_route.odb (make
        top-eco, fourteen threads); it repeats the first run to the marker
        count (section 4)
22:13   its route stalls at 224 markers after the clearing step; the stage
        stops and saves 12_1_eco_markers.odb
22:25   the first ECO round runs again with a hold aim of 4 ps in place of
        10 ps (``14fb9b9``): 41 cells changed
23:52   its route stalls at 102 markers after the clearing step
23:53   trial P21 starts in a separate checkout: P20's flow with placement
        padding, from the floorplan (section 5)
01:07   P21's global route and repair end: setup -215.4 ps at SS after the
        repair, against P20's +18.5 ps; P21 is rejected
02:36   next session: the build folder is intact; the saved database of
        the stall at 102 markers holds no wire of the second net at three
        of its shorts (section 6)
02:44   the first ECO round runs with each route try in a session of its
        own; its second try ends at 3 markers at one cell at the band
        centre (04:06); a third try is stopped at 04:41
04:42   the first ECO round runs again (``3b84678``), with that cell moved
        off the grid's via stacks first
05:47   its route ends with no marker in its second try (12 rounds)
05:48   ``make signoff TOP_SIGNOFF_FLAGS=--record`` starts on the folder
        (``3b84678``): the tile's sign-off run beside the top's second ECO
        round (section 7)
06:29   ``SIGNOFF PASS gnn_tile: 28 passed`` (T16's database again)
07:20   the second ECO round's second route try ends with 1 marker after
        17 rounds; its third try moves two flops off the grid's via
        stacks and routes again
08:13   the third try ends with no marker after 7 rounds: ``12_eco.odb``
        is saved, and the fill, final, GDS, views and the top's sign-off
        run follow in the same ``make signoff``; the session ends during
        the final stage
08:38   next session: the build folder is intact; the final stage runs
        again (section 7) and reads setup -68.8 ps at SS and hold -34.2
        ps at FF; its sign-off run is stopped in the views stage
09:08   the second ECO round runs again at ``3718659`` (section 8)
10:05   it routes clean; its final stage reads setup +1.1 ps and hold
        -11.9 ps
10:34   the second ECO round runs again at ``4f9483d``
11:28   it routes clean (12 rounds of its second try)
11:51   final stage: setup +1.8 ps at SS, hold +2.1 ps at FF
12:26   the top's sign-off run and the own checks start beside the tile's
        sign-off run; the machine's memory limit stops the top's sign-off
        run (after gatesim) and the top's scan shift simulation
12:34   the top's sign-off run starts again alone, with ``--record``;
        ``SIGNOFF PASS gnn_tile: 28 passed``
12:58   ``make check-scan`` again: ``SCAN SHIFT PASS`` at both levels
======  =================================================================

The worst setup endpoints at the start of the first ECO round are the job
queue's read pointer (``u_control/u_job_queue/read_gray[0]``, -34.4 ps at
the start), the tiles' ``op_vec`` inputs (``u_tile_s5/op_vec[8]``,
``u_tile_n4/op_vec[23]``) and the sequencer's slot clock gate enable. The
``op_vec`` paths run from the column's read address through the SRAM, and
the column now selects each feature half's read address between the
aggregation row and the activation row, which adds a multiplexer before the
SRAM address. The worst path of all starts at the sequencer's
``job_ready`` register at the band centre and reaches the job queue in the
west strip through five wire buffers (370 ps of the path at SS), with its
launch clock 104 ps later than its capture clock. Section 4 gives the first
ECO round's routes; the second round, the final stage, the views and the
top's sign-off run have not run.

The top's detailed route is far slower than P19's (96 minutes to no marker
in 17 rounds at eight threads). Its first two rounds took 25 and 31 minutes
at fourteen threads, and its last markers sit in one spot at the band's
centre, about x = 600 to 606 um and y = 119 to 142 um, where the sequencer
meets the edge SRAMs (``build/gnn_top/reports/11_route_drc.rpt-15.rpt``:
seven shorts, eleven metal spacing, twelve end-of-line keep-out, four cut
spacing and two end-of-line spacing markers on M3 and M4, most against the
VSS and VDD rails). The sequencer gained the next job's fields, the job
stages and the activation row and half of the columns, and
``runs/top_placed_p20.png`` (drawn by ``make top-image`` from P20's
placement) shows the centre logic (red) as a dense block whose east edge
meets the markers.

2 The tile (T16)
================

The tile's sign-off run ends::

    SIGNOFF PASS gnn_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

with setup +12.8 ps at SS and hold +8.6 ps at FF (T15: +13.3 and +9.0 ps)
and 5,252.2 um2 of cells. The tile's detailed route repeats its figures to
about a picosecond from one rebuild to the next, as T10 to T15 did.

3 The top's placement and tree
==============================

Placement's repair inserted the usual buffer trees on the scan enable and
the tile pins. Its timing repair left one new register among the worst
endpoints, ``u_col0/activation_on_half[1]``, the column's register of the
activation read's half, which the sequencer's issue wires reach across the
band (placement WNS +3.8 ps, P19 +3.3 ps).

The tree stage's port registers lie from -21.9 to -2.0 ps from the mean at
SS (``build/gnn_top/reports/8_cts_clock_slow.txt``), so at this stage every
port register is within the specification's 30 ps::

    clock        port regs   min - mean   max - mean over 30 ps
    core_clk          536        -21.9         -2.0          0
    fabric_clk        289         -7.8          6.6          0

4 First ECO round
=================

The first ECO round ran three times from the same ``11_route.odb``
(``build/gnn_top/logs/12_1_eco.log``; the logs and marker reports of the
earlier runs were kept outside the repository). Each route starts with a
try that stops on DRT-1231 at the same pin,
``u_edges/g_entry[3].data[169]$_DFF_P_/SE`` in the centre hotspot, which
no changed cell touches; the stage then removes the wires of the 222 nets
around that flop and routes again, and after a stall removes the wires of
the signal nets that the markers name and routes a last time.

==========================  =====================  =====================
Figure                      hold aim 10 ps         hold aim 4 ps
==========================  =====================  =====================
Endpoints under the aim     59 (hold WNS -4.2 ps)  12
Cells changed               104 (89 added, 15      41 (26 added, 15
                            resized)               resized)
Nets routed again           1,251                  635
Setup after the repair      +5.4 ps (SS)           +5.4 ps (SS)
Markers, second try         4364, 879, 579, 358,   3789, 793, 445, 307,
                            330, 299, 280, 280,    205, 185, 183, 178,
                            278, 270, 263, 263,    151, 151, 123, 104,
                            263, 231, 230, 227,    104, 104, 105, 101,
                            222                    101
Nets cleared, last try      154                    54
Markers, last try           859, 273, 256, 240,    338, 163, 148, 120,
                            235, 228, 228, 228,    120, 102, then 102
                            228, 228, then 224     for eleven rounds
                            for seven rounds
Markers at the stall        224                    102
of them west of x = 60 um   123                    80
Time (fourteen threads)     1 h 50 min             1 h 27 min
==========================  =====================  =====================

The round at 10 ps was run twice, the second time after the session that
first ran it had stopped, and repeated the first's marker counts as far
as the first had run. The setup repair is the same in both (the worst
endpoint, the job queue's read pointer, mended by sizing). The hold aim of
4 ps (``TOP_ECO_HOLD_MARGIN``) replaced 10 ps because the 72 delay cells of
the first round stood beside the west strip's port buffers and in the
columns, and most of its markers lay within 10 um of a new cell; sign-off
still needs hold met at every corner, and the second round passes a
database only when hold is met there.

Neither route converges. The markers that stay are shorts and end-of-line
keep-outs on M2 and M3, most in the west strip between the port buffers'
nets: pairs of nets routed again along one M3 track, such as ``net618``
and ``net619`` at x = 42.2 um or ``net604`` and ``net19609`` at x = 48.0
um, short at each global-route cell edge over 50 to 70 um. Clearing the
named nets brings the same markers back, since the nets are routed again
on the same guides. Both point at too little free track in the west strip
and at the band centre, where the main route also ended at its cap with 6
markers, rather than at the size of the change. (Section 6 shows this
reading of the west strip's markers to be wrong: they lay against wires
that the saved database no longer held.)

5 Trial P21
===========

P21 is P20's flow with placement padding of one site on each side of every
cell (global placement's ``-pad_left 1 -pad_right 1`` and
``set_placement_padding -global -left 1 -right 1`` in every top stage's
legalisation), run from the floorplan in a checkout of its own at
``14fb9b9`` plus that change, with twelve threads (``make top-repair``), to
give each pin a free track beside it. It was judged at placement and global
route against P20's figures, with no detailed route:

======================================  ===================  ===================
Figure                                  P20                  P21 (padding)
======================================  ===================  ===================
Placement, setup WNS (ideal clocks)     +3.8 ps              +0.1 ps
Tree stage, setup SS / hold FF          -2.6 / +5.7 ps       -12.0 / +9.2 ps
Tree, mean insertion and skew at SS     709.9, 169.5 ps      693.4, 203.4 ps
Port registers from the mean at SS      -21.9 to -2.0 ps     -37.6 to +4.4 ps
Port registers over 30 ps               0                    257 (u_skid)
Global route overflow                   0                    0
Global route wirelength                 1,640,560 um         1,670,408 um
Hold delay cells at global route        4,037                3,622
Last legalisation moves, sum / max      6,293 / 11.4 um      7,424 / 21.3 um
Repair's end, setup SS / hold FF        +18.5 / +15.2 ps     -215.4 / +14.5 ps
Incremental route                       no congestion        ends with
                                                             congestion
                                                             (GRT-0115)
======================================  ===================  ===================

At its end P21's repair stage reports 119 violations, slews among them
up to 577 ps against 290 ps on scan inputs of the edge store and on hold
delay cells. The padding takes the room beside each cell that the 3,600 hold delay
cells of the global-route repair need: they land further from their loads
(largest move 21.3 um against 11.4), their nets are longer and slower, and
the incremental route finds too few tracks. P21 is rejected and its change
is not in the flow. Placement padding on all cells is not the way to give
the routes room in the west strip and at the band centre; the next fixes to
try act there alone (a lower density or a partial blockage in those two
places, or a wider sequencer window), and for the ECO routes, fresh global
routes for the nets that a stall names, since routing them again on the
same guides brings the same markers back.

6 The stall's cause and the ECO route in sessions
=================================================

Section 4 read the stalls as a lack of free track. That reading was wrong.
The saved database of the stall at 102 markers (``12_1_eco_markers.odb``)
was searched for every wire shape inside three of the short markers
(``net618``/``net619`` at x = 42.2 um, ``net604``/``net19609`` at x = 48.0
um, ``net635``/``net1071`` at x = 48.9 um): each holds a wire of one of its
two nets only. ``net618``, for one, runs on the M3 tracks at x = 42.55 to
42.71 um and has no shape at x = 42.2 um. The detailed router keeps its own
copy of the design between two calls in one OpenROAD session and takes in
only the changes that the database reports to it; the wires that the stage
removed between its tries (after the DRT-1231 stop and after the first
stall) stayed in that copy, and the router counted shorts against them that
no round could clear, at each worker's edge along the old wire.

A new session on the same saved database was run by hand at fourteen
threads (``detailed_route`` with no net cleared): through half of its first
round, which covers the die from the west edge past the band centre, it
found 1 violation where the stall had listed 98. It was stopped there to
free the machine.

The ECO stage now runs each try of its route in a session of its own
(``flow/top/eco_route.tcl``), each from the database that the try before
saved, with the same rules (clearing around a DRT-1231 pin, then clearing
the nets of the markers, at most twice). Its first run (with that change
alone, before the cell move below, not committed on its own), from the
same repair as
the 4 ps round of section 4 (41 cells changed), gave try 1: DRT-1231 at the
same SE pin (10 minutes); try 2, with the 222 nets around that pin cleared:
3690, 694, 346, 208, 106, 86, 80, 70, 64, 10, 8, 7, 7, 4, 4, 4, 3 markers
in 17 rounds (65 minutes, of which the first two rounds took 16 minutes
each).

The 3 markers left lie at one cell at the band centre: M3 spacing and a
short between ``u_sequencer/_0879_`` and ``u_sequencer/_0947_``, the
output Y and the input A2 of ``u_sequencer/_1703_`` (AO32x1), and the VSS
and VDD via stacks under the M5 stripe pair at x = 602.88 to 603.19 um,
between which the pins lie. The main route had ended at its cap with the
same marker on ``u_sequencer/_0879_``, at the same place. A third try, with
the 3 nets cleared, was started and stopped in its second round (66
violations after its first round, 31 at 90% of its second), since each of
the first two rounds of a try takes 16 to 20 minutes and routing the nets
again leaves the pins where they are.

So the round now moves such a cell first (``flow/top/grid_markers.tcl``):
a marker between a signal net and VDD or VSS, in the routed stage's report
or in a try's, names the cells of that net with a pin within 0.5 um, and
each moves to the nearest free place within 8 um and 14 rows where the
pins of the named nets keep 0.05 um from every M5 stripe; its nets get new
global routes in the incremental route and lose their wires. The band
centre is full: ``u_sequencer/_1703_`` has no free place in its own row
segment (x = 596.3 to 615.0 um) within two rows, and moves 5.6 um east and
12 rows north, to (608.634, 141.480). The stage also names
``u_edges/word[13]``, whose pin already keeps clear, and "moves" it by 0
um; the log's count of 2 moved cells includes it.

The first ECO round with both changes (``3b84678``, ``make
build/gnn_top/12_1_eco.odb``, fourteen threads) changed 42 cells (26 added,
15 resized, 1 moved) and routed 671 nets again. Its first try stopped on
DRT-1231 at the same pin; its second routed clean::

    eco: route try 2 (clearing pins), 12 rounds, markers after each: 4033, 796, 539, 251, 129, 87, 48, 46, 1, 1, 1, 0

with no antenna violation and every net routed, 65 minutes from the start
of the stage. ``build/gnn_top/12_1_eco.odb`` is the first ECO round's
database of P20.

7 Second ECO round and sign-off
===============================

``make signoff TOP_SIGNOFF_FLAGS=--record`` ran on P20's folder at
``3b84678``: the tile's stages were up to date, and its sign-off run ended::

    figures: bench_agg_edges_per_cycle=1 bench_agg_stream_edges_per_cycle=0.89 bench_xform_macs_per_cycle=128 bench_cycles=8035 synth_cells=27503 die_area_um2=8680.3 core_area_um2=8468.1 cell_area_um2=5252.2 wire_length_um=1.5046e+05 power_mw=7.2232 period_ns=1 setup_slack_ns=0.012782 hold_slack_ns=0.008608 timed_endpoints=28324 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS gnn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's second ECO round read the first round's routed database,
extracted, at setup -9.8 ps (SS, TNS -12.8 ps) and hold -27.4 ps (FF),
with 29 endpoints under the 4 ps hold aim (275.1 ps short in all). It
upsized two clock drivers and split two more (9 register clock pins over
55 ps at TT, at the band centre), and its repair ended at setup +8.7 ps
estimated (the job queue's read pointer again, mended by sizing) and hold
at +4.2 ps or more with 9 delay cells: 38 cells changed (31 added, 7
resized) and 540 nets routed again. Its route's first try stopped on
DRT-1231 at another scan-enable pin of the edge store,
``u_edges/g_entry[3].data[16]/SE``; its second ended with 1 marker::

    eco: route try 2 (clearing pins), 17 rounds, markers after each: 4598, 1251, 1009, 385, 242, 193, 178, 170, 170, 167, 129, 98, 55, 12, 7, 7, 1

M3 spacing between the VSS via stack at x = 600.3 um and the clock leaf
``clknet_leaf_17_u_edges/g_entry[2].entry_clk``. Its third try moved the
two flops on that leaf whose clock pins lay within 0.5 um of the marker
(``u_edges/g_entry[2].data[191]`` by 9.3 um and
``u_edges/g_entry[2].data[159]`` by 6.1 um), routed again from the second
try's database, and ended with no marker and no antenna violation::

    eco: route try 3 (clearing markers), 7 rounds, markers after each: 361, 102, 93, 92, 92, 25, 0

So both ECO rounds of P20 have routed clean and ``build/gnn_top/12_eco.odb``
exists. The fill ended, and the session that ran this ``make signoff``
ended inside the final stage, after it had written ``14_final.odb`` and
the SPEF but before its reports. The next session removed the final
stage's files and ran it again from ``13_fill.odb``
(``build/gnn_top/reports/14_final_summary.txt``)::

    setup WNS, slow corner              -68.8 ps
    setup TNS, slow corner             -263.1 ps
    hold WNS, typical corner            -18.0 ps
    hold WNS, fast corner               -34.2 ps
    hold TNS, fast corner              -757.8 ps
    setup WNS into tiles, slow           16.1 ps
    hold WNS into tiles, fast            59.0 ps

The round's own estimate had been +8.7 ps of setup and at least 4.2 ps of
hold. The worst setup path starts at ``u_sequencer/job_ready`` and ends at
the job queue's read pointer, with the launch clock at 856.3 ps and the
capture clock at 643.4 ps. The clock path gives the cause::

    16   27.2   37.7  144.9  782.4 ^ clkbuf_leaf_14_clock_htree_tap_3_net_regs/Y (BUFx24_ASAP7_75t_R)
     5    5.0   16.8   73.2  855.6 ^ clock_eco_1_124083/Y (BUFx24_ASAP7_75t_R)

The round had upsized ``clkbuf_leaf_14_clock_htree_tap_3_net_regs`` from
BUFx12 to BUFx24 and then put five of its registers (``job_ready``,
``egress_idle_q``, ``close_wait_active``, ``close_transform`` and
``bank_free_q``, at y = 115 to 123 um) behind a new BUFx24 placed halfway
to them. The band centre has no free room: legalisation moved the upsized
driver 8.1 um north, from y = 139.6 to 147.7 um, away from its registers
(y = 132 to 136 um), and the new buffer 14.7 um south of the place at
which the repair had timed it. At SS the leaf's registers came 72 ps after
the mean and the five behind the new buffer 146 ps after it. The same
five registers, late as captures, give the worst hold paths at FF
(``close_bank`` to ``close_transform``, -34.2 ps, capture clock 559.9 ps
against 394.5 ps). The other failing setup paths start at
``last_node[7]`` on the same leaf. No sign-off was run on this database.

8 Second ECO round with clock pins moved
========================================

Since ``3718659``, a register clock pin over the 55 ps slew aim at TT
moves first to another leaf net behind the same clock gate, one that has a
register within 15 um and whose registers' mean arrival lies within 30 ps
of the clock's mean at every corner (at most three pins a net); only the
drivers of pins that stay over the aim are upsized or split. On the first
round's database, taken to the end of the clock pass by a copy of the
stage run by hand at four threads, the pass moved eight of the nine pins
(``job_ready`` and ``egress_idle_q`` to ``clknet_leaf_29``, three to
``clknet_leaf_24``, three to ``clknet_leaf_11``; 10.2 to 14.1 ps from the
mean predicted) and upsized and then split only
``clkbuf_0_u_col5/write_clk`` for the port register
``u_col5/write_out_data[14]``, as before. ``job_ready`` then read 732.8 ps
at SS against 856.3 ps in the final stage above, and setup was met at the
estimate before any repair.

The second round was then run again with ``make build/gnn_top/12_eco.odb
-o build/gnn_top/12_1_eco.odb``, which keeps the first round's database of
``3b84678``. The change also applies to the first round, whose clock pass
upsized one driver for three pins, so a rebuild from an empty folder
redoes that round and need not give the same database.

At ``3718659`` the round changed 32 cells (30 added, 2 resized) and 446
nets, estimated setup +5.4 ps after its repair, and routed clean in its
second try (the first stopped on DRT-1231 at the same scan-enable pin)::

    eco: route try 2 (clearing pins), 17 rounds, markers after each: 3750, 902, 788, 480, 300, 214, 177, 164, 86, 69, 41, 16, 16, 1, 1, 1, 0

The fill and final stages then read setup +1.1 ps at SS (TNS 0) and hold
-11.9 ps at FF (TNS -99.3 ps), 14 endpoints under zero, every one a
register of ``u_col5/write_out_data``, most on scan inputs. Their capture
clock runs through the column's write-clock root,
``clkbuf_0_u_col5/write_clk``, which the round had still upsized to
BUFx24 for the one port register on its net
(``u_col5/write_out_data[14]``, put there by the first round) and which
legalisation had moved 8 um. At FF the next buffer down,
``clkbuf_4_7_0_u_col5/write_clk``, now takes 91.7 ps, and the repair had
timed the branch on the wires of the first round. Since ``4f9483d`` a
clock driver that feeds other clock cells is never upsized: its far sinks
go behind a BUFx12 of their own. On the first round's database the pass
then moves the same eight pins and splits the root's one sink, with the
root left at BUFx12.

At ``4f9483d`` the round (again with ``-o`` on the first round's
database) changed 22 cells (21 added, 1 resized) and 327 nets, put the
root's sink behind ``clock_eco_0_0`` (placed 4.3 um from its aim), again
estimated setup +5.4 ps, and routed clean in its second try::

    eco: route try 2 (clearing pins), 12 rounds, markers after each: 3143, 659, 470, 219, 83, 29, 26, 26, 1, 1, 1, 0

The final stage (``build/gnn_top/reports/14_final_summary.txt``)::

    setup WNS, slow corner                1.8 ps
    setup WNS, typical corner           121.2 ps
    hold WNS, typical corner             10.7 ps
    hold WNS, fast corner                 2.1 ps
    setup WNS into tiles, slow           16.1 ps
    hold WNS into tiles, fast            59.0 ps
    cell area                          8738.4 um2

The GDS, views and sign-off runs then ran with the commands of ``make
signoff``, each ``make`` given ``-o build/gnn_top/12_1_eco.odb`` (the
commands were typed in a script outside the repository, since make passes
no ``-o`` to the make calls inside the ``signoff`` target).

9 Sign-off of P20
=================

The own checks and both sign-off runs started at 12:26 beside each other,
as ``make signoff`` runs them. The machine's memory (47 GB) ran out while
the flat timing cases, the IR check and the top's scan shift simulation
ran beside the top's sign-off run and the bad-input route of section 10:
the kernel stopped the sign-off run's main process (8.9 GB) after its
gatesim class and the Icarus build of the scan simulation. The top's
sign-off run was started again alone at 12:34 (``signoff run
signoff/gnn_top.toml -j 11 --record``), and ``make check-scan`` again
once memory allowed: ``SCAN SHIFT PASS`` at both levels (the top's 308
chains through the sixteen tiles, 118,230 flops, 791 s). Every other own
check passed on its first run: SLVT share (tile 17.7%, top 11.9%),
outline, channels (7.97 to 8.02 um), IR split (VDD 1.96%, VSS 2.18%),
port budgets, scan exceptions, the four-state simulation and the eight
flat timing cases (functional mode at SS setup +1.8 ps, at FF hold +2.1
ps; shift mode at FF hold +9.6 ps).

The tile's run ended ``SIGNOFF PASS gnn_tile: 28 passed`` again. The
top's run (85 minutes) ended::

    figures: ... synth_cells=25897 die_area_um2=2.7323e+05 core_area_um2=2.7171e+05 cell_area_um2=8738.4 wire_length_um=1.5558e+06 power_mw=286.08 period_ns=1 setup_slack_ns=0.001804 hold_slack_ns=0.002068 timed_endpoints=43542 ...
    SIGNOFF FAIL gnn_top (not signed off): 27 passed; failed: clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

It passed slack (42 of 42 items), corners, parasitics, DRC, LVS, IR drop,
grid, power, routing, crossings, gate-level simulation, equivalence,
bench, coverage, mutants, placement, the SDC classes, macros, levels and
goals. The record class wrote the 19 figures to ``runs/signoff.csv`` and
failed only on its pending row ``gnn_top:record``, which the run had read
at its start and which had been removed from ``signoff/pending`` while it
ran (``nothing fails under the pending row gnn_top:record: remove the
row``). The two other classes failed on one item each::

    FAIL  electrical   11 of 13 items passed, 2892 s
            fail slew/func/SS: 1 pins over; worst wire14949/A 0.3262 ns (at most 0.32)
    FAIL  clocks       15 of 16 items passed, 4394 s
            fail port_skew/func/SS/core_clk: 0.064847 ns (at most 0.05), u_col5/write_out_data[14]$_DFF_P_/CLK at 0.7727, mean 0.7079; 1 of 567 port registers over

``wire14949/A`` is the far end of a 173 um net from ``output1507``
(BUFx12_ASAP7_75t_L at x = 326.7 um), which the second ECO round had
upsized for this pin at the estimate. A trial stage run by hand through
make (not kept) gave the driver its SLVT flavour, which has the same
footprint and needs no new routing; the pin then read 321.8 ps, still
over. The net needs a buffer near its middle.

``u_col5/write_out_data[14]`` is the port register that the first ECO
round moved onto its column's write-clock root (16.3 ps predicted), and
whose clock pin the second round then put behind ``clock_eco_0_0`` to
meet the 55 ps slew aim at TT. That buffer's delay makes it late. The
project's clock report (``make top-clock``) had shown no port register
over 30 ps at SS, TT or FF, because it counts the 536 core_clk registers
on paths from and to the stream, AHB and interrupt ports, and sign-off
counts 567; this register is among those that the report leaves out.
Both misses are in ``signoff/pending``. A third ECO round that buffers the
long net and gives the register a clock pin that meets the slew aim
without a buffer of its own is the next work, with the clock report
counting the same registers as sign-off.

10 The ECO route's bad input
============================

``make eco-route-sessions-bad ECO_ROUTE_BAD_THREADS=3`` ran from 08:38
beside the top's runs (at a lower priority). Its tries went as the stage
intends: the first stopped on DRT-1231
(``u_drain_buffer/g_bank[1].g_row[12].value[18]/D``), the second (pins
cleared) ended at 3,168 and then 1,391 markers, the third (markers
cleared) at 5,517 and then 769. It was stopped in its fourth and last try
at 12:34, to free memory for the top's sign-off run, so the make target
has still not been seen to print its FAIL line.
