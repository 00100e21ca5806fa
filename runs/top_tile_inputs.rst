.. ----------------------------------------------------------------------------
.. top_tile_inputs.rst  Edges at the tile inputs, trial S1
.. ----------------------------------------------------------------------------

###########################################
Edges at the tile inputs (trial S1)
###########################################

P12's flat timing read setup into the tiles' pins at -62.1 ps at SS, against
+0.9 ps through the tile's Liberty view, and its sign-off found 57 pins over
the 320 ps slew limit, the worst of them column multiplexers into ``op_vec``
pins. This record measures how much of that difference comes from the edge
at the tile pin, and gives the result of a placement in which every tile
input has its own driver (trial S1, from P13's global placement).

1 The edge that the tile assumes
================================

The tile's SDC drives every input but the clock with a BUFx2 at the pin
(``set_driving_cell``), and no wire lies outside it. Its views were written
by the hand-off step without that driving cell and without an input
transition, so every setup and hold constraint of the view is a single
value for an ideal edge at the pin. The slews below were read on the port
nets of the tile's final database (run T11) under its own SDC, over its 95
signal inputs less the scan ports.

==========  ====================  =============================
Corner      Median of 95 ports    Slowest port
==========  ====================  =============================
SS          11.5 ps               68.1 ps (``op_vec[2]``)
TT          7.6 ps                43.5 ps (``op_vec[2]``)
FF          5.6 ps                30.3 ps (``op_vec[2]``)
==========  ====================  =============================

2 Tile slack against the edge at its pins
=========================================

The tile alone (T11's database and SPEF, the view's SDC) was timed with
``set_input_transition`` swept on its inputs. The table gives the setup lost
at the input ports against an ideal edge, over the ports of each group.

==========  ================  ================  ================  ================
Edge        ``op_vec``, SS    ``ctl_*``, SS     ``op_vec``, FF    ``ctl_*``, FF
==========  ================  ================  ================  ================
25 ps       -6.5 to -9.6      -7.3 to -9.6      -3.7 to -8.2      -5.0 to -8.1
50 ps       -10.9 to -18.0    -12.4 to -18.0    -6.7 to -13.9     -7.6 to -13.9
100 ps      -17.1 to -31.4    -19.3 to -31.4    -13.2 to -22.1    -12.6 to -22.0
150 ps      -23.8 to -41.8    -24.3 to -41.8    -19.0 to -28.5    -18.1 to -28.5
250 ps      -35.0 to -56.0    -30.7 to -56.0    -28.1 to -38.1    -27.0 to -38.0
400 ps      -51.7 to -76.1    -42.9 to -76.2    -41.8 to -51.9    -40.0 to -51.8
==========  ================  ================  ================  ================

Hold gains by a similar amount, since the data reaches the first cells
later. An edge of 75 ps at the tile's clock pin moves the same checks by at
most 5.0 ps at SS, and one of 200 ps by at most 8.3 ps, because the tile's
input delays count from a register clock inside it.

3 Flat timing against the view (P12)
====================================

P12's final netlist and SPEF were timed twice at each corner in ``sta``,
the functional mode of the top's SDC: once with the tile's view, and once
flat with the tile's netlist and SPEF in all sixteen tiles. At each of
the 1,824 tile signal pins with a timed path, the flat slack (worst over
the tile's cells on the pin's net) was compared with the view's slack at
the pin. The table takes the 1,520 of them that section 2 swept (the scan
inputs were not), groups them by the slew at the tile's first cell in the
flat session and splits the mean difference into what the sweep predicts
for that slew and pin and the rest.

==============  =====  ==============================  ==============================
Slew, SS        Pins   Setup, flat - view: slew, rest  Hold, flat - view: slew, rest
==============  =====  ==============================  ==============================
0 to 50 ps      3      -16.7: -9.8, -6.9               -13.9: +10.0, -23.9
50 to 100 ps    247    -30.2: -26.7, -3.5              -23.9: +24.3, -48.3
100 to 150 ps   513    -36.8: -33.9, -2.9              -10.8: +30.9, -41.7
150 to 200 ps   347    -43.7: -41.3, -2.5              -7.8: +37.4, -45.2
200 to 250 ps   247    -48.9: -47.8, -1.1              -1.8: +42.5, -44.4
250 to 300 ps   90     -54.3: -54.0, -0.3              -0.3: +47.3, -47.6
300 to 700 ps   73     -40.2: -51.3, +11.1             +0.4: +35.9, -35.5
==============  =====  ==============================  ==============================

At FF the same split gives a setup difference of -15.2 ps (0 to 50 ps)
to -36.5 ps (300 to 400 ps), of which the slew accounts for all but 1.4 to
3.4 ps (5.5 ps at the one pin over 400 ps), and a hold rest of -20.2 to
-24.3 ps in every group.

The setup difference is therefore the edge at the pin: it grows from about
-27 ps at 75 ps to -54 ps at 275 ps at SS, and the tile's own timing with
that edge at its port reproduces it within 4 ps up to 300 ps. The worst
flat path (``u_col1/_2364_``, AO221x2, into ``u_tile_n1/op_vec[8]``) reads
-62.9 ps against the view, and the sweep predicts -60.2 ps at its 283.6 ps
edge. The hold difference has a second part, 40 to 48 ps at SS and 20 to
24 ps at FF, that does not follow the data edge and was not explained
here; the view's input delays count from a register clock inside the tile,
whose clock-path credit a path from a top register does not get. Flat hold
through a tile pin is +1.8 ps at FF (``u_col6/ctl_shift[0]`` into
``u_tile_s6``) against +13.6 ps through the view.

4 Changes
=========

Tile pin drivers (``flow/top/drivers.tcl``, ``flow/top/place_resize.tcl``).
After global placement every signal input of every tile gets a
BUFx4f_ASAP7_75t_L of its own, placed 0.5 um outside the tile's pin edge at
the pin's x, which drives only that pin. A pin whose net has one driver
within 10 um already keeps it (the 288 scan inputs). The tiles and their
pins are found by the master's name and the pins' direction; the clock pin
is left to the tree. At SS a BUFx4f_L gives 23 to 35 ps into 3 to 8 fF for
an input edge of 250 ps, so the pin stays under the tile's 68 ps with room
for routing. The long run from a column or the sequencer then ends at the
buffer. The short net from the driver into the pin is dont_touch, because
the setup repair's buffer removal checks no slew limit (section 6).

Repair margins. ``repair_design`` after placement works to 80% of the slew
and capacitance limits, and the one after global routing to 90%.

Tile views (``flow/common/handoff.tcl``, ``flow/tile/views.tcl``). The views
are written with ``set_input_transition -max`` at 68, 44 and 30 ps (SS, TT,
FF) on the signal inputs, so that their setup constraints hold for the
slowest edge the tile's sign-off applies. Hold keeps the ideal edge, which
reaches the first cells earliest. Each signal input pin and input bus of the
Liberty view carries the same figure as ``max_transition``, which the top's
repair and sign-off hold it to. The top's SDC cannot state it:
``set_max_transition`` takes clocks, ports and designs, and a list of the
tiles' pins stops with STA-0100. At SS the new views ask 13.0 to 22.4 ps
more setup at the ``op_vec`` pins, 14.6 to 17.5 ps at ``op_scalar`` and
14.6 to 22.4 ps at ``ctl_*``; hold constraints are unchanged.

5 Placement (S1 against P13)
============================

S1 ran ``place_resize.tcl`` and ``place_detail.tcl`` on P13's global
placement (``7_1_place_global.odb``, the same file as P12's) with the
tile views of P13, at four threads; the resize stage took 22.6 minutes
(P13: 23). Both placed databases were then read in one session each, with
placement estimates, slow and fast corners and ideal clocks. The table
gives the tile signal pins (1,840, clock pins aside); "flat estimate" is
the old view's setup less the section 2 slew penalty at each pin's SS edge.

===================================  ===============  =============
Figure                               P13              S1
===================================  ===============  =============
Slew at tile pins, SS, worst         5,759.8 ps       36.1 ps
Pins over 68 ps at SS                1,543            0
Slew at tile pins, FF, worst         5,646.4 ps       17.6 ps
Pins over 30 ps at FF                1,549            0
``op_vec`` slew at SS, worst         362.4 ps         36.1 ps
Driver to pin, median (max)          66.8 um (1,069)  2.5 um (5.0)
Setup into tile pins, old views      +76.8 ps         +67.0 ps
Setup into tile pins, new views      +54.4 ps         +44.6 ps
Setup into tile pins, flat estimate  +13.5 ps         +60.6 ps
Hold into tile pins, ideal clocks    +147.6 ps        +147.2 ps
Setup WNS, whole top (stage)         +4.49 ps         +3.33 ps
Hold WNS at FF, whole top            -49.5 ps         -48.7 ps
Slew or capacitance violations       43               0
repair_design: buffers, resized      9,876, 3,173     11,197, 3,517
Cells, less macros and taps          35,231           38,103
===================================  ===============  =============

The worst P13 pins are ``test_mode``, one BUFx12 for all sixteen tiles,
which the later stages buffer; ``op_vec`` reached 362.4 ps. S1 adds 2,872
cells: 1,552 pin drivers and 1,320 more repair buffers, from the
tighter margin and from the runs that now end at the drivers. Every
driver kept its master and stayed within 5 um of its pin through
legalisation and the placement stage's setup repair. The new views read
setup into the tiles 22 ps lower than the old ones; with the drivers the
edge at the pins is at most 36 ps, so that figure is pessimistic by about
16 ps against the flat estimate.


6 Tree and global route (S1, S2)
================================

S1 went on through ``cts.tcl`` and ``groute.tcl`` with the new tile views.
Its setup repairs removed buffers, 11 of them pin drivers (their buffer
removal checks no slew limit), and those ``op_vec`` pins read up to
265.8 ps after global routing. S2 is the same run with the driver's output
net held dont_touch (a dont_touch driver instead stopped ``repair_design``
with RSZ-3006 on the run into it). Its placement stages gave the same
figures as S1's. The table gives the stages' own figures (two corners in
one session, placement estimates after the tree and global-route
estimates after global routing) against P13, which had the old views and
no drivers.

===================================  ===============  ===============  ===============
Figure                               P13              S1               S2
===================================  ===============  ===============  ===============
Tree: slew violations, drivers up    43, 39           0, 0             0, 0
Tree: setup, hold at FF              +5.7, -25.5      +9.1, -34.9      +9.1, -34.9
Global route: setup (TNS)            -118.5 (-2,314)  -74.3 (-2,913)   -62.3 (-2,395)
Global route: hold at FF             -52.7            -29.9            -31.0
repair_design: violations, buffers   77, 71           22, 26           24, 29
Slew drivers upsized at 290 ps       333              0                0
Repair: setup, hold at FF            +5.0, -52.7      +1.4, -46.7      +0.8, -46.8
Pins over their limit at the end     165 (52 op_vec)  60 (11 op_vec)   48 (no tile pin)
Pin drivers kept                     --               1,541 of 1,552   1,552 of 1,552
===================================  ===============  ===============  ===============

The 48 pins left in S2 are ``res_out_data`` (39) and ``scan_out`` (9)
output ports against the stage's 290 ps. The repaired databases were read
again with placement estimates and propagated clocks, to compare the tile
pins alone.

===================================  ==========  ==========  ==========
Tile signal pins after repair        P13         S1          S2
===================================  ==========  ==========  ==========
Slew at SS, worst                    348.6 ps    180.2 ps    36.2 ps
Pins over 68 ps at SS                1,578       10          0
Slew at FF, worst                    209.0 ps    119.1 ps    17.6 ps
Pins over 30 ps at FF                1,584       10          0
Setup, old views                     +22.1 ps    +31.8 ps    +31.8 ps
Setup, new views                     -0.4 ps     +9.3 ps     +9.3 ps
Setup, flat estimate                 -23.9 ps    +27.5 ps    +27.5 ps
Hold at FF                           -3.3 ps     +2.4 ps     +2.4 ps
Cells, less macros and taps          43,946      46,308      46,313
===================================  ==========  ==========  ==========

The worst setup into a tile in S2 is ``u_tile_n6/op_vec[12]`` behind its
driver, and the worst hold ``u_tile_s7/scan_in[7]``, whose BUFx2 the
drivers leave in place. S2 carries 2,367 cells more than P13 at this
stage.

7 Not run or open
=================

* S2 stops at global route. Detailed routing, the ECO rounds, extraction,
  sign-off and the flat check were not run on it, so the routed slews and
  the flat setup into the tiles are estimates.
* ``flow/top/cts.tcl`` was not changed. Its ``repair_design
  -max_wire_length 200`` needs ``-slew_margin 20`` to keep the placement
  stage's margin; its tree stage found no violation in S1 and S2 without
  it.
* ``flow/top/tile_views.tcl`` (the views of an early tile given as
  ``TILE_SOURCE``) still writes them for an ideal edge and without a limit.
* The new tile views were written from T11's database into a scratch
  folder and compared. The build's own views are made again by ``make
  tile-views``, and every top stage from the floorplan then runs again.
* The views' setup at 68 ps is pessimistic by about 18 ps against the
  36 ps that the drivers deliver at SS.
* The second part of the hold difference (section 3) is not explained.
  Flat hold into the tiles at FF is +1.8 ps on P12.
* The ECO's hold mending puts a delay cell at the location of an
  endpoint's cell, which for a tile pin is the tile's origin. Whether it
  honours the held driver nets was not checked.
