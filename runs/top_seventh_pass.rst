.. ----------------------------------------------------------------------------
.. top_seventh_pass.rst  Run P14: central clock trunk and tile-pin drivers
.. ----------------------------------------------------------------------------

#############################
Top seventh pass (P14)
#############################

Run P14 takes the top from its pins to the detailed route with the central
clock trunk, the tile-pin drivers and the repair margins before routing. It
is a ``make top-views`` of ``c769972`` at eight threads, in a second
checkout on a copy of P13's build folder, so that synthesis and the tile's
routed stages were kept and the top started again at its pins.

1 Changes
=========

* Clock: ``core_clk`` enters at the middle of the north edge, and a central
  trunk reaches every column leaf and the west strip through eight buffers
  (run record *Central clock trunk (run C1)*).
* Tile inputs: a BUFx4f driver 0.5 um outside each tile signal pin, its net
  held, and repair before routing at 80% (placement, tree) and 90% (global
  route) of the slew limits (run record *Edges at the tile inputs*).
* Tile views: written for the input edge that the tile's own sign-off
  applies (68, 44 and 30 ps at SS, TT and FF), stated as each input pin's
  ``max_transition``, so that the top's sign-off holds the tile pins to it.
  The top's SDC cannot name the macro pins for a limit (STA-0100).
* Repair at global route: setup to 30 ps, then hold to 25 ps (80 ps at the
  tiles' pins), capped at 1% of the cells in buffers (run record *ECO route
  cap and margins*).
* ECO: the route is capped at ten rounds and a route that ends with markers
  stops its stage with an error.

2 Tile
======

The tile's routed database is T12's. Its views were written again, and
``signoff run signoff/gnn_tile.toml`` on that database, with the locked
outline goal now in its limits, ended ``SIGNOFF PASS gnn_tile`` with 28
classes passed (lock, goals and record among them): die area 8,680.35 um2
against 8,970, setup +11.4 ps and hold +9.2 ps (FF), as in T12.

3 Placement and tree
====================

Placement put 1,552 tile-pin drivers within 5 um of their pins; no tile
signal pin is over 68 ps at SS (worst 35.5 ps at ``u_tile_s7/op_vec[2]``).

The table compares the tree stage with P13's and with the trial C1 on
P13's placement. Clock figures are the clock report's, one corner a
session, on placement estimates.

=====================================  ===============  ===============  ===============
Figure                                 P13              C1               P14
=====================================  ===============  ===============  ===============
Mean register insertion, SS (ps)       974.1            716.5            711.1
Register spread, SS (ps)               266.9            222.8            200.9
Mean register insertion, FF (ps)       583.4            441.3            438.1
Port registers from the mean, SS (ps)  -36.0 to +28.1   -29.3 to +33.1   -23.7 to +38.7
Port registers over 30 ps, SS          107 of 536       1 of 537         1 of 537
Port registers from the mean, FF (ps)  -24.2 to +16.3   -13.8 to +19.1   -10.4 to +22.6
Setup after the stage's repair (ps)    +5.7             -13.0            -9.9
Hold after the stage's repair, FF      -25.5            +3.1             +3.3
Hold buffers of the stage              39               147              83
=====================================  ===============  ===============  ===============

4 Global route
==============

=====================================  ===============  ===============
Figure                                 P13              P14
=====================================  ===============  ===============
Setup at global route, SS (ps)         -118.5           -75.6
Hold at global route, FF (ps)          -52.7            -14.9
Setup after repair, SS (ps)            +5.0             +29.3
Hold endpoints below 25 ps, FF         --               3,977
=====================================  ===============  ===============

The global-route stage's first attempt reached the table's figures and
then stopped in the hold step:

.. code-block:: text

   hold: 3977 endpoints below 25 ps, shortfall 31797.2 ps
   [INFO RSZ-0032] Inserted 643 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   hold: after repair_timing, 1581 endpoints below 25 ps, shortfall 4308.0 ps
   [ERROR RSZ-3017] insertBufferBeforeLoad: Failed to insert buffer before load for load pin 'u_tile_s6/ctl_shift[3]'

The buffer cap ended ``repair_timing -hold`` as intended, after 643
buffers. The delay-cell step then tried to put a cell on a tile pin whose
net from its driver is held (``dont_touch``), which ``insert_buffer``
refuses. The step now puts such a cell in front of the pin's driver
(``b7573e3``); on the tree-stage database an HB2 there added 29 ps of hold
at ``u_tile_s6/ctl_shift[3]``. The hold steps moved to a file of their own,
apart from the cell list that the tree stage reads, and that file's new
content made the tree stage run again. The run was restarted from the tree
stage at ``b7573e3``.

.. image:: top_tree_p14.png

The tree stage of P14 (``make top-tree-image``), with the central trunk's
buffers in cyan, drawn 6 um wide: the entry buffer at the band's north edge
above the band centre, the H-tree's buffers along the band centre, the
column leaves beside each column's tile pins and the line to the west strip.
