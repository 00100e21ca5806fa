.. ----------------------------------------------------------------------------
.. top_fifth_pass.rst  Top fifth pass to GDS, run P12
.. ----------------------------------------------------------------------------

###################################
Top fifth pass to GDS (P12)
###################################

Run P12 is one invocation of ``make signoff`` on a new machine, from an
empty build folder, at commit ``18d955c``. The ECO stage's script changed
to that of ``b3795c5`` while the top was being placed, before the make
reached the stage, and the stage read the new script. No other input
changed during the run. The tile of this rebuild is T11. Placement and the
tree ran at six threads, detailed routing and the ECO at eight, and the
tile's sign-off ran at six threads beside the top's build.

1 Changes from P11
==================

Each change answers a line of P11's reports.

================================  ==========================================  ==============================================
P11 finding                       Figure                                      Change
================================  ==========================================  ==============================================
Output buffers at their pins      ``output1417/A`` at 488.9 ps at SS, the     Only input buffers move to their pins
                                  worst of 100 slew pins
ECO route stopped on DRT-1231     22 minutes in, at an unchanged pin          Wires around changed cells cleared first; on
                                                                              a second DRT-1231 every signal wire goes and
                                                                              the top is routed again on its global routes
Clock-pin slew at TT              169.9 ps against 60 ps, 12 pins behind      The ECO stage loads the typical corner and
                                  one gate (``u_col0/write_out_marker``)      upsizes the driver of each clock net with a
                                                                              register clock pin over 55 ps there
``make signoff`` time             each level's sign-off after both builds     The tile's sign-off runs beside the top's
                                                                              build, the own checks beside the top's
                                                                              sign-off
================================  ==========================================  ==============================================

The clock step was tried on the routed tile before the run reached it: at
an aim of 17.9 ps it upsized 287 drivers in three passes, and at 55 ps it
found no pin, as the tile's clock pins lie at 18 ps or less at TT.

2 Tile T11
==========

The tile took 93 minutes to its views, 83 of them from its tree to its
routed database, and its sign-off run (``signoff run signoff/gnn_tile.toml
-j 6``, 12 minutes beside the top's synthesis) ends
``SIGNOFF PASS gnn_tile: 27 passed``. Its figures against the two earlier
builds from the same inputs:

==================  ==========  ==========  ==========
Figure              T9          T10         T11
==================  ==========  ==========  ==========
Setup (ps)          +12.2       +12.8       +11.4
Hold (ps)           +9.5        +8.6        +9.2
Cell area (um2)     5,252.55    5,252.2     5,252.2
Wire length (um)    150,530     150,460     150,510
==================  ==========  ==========  ==========

3 Clock tree and global route
=============================

The tree stage repeats P11's figures within a picosecond, since nothing
before it changed. The global-route stage moved 347 input buffers to their
pins (P11: 706 port buffers, inputs and outputs) and left the 575 output
buffers by their drivers.

====================================  ==============  ===============
Figure                                P11             P12
====================================  ==============  ===============
Register mean arrival, SS (ps)        971.7           971.7
Register spread, SS (ps)              267.8           266.9
Port registers from the mean (SS)     -33.7 to +30.4  -33.7 to +30.4
Setup after the tree (ps)             -3.5            -5.3
Hold after the tree, FF (ps)          -41.9           -42.0
Setup at global route (ps)            -193.4          -177.5
Setup after its repair (ps)           -1.4            +5.2
Hold after the repair, FF (ps)        -67.3           -53.4
Pins over 290 ps after the stage      144             205
Global route overflow                 0               0
====================================  ==============  ===============

Of the 205 pins over the stage's slew aim, 56 are output ports (``scan_out``
and ``res_out_data``) and 53 tile ``op_vec`` pins. The output buffers now
drive the long wire to their ports: ``output1409``, a ``BUFx2`` beside tile
n6, drives 190 um to ``scan_out[223]`` on the east edge (34.8 fF of wire),
and the port reads 394 ps of slew at FF behind 85 ps at the buffer. Neither
place for an output buffer serves a wire of that length, which needs a
repeater. The ECO stage's ``repair_design`` on the extracted wires is the
step that can insert one.

4 Port paths in sessions of one corner
======================================

