.. ----------------------------------------------------------------------------
.. top_eco_margins.rst  ECO route cap and repair margins, on P13
.. ----------------------------------------------------------------------------

#########################################
ECO route cap and repair margins (P13)
#########################################

P13's first ECO round changed 1,110 cells and its route stalled at 850
markers for 66 rounds (Top sixth pass to GDS, section 5). The work
below reads P13's databases, copied into a build folder of its own, and
changes the ECO's route, its clearing rule and the repairs before routing.
No detailed route of the whole top was run.

1 The stalled markers
=====================

The marker report of ``12_1_eco`` was read against ``12_1_eco.odb`` and
``11_route.odb``: the cells that the round added or changed, and the nets
whose wires differ between the two databases. By rule and layer the 850
markers are the following.

=========================  ===  ===  ===  ===  ===  ===  ===  =====
Rule                       M1   M2   M3   M4   M6   V2   V3   V4/V5
=========================  ===  ===  ===  ===  ===  ===  ===  =====
Metal spacing              117  195  89   14   1    --   --   --
End-of-line keep-out       --   174  42   10   6    --   --   --
End-of-line spacing        --   36   11   6    1    --   --   --
Short                      --   46   24   5    --   1    --   --
Cut spacing table          --   --   --   --   --   --   11   6/37
Recheck                    1    5    11   1    --   --   --   --
=========================  ===  ===  ===  ===  ===  ===  ===  =====

They do not lie at the inserted cells. Of the 1,054 added cells (879
HB4xp67 hold buffers, 119 HB1xp67 delay cells and 56 others), 558 stand
west of x = 100 um, but only 22 markers lie within 0.3 um of an added cell
and 49 within 0.3 um of any changed cell. They gather in the band between
y = 80 and 160 um: about 300 near u_sequencer and u_edges (x = 540 to
620 um) and 109 among u_control's queue clock gates (x = 0 to 40 um).
307 lie on clock nets, 299 of them on 115 of the 152 root and gate nets
that carry the tree's double-spacing rule, 276 of those against VDD or VSS at the M1
and M2 landings of the BUFx12 and ICG output pins. The other 547 are
between signal nets, or a signal net and a rail, on nets whose wires the
router laid again.

The round's route reworked the whole top. Its first round took 26 minutes
at 8 threads and found 13,274 markers (11_route's first round: 28 minutes,
15,187), and 5,958 nets came out with wires other than 11_route's. Most of
that is the clearing rule, which removed the wires of 8,375 nets (17% of
the 49,432) around the changed cells, 572 of the 1,440 clock nets among
them. On ``12_1_eco.odb`` with no wire removed (section 5) the same router
stood at 77, 93 and 100 markers at 10, 20 and 30% of its first round,
where P13's round stood at 1,089, 2,509 and 2,944. Of the 152 double-spaced
clock nets, 132 were laid again and only 26 of those had been cleared. The
repair rounds then stalled on double-spaced clock pins beside the rails
and on crowded M2 in the band, which 11_route's rounds had cleared. Why
the same router left 24 markers on double-spaced nets whose wires are unchanged from
11_route was not found. The cause at the script is the size of the change:
1,110 cells put 8,375 nets, clock nets among them, up for rerouting.
Placement padding for the inserted cells is not indicated, since the
markers are not beside them.

2 ECO route
===========

``flow/top/eco_route.tcl`` holds the route of a round. It runs at most
``TOP_ECO_ROUTE_ITERATIONS`` rounds (10; 11_route reached no marker in 7).
A route that ends with markers writes its report, saves
``STAGE_markers.odb`` for inspection and stops the stage with an error,
which says whether the count had stalled (no fewer markers than three
rounds before) or was cut at the cap. A missing report is an error too.
The neighbours of changed cells now lose only their signal wires, and
clock nets keep theirs; the effect of that on the stalled markers was not
measured.

The cap was tried on P13's ``12_1_eco.odb`` unchanged, one round at four
threads (section 5).

3 Repair margins before routing
===============================

``10_repair.odb`` was timed on its global routes and ``11_route.odb`` on
``11_route.spef``, each in the flow's two-corner view (SDC read with the
tree built, reference-register port budgets), and every endpoint within
100 ps of hold or 200 ps of setup was listed at SS and FF. The sessions
reproduce the stage logs (-52.7 ps hold at FF; -58.4 ps setup and -30.6 ps
hold on the extracted top). Setup at global route read +1.7 ps there,
against +5.0 ps in the stage's own session.

=====================  ==================  ==================
Figure                 Global route        Extracted
=====================  ==================  ==================
Setup WNS, SS (ps)     +1.7                -58.4
Setup below 0, SS      0                   12
Hold WNS, FF (ps)      -52.7               -30.6
Hold below 0, FF       231                 251
Hold below 10 ps, FF   --                  856
Hold WNS, SS (ps)      -25.9               -19.6
Hold below 0, SS       215                 43
=====================  ==================  ==================

