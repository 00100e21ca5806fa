.. ----------------------------------------------------------------------------
.. top_sixth_pass.rst  Run P13: port budgets, ECO rounds and clock slew
.. ----------------------------------------------------------------------------

#############################
Top sixth pass to GDS (P13)
#############################

Run P13 takes the top again from its global placement to GDS and
sign-off, with the fixes that P12's full sign-off run asked for
(``runs/top_fifth_pass.rst``, sections 6 and 7). The tile is rebuilt from
its final stage on (run T12), since the shared final-stage script changed
its stamp; its views are the same files as T11's.

1 Changes and their evidence
============================

Each change was tried first on P12's databases, in sessions of their own,
before the run started. The figures below are from those trials.

Port budgets (``flow/constraints/gnn_top.sdc``). Sign-off's modes load one
corner a session; their port delays now add that corner's mean clock
arrival to each delay as a number (``mean_clock_arrival``), as the
specification counts them, in place of a reference register. The flow's
sessions load two or three corners, whose means differ, so they keep the
reference register nearest the mean and give back, from each delay, the
smallest over the corners of how far that register's late (or early)
arrival lies from the mean. Timed on P12's final database and SPEF:

================================  =============  ===========  ===========
Ingress hold, ``capture_valid_q``  P12's form     Sign-off     Flow (3
                                                  modes, new   corners, new)
================================  =============  ===========  ===========
SS                                -83.4          -25.0        -49.4
FF                                -58.5          -25.7        -25.7
Setup at SS, same register        --             +171.1       --
================================  =============  ===========  ===========

The flow reads the same hold as sign-off at FF and 24 ps worse at SS, the
spread of the reference register's derate between the corners; it stays on
the safe side.

Hold mending (``flow/top/eco.tcl``). On P12's final database in the new
flow view, ``repair_timing -hold`` found 216 endpoints and ran 100
iterations on ``u_skid/capture_valid_q`` without inserting a buffer, as it
had for 1,810 iterations in P12's ECO stage: its input buffer drives the
register's D pin alone. The ECO now follows ``repair_timing -hold`` with a
step that puts HB1 or HB2 delay cells on the data pin of each endpoint
still within 10 ps, one a pass, where setup keeps its margin. On the same
database it inserted 221 cells in three passes, and hold was met with
10 ps to spare at every corner in the flow's view (``capture_valid_q``:
+60.4 ps of hold, +40.4 ps of setup at SS).

Two ECO rounds. ``12_1_eco`` repairs ``11_route``; ``12_eco`` repairs
``12_1_eco``, extracted again in a session of its own, so that the first
round's cells are timed with their wires (P12's setup miss of 69 ps came
from its hold buffers, timed without wires). A round passes its database
through when setup and hold are met at every corner, with no slew or
capacitance violation and no clock change. ``repair_design`` runs again
after hold repair. The incremental global route now starts before the
first change, so that new clock buffers get global routes.

Clock-pin slew. The ECO's clock step upsizes a register clock pin's driver
as before, BUFx16f now to BUFx24, and splits the sinks of a driver already
at its strongest size behind a buffer of the same size halfway to them.
It leaves the tiles' and SRAMs' clock pins, which sign-off does not count.
On P12's final database: 13 register pins over 55 ps at TT, one driver
upsized and six split, none over 55 ps after (before the new buffers have
wires). In the tree stage (``flow/top/clock_wires.tcl``) the far sinks of a
clock net are buffered in groups no wider than 90 um, where one buffer at
their centroid had left ``clock_wire_1_15`` driving sinks 250 um apart, and
the port step moves registers only to leaf nets, not to trunks
(``u_col2/weight_read_q`` on ``clock_trunk_5`` read 102 ps at TT). On P12's
placed database the tree stage then gave +5.7 ps of setup (P12: -5.3 ps)
and -25.5 ps of hold at FF (P12: -42.0 ps).

Port registers. After the clock step, a port register more than 45 ps
from the mean at some corner moves to a leaf net behind the same clock gate
(or on the ungated tree), with a register within 30 um, whose registers'
mean arrival is within 30 ps at every corner; at most three to a leaf. The
ECO's three-corner view gives the same offsets as sign-off's one-corner
sessions (``east_activation[0]``: +101.3 ps at FF in both). On P12's final
database it moved ``u_sequencer/east_activation[0]`` and
``west_activation[1]`` to ``clknet_leaf_41`` (predicted +1.2 ps). The seven
column drain registers at +50.4 to +58.2 ps behind their clock gates found
no such leaf within 30 um.