Sign-off times each corner in a session of its own, where the SDC's
``at_mean_arrival`` names the register nearest the mean as the reference
pin of every port delay. The repaired global-route database was timed so,
one corner a session on placement wires, to find the causes of P11's two
port failures.

The ingress window. At SS the reference is ``u_col1/drain_out[65]``, whose
clock leaves the root on another branch than the ingress registers', so
the two paths share nothing that the reconvergence credit could return.
The reference is launched early, with the 5% derate, and the capture
register is clocked late::

      915.8 v dma_in_valid (in)                  launch from the reference, 914.2 ps
     1053.5 ^ u_skid/capture_valid_q/CLK         capture, late
      -92.1   slack (VIOLATED)                   hold at SS

The register mean at SS is 976.0 ps and the capture register's own arrival,
midway between early and late, is 992.8 ps, well inside the port window.
Of the 92 ps, about 48 ps is the early derate on the reference path
(914.2 ps against its nominal 962 ps) and about 60 ps the late derate on
the capture path. Hold at FF reads -69.6 ps, and setup at SS on the same
registers +19.1 ps, so no delay fits between them. The specification
counts port budgets from the mean arrival itself, which sign-off's
``mean_clock_arrival`` gives as a number, without a derated reference
path. That form suits only a session with one corner, while the flow's
stages load two. The next pass tries it in the sign-off modes.

The late port register. ``u_sequencer/east_activation[0]`` is the first
flop of scan chain 304, so its scan input comes from a port. It sits on the
free register tree, on leaf ``clkbuf_leaf_87`` at x = 605 um, whose input
comes from ``clkbuf_3_7_2`` at x = 926 um through two buffers that the tree
builder's own long-wire repair inserted (``wire11815``, ``wire11814``,
among its 16 buffers in 6 nets). The leaf's 13 registers, the eight
``east_activation`` flops among them, lie 97 to 100 ps after the mean at
SS (1,071.9 ps against 971.7 ps after the tree stage, in a session of the
slow corner alone) and 103.6 ps after it at FF. The port step found no
net within its 40 um reach that it predicted better, and it takes as
candidates only nets driven by ``BUFx12``, not the builder's repair
buffers. The leaf's detour back west is the cause to remove.

5 Detailed route, ECO and final
===============================

The top reached its placed database 28 minutes after the tile's views,
its tree 15 minutes later and its repaired global route 8 minutes after
that. The router ran 8 rounds at eight threads (15,145, 2,785, 2,081, 62,
14, 8, 9 and 0 markers) in 72 minutes and left no marker. The whole build,
both levels to GDS and views, took 4 h 55 min.

The ECO stage read the extracted top at -45.6 ps of setup at SS (TNS
-232.2 ps) and -57.1 ps of hold at FF, with 118 slew and capacitance
violations. Its steps:

* Clock drivers: 27 register clock pins lay over 55 ps at TT. The first
  pass upsized 13 of their 15 drivers, and the second found 20 pins still
  over the aim behind 11 drivers already at their strongest size
  (``BUFx24`` on long clock wires and trunks, ``BUFx16f`` on the tile
  clock taps). ``u_col0/write_out_marker``, P11's worst gate, is not among
  them.
* ``repair_design`` mended 60 slew violations (15 buffers, 19 resized).
* Hold repair found 1,291 endpoints, inserted 925 hold buffers and stopped
  with RSZ-0064 at the ingress window: -57.1 ps at
  ``u_skid/capture_valid_q`` and -26.3 ps at ``capture_data_q[181]``.
* Setup repair took its 18 endpoints.

Only the 989 changed cells moved in legalisation (43,563 held). The wires
of 7,209 nets on the changed cells and their neighbours were removed, and
the incremental detailed route ended at its first attempt, after 7 rounds
(9,198, 1,283, 869, 15, 2, 2 and 0 markers). The stage took 64 minutes.

The final stage's own figures (four corners of analysis in one session,
extracted wires):

=================================  ===========  ===========
Figure                             P11          P12
=================================  ===========  ===========
Setup WNS, SS (ps)                 -76.9        -69.0
Setup TNS, SS (ps)                 -316.0       -669.0
Hold WNS, FF (ps)                  -71.3        -57.8
Hold WNS, TT (ps)                  --           -66.5
Setup into the tiles, SS (ps)      --           +0.9
Hold into the tiles, FF (ps)       --           +10.8
Cells, taps and fillers aside      43,902       44,552
Cell area (um2)                    8,166.1      8,212.5
Static drop, top (VDD, TT)         --           0.78%
=================================  ===========  ===========