The shift is the extracted slack less the global-route slack of the same
endpoint. Its spread sets the margins, read at the tail that an endpoint
repaired to the margin must survive.

==================================  =====  ======  =====  =====
Endpoints                           Count  Mean    5%     1%
==================================  =====  ======  =====  =====
Hold FF, registers within 15 ps     1,349  +9.6    -12.0  -23.3
Hold FF, tile input pins            251    -39.4   -75.2  -81.0
Hold SS, registers within 15 ps     500    +22.9   -2.1   -5.2
Setup SS, endpoints within 30 ps    99     +24.7   -31.0  -68.0
==================================  =====  ======  =====  =====

Hold at FF is repaired to 25 ps (the first percentile of the registers)
and to 80 ps at the tiles' input pins (their first percentile), whose
clock arrives later on extracted wires; the pins' margin is a hold
uncertainty on the tiles' clock pins for the repair only. Setup at SS is
repaired to 30 ps (the fifth percentile). SS hold needs no margin of its
own. By block, u_egress moved by -9.5 ps on average and u_sequencer by
-42.0 ps at its fifth percentile, so a few endpoints beyond these margins
remain for the ECO. The margins stand in ``flow/top/hold_cells.tcl``.

4 Trial of the repair at global route
=====================================

``flow/top/groute.tcl`` was run on a copy of P13's ``8_cts.odb`` at four
threads. Global route reproduced P13 (-118.5 ps setup, -52.7 ps hold, no
overflow).

==========================================  ==========  ==========
Figure                                      P13         Trial
==========================================  ==========  ==========
Setup after setup repair, SS (ps)           +5.0        +29.8
Hold after setup repair, FF (ps)            -52.7       -52.7
Hold endpoints below margin                 --          4,505
Hold shortfall below margin (ps)            --          46,335.8
==========================================  ==========  ==========

The hold repair did not finish. ``repair_timing -hold`` took the endpoints
below 0 ps from -2,785 ps to -460.1 ps in total by iteration 500, with
-12.0 ps left at ``u_skid/capture_data_q[182]`` (an ingress register that
its input buffer drives alone, as in P12 and P13), and went on working the
endpoints between 0 and 25 ps. It was stopped at iteration 4,320 after 58
minutes; ``-max_passes 4`` did not bound it. The stage now caps its hold
buffers at 1% of the cells (RSZ-0060, caught) and puts HB1 or HB2 delay
cells on the endpoints left, the step that the ECO used. That capped step
was not run, so no ``10_repair.odb`` of the new script exists, and the
size of the ECO that follows it is not known. The margins of the tree
stage (``flow/top/cts.tcl``) were left at 10 ps for the same reason.

5 ECO route trial
=================

``eco_route.tcl`` was run alone on a copy of ``12_1_eco.odb`` with
``ROUTE_ITERATIONS=1`` at four threads, 19 GB. The first try stopped 14
minutes in, at 30% of its first round, on a pin of a cell that no ECO had
touched::

  [ERROR DRT-1231] Pin u_edges/g_entry\[0\].data\[147\]$_DFF_P_/SE does not have access point
  eco: route attempt 1 stopped on DRT-1231, wires of 173 nets removed

The route then started again, as the script provides, and stood at 410
markers at 30% of its first round, 41 minutes after the start, when it was stopped
for time. The error at the end of a capped route with markers was
therefore not seen.

6 Change counts
===============

Each ECO round writes one line to its log and to
``reports/STAGE_changes.txt``, before its route, of this form::

  eco: STAGE changed N cells (A added, R removed, S resized, M moved) and K nets (B added, C routed again)

A round whose timing is met writes a line of zeros, and a round run with
``ECO_REPAIR=0`` a line that says the repair was skipped. The line was not
produced yet, since no ECO round ran with the new script. For P13's first
round the same counts, taken from its databases and log, are 1,110 cells
(1,054 added, 56 resized or moved) and 1,054 new nets, with 8,375 nets
cleared.

7 Not run or not checked
========================

* No detailed route of the whole top and no ECO round with the new
  scripts. The ECO route's error on markers was not seen: its trial was
  stopped before the end of its first round (section 5). Its DRT-1231
  retry was seen once. The clearing rule's effect on markers is
  unmeasured.
* The capped hold step at global route, and so the hold, setup and cell
  count after it at each corner, and the size of the ECO after it.
* Whether OpenSTA adds a pin's hold uncertainty to its clock's or takes
  it in place of the clock's; the script assumes the latter.
* The tree stage's hold margin is unchanged.
