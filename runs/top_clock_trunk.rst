.. ----------------------------------------------------------------------------
.. top_clock_trunk.rst  Run C1: central clock trunk at the tree stage
.. ----------------------------------------------------------------------------

##############################
Central clock trunk (run C1)
##############################

Run C1 builds the top's ``core_clk`` tree again on run P13's placed
database, with the clock pin moved to the middle of the north edge and a
central trunk in place of the west entry. It stops after the tree stage and
its repair, and is judged against P13's own tree stage.

1 Cause
=======

At P13's tree stage the top's registers sat at 974.1 ps mean insertion at
SS, with 266.9 ps of spread. The far tiles lie 1,170 um of trunk from the
west-edge pin, and each tile's own tree adds 289 ps behind its pin, so the
whole register tree was delayed at its root to meet them. With 5% OCV on a
latency of about one period, the derate alone is near the 50 ps window
that sign-off gives port registers, and P12's sign-off failed its clocks
class on port registers up to +97.5 ps from the mean.

2 Change
========

``core_clk`` enters on M7 in the channel between tiles N3 and N4
(``flow/top/pins.tcl``). An entry buffer at the band's north edge drives an
H-tree over the eight column leaves and a line of the same depth to the west
strip (``flow/top/clock_trunk.tcl``). Segments longer than 110 um are
repeated, so each leaf lies eight BUFx12f buffers from the pin. A leaf
drives a buffer for its column's two tile pins and a tap buffer at the
centre of its column's registers and clock gates. Every sink of ``core_clk``
moves to the tap of its region, and ``clock_tree_synthesis -clk_nets``
builds a tree below each tap and each clock gate. The balance then pads
taps and tile buffers with BUFx4 delay buffers until every tap's registers
and every column's tile registers (pin plus 289 ps) lie within one buffer
of the latest. Clock gates move up their branch as before, but no higher
than their tap. The SRAM, long-wire and port-register steps are unchanged.

A first attempt hung the tile pins directly on the leaf and padded them
with a BUFx4 in front of both pins. That pad drove 60 fF and gave 173 ps
of slew and 98 ps of delay at the tile pins, far from the 35 ps step the
balance assumes, and the balance seesawed to 806 ps. The tile buffer of
the final version isolates the pads from the pins.

3 Results
=========

The table compares the tree stages. Insertion and port-register figures are
the clock report's (one corner a session, placement estimates); slack and
hold are the stage's own after its repair; the clock-pin slew is read at TT
on the same database.

=====================================  ================  ================
Figure                                 P13 (west)        C1 (central)
=====================================  ================  ================
Mean register insertion, SS (ps)       974.1             716.5
Register spread, SS (ps)               266.9             222.8
Mean register insertion, FF (ps)       583.4             441.3
Register spread, FF (ps)               184.2             144.0
Port registers from the mean, SS (ps)  -36.0 to +28.1    -29.3 to +33.1
Port registers over 30 ps, SS          107 of 536        1 of 537
Port registers from the mean, FF (ps)  -24.2 to +16.3    -13.8 to +19.1
Port registers from the mean, TT (ps)  --                -19.3 to +24.2
Register clock pins over 60 ps, TT     0 (worst 58.3)    0 (worst 58.3)
Tile clock pin slew, TT (ps)           53.3 to 53.6      53.0 to 53.8
Setup before repair, SS (ps)           -133.2            -93.3
Hold before repair, FF (ps)            -147.7            -118.1
Setup after repair, SS (ps)            +5.7              -13.0 (TNS -69)
Hold after repair, FF (ps)             -25.5             +3.1
Hold buffers of the repair             39                147
=====================================  ================  ================

The balance ended with the taps' registers between 699.9 and 725.3 ps and
the tiles' registers between 700.4 and 729.9 ps at SS (tree stage,
two corners in one session). The central trunk is better on every figure
of insertion, spread and port registers, and on hold after the tree. Setup
after the stage's repair reads 18.7 ps worse, at -13.0 ps; global route
repairs setup again, so the trunk is taken into the next full pass (P14).

4 Not checked
=============

The trunk's wires are estimated on M5 like every clock net. Its real layers
(M6 along the band, M7 from the pin) have less resistance, so the routed
insertion is expected to be lower, but that was not measured. The clock
pins' slew and the port registers are placement estimates; the sign-off
figures come only from a routed, extracted run. The worst setup path after
the stage's repair was not read.