Timed one corner a session on the same database and SPEF, setup at SS
misses on 17 paths, the worst nine into the address pins of
``u_col1/u_fb/u_ram`` (-69.0 ps) and one into ``u_col4/u_wa/u_ram/ce_in``
(-35.0 ps); hold misses on 254 endpoints at SS and 219 at FF, the worst
at the ingress registers (-83.4 ps at SS and -58.5 ps at FF at
``u_skid/capture_valid_q``). Only the worst eight of each list were
printed, all of them ingress registers; that the rest are too, as their
number suggests (the ingress has 258 capture registers), was not read.

The setup miss at ``u_col1/u_fb/u_ram/addr_in[4]`` was made by the ECO's
own hold buffers. The ECO's setup repair ended at +5.4 ps, but it timed
the new buffers without wires (EST-0027, wire-load models), and on the
routed database the path from ``u_col1/write_out_valid`` carries three
``HB4xp67`` delay cells, the ECO's ``hold18342`` taking 232.6 ps at SS into
8.9 fF of wire::

     1    8.9  167.1  232.6 1706.1 v u_col1/hold18342/Y (HB4xp67_ASAP7_75t_R)
     1    5.5  108.4  169.3 1953.1 v u_col1/u_fb/hold12766/Y (HB4xp67_ASAP7_75t_R)
                             -69.0   slack (VIOLATED)

6 Sign-off
==========

The top's sign-off run (``signoff run signoff/gnn_top.toml -j 6``) and the
own checks (``make -k -j 4 checks xprop``) started beside each other once
the views were written, at 03:19. Four minutes later the kernel killed the
sign-off run for memory (``Out of memory: Killed process 15808
(python3)``, 11 GB), after its first ten checks had passed (lock, size,
structure, design, equivalence, bench, coverage, crossings). Beside it ran
the own checks' four flat-timing sessions and, started by hand, the
session that draws the layout picture from the final database; a
hand-started timing session of one corner had ended 12 seconds before.
Together they needed more than the machine's 48 GB. The invocation ended after 5 h 15
min with exit status 2; the tile's sign-off and the own checks had run
to their ends. The top's full sign-off run is left to the next pass. A
run of its timing classes alone (``signoff run signoff/gnn_top.toml --only
slack,clocks,electrical -j 4``) was started afterwards with nothing beside
it. Its slack and electrical classes ended after 16 minutes:

================  =========================================================  ======================================
Check             P12 (timing classes only)                                  P11 (full run)
================  =========================================================  ======================================
slack, setup      -69.0 ps at SS, 17 endpoints (``u_col1/write_out_valid``   -76.9 ps at SS, 13 endpoints
                  into ``u_col1/u_fb/u_ram/addr_in[4]``), both modes
slack, hold       -83.4 ps at SS (254 endpoints), -67.9 ps at TT (234),      -46.9 ps at SS, -71.3 ps at FF
                  -58.5 ps at FF (219), all at ``dma_in_valid`` into         (610 endpoints)
                  ``u_skid/capture_valid_q``, both modes
electrical        57 pins over 320 ps at SS (worst ``u_col7/_2340_/Y``       100 pins at SS, worst 488.9 ps
                  439.4 ps), 14 at TT, 48 at FF
================  =========================================================  ======================================

The clocks class had not ended when that run was stopped. The full
sign-off run was then made again at the start of the next session, on the
same build folder, with nothing beside it (``signoff run
signoff/gnn_top.toml -j 6``, 04:33 to 06:19, 1 h 46 min). It ended
``SIGNOFF OPEN gnn_top (not signed off): 26 passed; open: slack, clocks,
electrical, record``:

================  =========================================================
Class             P12, full run
================  =========================================================
slack             setup -69.0 ps at SS (17 endpoints); hold -83.4 ps at SS
                  (254 endpoints), -67.9 ps at TT (234), -58.5 ps at FF
                  (219), both modes: the figures of the timing-only run
