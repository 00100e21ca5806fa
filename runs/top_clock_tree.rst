.. ----------------------------------------------------------------------------
.. top_clock_tree.rst  Top clock tree rework, run P9
.. ----------------------------------------------------------------------------

#####################################
Top clock tree rework (P9)
#####################################

Run P9 is the top synthesised from the frozen RTL, placed with the scripts of
P8 and the views of tile run T7, and then given a new clock tree stage
(``flow/top/cts.tcl`` with ``tile_clock.tcl``, ``gate_clock.tcl``,
``sram_clock.tcl`` and ``hold_cells.tcl``). The trials below ran the stage on
P9's own placement at three threads and stopped after the tree
(``CTS_STOP_AFTER_TREE``); the clock figures come from
``flow/top/clock_report.tcl`` at SS.

1 Cause
=======

P7 and P8 left the tiles on ``core_clk``. The tree builder then puts the
sixteen tiles and the 54 clock gates on one macro tree, clustered four at a
time over up to 263 um, balances that tree against the 1,200 free registers
at its root, and leaves out the gate and the tree behind it. P8's tree
reached 1,202.7 ps of mean insertion with 298.5 ps of spread, and 279 of its
536 port registers lay more than 30 ps from the mean.

Two limits set the latency at this floorplan. The clock port is on the west
edge and the farthest tile pin about 1,170 um from it, which takes about
700 ps at SS through repeaters, and the tile's own tree adds 287 ps behind
its pin (T7's slow view). The top's registers therefore sit near 1.0 ns
whatever the tree, and the plan's estimate of 450 ps is not reachable with
the port where it is.

2 Fix
=====

The stage now works in five steps.

1. The tile and SRAM clock pins leave ``core_clk`` before the tree, so the
   builder sees only the gates and the registers.
2. A clock gate that the builder leaves with its clock pin unconnected
   (``u_sequencer/u_skid_gate`` in P9, 38 registers without a clock) joins
   the clock net of the nearest gate that kept its own.
3. Each gate whose registers come later than the free registers' mean is
   moved up its branch to the net that brings them nearest that mean, and
   the delay buffers that drove it alone are removed; each that comes
   earlier gets delay buffers (two passes, 25 ps window: 11 gates moved, 20
   delayed, 9 buffers removed).
4. The tiles get a spine of their own, one BUFx12f buffer a column in the
   gaps between the SRAM groups, from the net that feeds the register
   tree's root, and a tap a column for the two tiles. Taps are padded with
   delay buffers to within 20 ps of the latest, and the register tree is
   delayed at its root until the tiles' insertion delay ends at the
   registers' mean.
5. SRAMs outside 30 ps of the mean move to the register leaf whose arrival,
   with 0.8 ps a um for the wire, comes nearest it.

Three further changes came from the trial reports. Long wires are cut at
200 um before timing repair, since the tiles' scan ports drove up to
1,000 um to the east edge unbuffered (``scan_out[29]``: 3,461 ps of slew,
-533 ps of slack). Hold repair may use the HB delay cells, which the
platform bars with every fractional-drive cell. The balancing loops read the
slow corner's late arrival less its 5% derate, since with both corners
loaded the early arrival is the fast corner's.

3 Results
=========

The table gives the tree at SS after the stage, against P8's.

===============================  ==================  ==================
Figure                           P8                  P9
===============================  ==================  ==================
core_clk mean insertion          1,202.7 ps          1,044.3 ps
core_clk register spread         298.5 ps            178.6 ps
Port registers outside 30 ps     279 of 536          2 of 536 (+33.8)
Tile registers from the mean     -85 ps and later    -29.9 to -0.1 ps
SRAM clock pins from the mean    up to +249 ps       -37.2 to +155.8 ps
fabric_clk spread                25.5 ps             20.4 ps
Cells added by timing repair     --                  5,976 (5,965 HB)
Setup / hold after the stage     --                  -21.9 ps / -108.9 ps
===============================  ==================  ==================

The repair's own message counts 96 hold buffers, but the database after
the stage holds 5,976 more cells than before the repair, 5,965 of them HB
delay cells, so the message counts only its last pass. The first P9 trial,
with the tiles on their spine but without steps 2, 3 and 5, the long-wire
repair or the delay cells, reported 15,130 hold buffers (its database was
not kept, so that count is the message's) and still missed hold by
113.5 ps. Most of those paths were scan shift links
between a free and a gated register and the inputs of the tiles, whose clock
paths part at the root.

4 Open
======

* The four SRAMs of column 7 stay 123 to 156 ps late: every register leaf
  within 150 um of them is late too. Their inputs need hold cells.
* The spread of 178.6 ps and the tiles' spine, which parts from the register
  tree at its root, cost hold margin on about 5,000 paths under 5% OCV. A
  spine that taps the register tree at each column would share more of the
  path.
* ``u_skid/capture_valid_q`` keeps -90 to -110 ps of hold, which repair
  cannot mend without breaking setup.