Slew nets. After the second ``repair_design``, a net still over a slew or
capacitance limit gets its driver upsized or, where it has no stronger
size, a BUFx6f halfway to its loads. P12's worst slew pins were the AO221x2
column drivers of the tiles' ``op_vec`` pins, which ``repair_design`` on
extracted wires left. On P12's final database: 82 violating pins on 38
nets, 15 drivers upsized and 23 nets buffered, 25 pins left before the new
nets have wires. The same drivers head P12's worst flat path into a tile
(-62.1 ps at SS against +0.9 ps through the tile views): ``u_col1/_2364_``
(AO221x2) into 36.7 fF of ``op_vec`` wire reaches the tile's pin at 250 ps
of slew, and the tile's first hold buffer behind that pin takes 76 ps
there. That the tile's view was written for a faster edge at its pins is
the likely reason for the difference; it was not measured.

2 Tile (T12)
============

The tile's final stage, GDS and views were made again from T11's routed
database, and its sign-off run beside the top's build ended ``SIGNOFF PASS
gnn_tile`` with 26 classes passed, setup +11.4 ps and hold +9.2 ps, the
figures of T11. The run was made from a second checkout of the same commit
outside the project's usual folder, where the lock class found no locked
limits to compare (not applicable); T11's run had passed it.

3 Tree and global route
=======================

=================================  ===========  ===========
Figure                             P12          P13
=================================  ===========  ===========
Buffers for far clock sinks        123 + 16     135 + 9
Setup after the tree (ps)          -5.3         +5.7
Hold after the tree, FF (ps)       -42.0        -25.5
Register mean insertion, SS (ps)   971.7        974.1
Port registers from the mean (SS)  -33.7..+30.4 -36.0..+28.1
Setup at global route (ps)         -177.5       -118.5
Setup after its repair (ps)        +5.2         +5.0
Hold after its repair, FF (ps)     -53.4        -52.7
Global-route overflow              0            0
=================================  ===========  ===========

The tree figures are the stage's own (placement estimates, two corners in
one session); the port-register range is the clock report's, one corner a
session, from the tree stage's database.

4 Detailed route
================

The router ran 7 rounds at eight threads (15,187, 2,706, 2,074, 87, 7, 7
and 0 markers) in 77 minutes, beside a run of ``.ci/run`` in a clean clone
for 17 of them, and left no marker (P12: 8 rounds, 72 minutes).

5 ECO, first round
==================

The first round (``12_1_eco``, from ``11_route``) read the extracted top
at -58.4 ps of setup at SS (TNS -302.5 ps) and -30.6 ps of hold at FF
(P12's one round: -45.6 and -57.1 ps). Its steps:

* Clock pins: one register clock pin over 55 ps at TT (P12: 27), behind
  ``clkbuf_leaf_53``; its driver was upsized, then split.
* Port registers: ``u_sequencer/east_activation[0]`` at 119.2 ps from the
  mean and ``west_activation[1]`` at 115.0 ps moved to ``clknet_leaf_90``
  (23.5 ps predicted). 243 port registers over 45 ps found no leaf to move
  to: u_skid's capture registers, up to 54.1 ps early behind their clock
  gate, and column drain registers behind theirs, up to 66.9 ps late
  (``u_col5/drain_out[71]``). The round read the script of ``69282e8``,
  which had no step for a gate's whole branch.
* ``repair_design`` mended 72 slew violations (20 cells resized, 32
  buffers).
* Hold repair found 1,021 endpoints, inserted 841 buffers and stopped with
  RSZ-0064 at -11.1 ps (``u_skid/capture_data_q[108]``); the mending step
  then put 121 delay cells on the endpoints within 10 ps, in one pass.
* The second ``repair_design`` found 40 slew violations, and the slew step
  upsized 21 drivers and buffered 19 nets.
* Setup repair took its 26 endpoints to +6.1 ps (the new cells timed
  without wires).

1,110 cells changed (43,890 held in legalisation), and the wires of 8,375
nets were removed. The incremental route's first attempt stopped after two
rounds (12,453 and 1,414 markers) on DRT-1231 at
``u_egress/g_entry[0].data[117]/SI``; the wires of 29 nets around that pin
were removed and the route started again, as the script provides. That
second attempt ran its first passes again (13,274 markers) and then
stalled: 2,224, 1,842, 911, 855 and from the ninth round on 850 to 851
markers, for 66 rounds in all, since the ECO's route has no round cap.
The round saved ``12_1_eco.odb`` with those markers, then stopped with a
Tcl error (``invalid command name "ock"`` at line 598): OpenROAD reads a
script as it runs it, and ``eco.tcl`` had been changed in the checkout
(``ca7f544``) while the stage was running. ``make signoff`` ended with
status 2 after the tile's sign-off (T12, SIGNOFF PASS); the top was not
signed off. Scripts must be changed only in another checkout while a run
reads them, and the ECO's route needs a round cap and a remedy for a
stalled marker count.

The second round (``12_eco``) did not start. The script of ``ca7f544`` adds
a step that delays a clock gate whose port registers all lie early: on
P12's extracted final database it delayed u_skid's capture gate by a
BUFx4, and ``capture_data_q[29]`` moved from -48.5 to -16.8 ps at SS
before the new net had wires. A later ``make`` redoes both rounds.