clocks            port registers: ``u_sequencer/east_activation[0]`` at
                  +97.5 ps from the mean at SS (997.6 against 900.1 ps),
                  +100.6 ps at TT and +101.3 ps at FF, against 50 ps; 9, 7
                  and 2 of 565 over. Clock-pin slew at TT: 149.8 ps at
                  ``u_col0/write_out_marker`` against 60 ps, 11 of 7,287
                  pins over. The tree check passes
electrical        57 pins over the slew limit at SS, 14 at TT, 48 at FF:
                  the figures of the timing-only run
record            no row of the top in ``runs/signoff.csv``
================  =========================================================

Every other class passed: lock, size, structure, design, equivalence,
bench, coverage, gate simulation, RTL, placement, mutants, grid,
crossings, parasitics, corners, macros, power, LVS, constrained,
exceptions, SDC, IR, routing, DRC, levels and goals. The nine port
registers over 50 ps at SS, read from the run's own timing table, are
``east_activation[0]`` (+97.5 ps) and ``west_activation[1]`` (+92.5 ps) of
the sequencer, on the free tree, and seven column drain registers behind
their clock gates (``u_col3/drain_out[2]``, ``[3]``, ``[44]`` and ``[56]``
at +55.9 to +58.2 ps, ``u_col6/drain_out[78]`` and ``[87]``,
``u_col5/drain_out[71]``). The ingress capture registers lie 40 to 48.5 ps
early, inside the limit. The eleven register clock pins over 60 ps at TT
are ``u_col0/write_out_marker`` (149.8 ps, behind ``clock_wire_1_15``, a
BUFx24 whose sinks lie at x = 79 and 330 um, 41 fF of wire), the
``write_out_valid`` registers of columns 0 and 2 (behind
``clock_wire_1_13``), four ``weight_read_q`` registers (``u_col2``'s on
``clock_trunk_5``, where the tree stage's port step had moved it), and
four more registers of column 5 (68 to 88 ps). The tiles' clock pins read
66 to 71 ps at TT behind their BUFx16f taps; the check counts registers
only, and does not judge them.

The own checks on the final databases:

=========================  ==================================================  ==================================
Check                      P12                                                 P11
=========================  ==================================================  ==================================
SLVT share                 tile 17.7%, top 12.2%                               tile 17.7%, top 12.4%
Tile outline, utilisation  131.76 x 65.88 um, 62.0%                            the same
Channels                   6.98 to 8.18 um                                     the same
IR drop, top (own, SS)     1.23% VDD, 1.38% VSS; per rail 1.95%, 2.17%         1.23%, 1.38%; 1.96%, 2.17%
Flat setup, func, SS       -69.0 ps against the top's own -69.0 ps; into the   -115.5 against -76.9
                           tiles' pins -62.1 ps against +0.9 ps
Flat hold, func, SS        -74.6 ps against -83.9 ps                           -38.0 against -50.0
Flat hold, func, FF        -28.9 ps against -59.7 ps                           -71.3 against -71.3
Flat hold, shift, SS / FF  -75.5 / -37.4 ps against -78.0 / -49.5 ps           -41.3 / -32.7 against -49.2 / -34.3
=========================  ==================================================  ==================================

Every flat hold miss is the ingress path ``dma_in_valid`` into
``u_skid/capture_valid_q``. The flat sessions put the mean arrival 12 to
34 ps later than the top's own timing does, so their port budgets move by
that much. Flat setup into the tiles' pins reads 63 ps worse than through
the tile views; in P10 and P11 that was the broadcast into tile n3, and
this pass's path was not read.

7 Findings for the next pass
============================

* The ECO stage now finishes. Its hold buffers need their wires before the
  setup repair judges them: estimate the new nets after legalisation, or
  run a second extraction and repair round on the ECO's routed database.
* The ingress window needs the port delays to count from the mean itself
  in the sign-off modes (section 4); the flow, with two corners loaded,
  must then see the same window.
* The leaf behind the tree builder's repair buffers (``clkbuf_leaf_87``)
  must join a branch near it, and the port step must take the nets of
  every buffer of the free tree as candidates.
* Output ports far from their drivers need a repeater; neither place for
  one buffer serves them.
* Twenty register clock pins stay over 55 ps at TT behind drivers at
  their strongest size; their wires must be cut instead.
