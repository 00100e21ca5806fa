.. ----------------------------------------------------------------------------
.. rtl_after_freeze.rst  RTL changes after the freeze, with their reasons
.. ----------------------------------------------------------------------------

####################################
RTL changes after the freeze
####################################

RTL freeze was declared at commit ``86b2b87``. Each later change is listed
below with the report line that asked for it and the checks run on it.

1 Tile assertion guard
======================

The gate simulation of the top in the full sign-off run of P9 stopped at the
first clock edge in 33 of the 44 runs on the synthesised netlist and in 11 of
44 on the final one, every time on a tile assertion::

    [1000] %Error: gnn_tile_row_control.sv:270: Assertion failed in
           gnn_top_tb.dut.u_u_tile_n0.u_row_control.shift_range: 'assert' failed.
    [1000] ... gnn_top_tb.dut.u_u_tile_n1.u_row_control.sweep_finished: 'assert' failed.

At the top the tiles are simulated as their RTL. A tile's checks were guarded
by its reset input alone, which the top drives from a column register that
starts random, so in the first cycles a check could see a random reset input
high over random state. The tile has no input that is known from power-up,
so the checks now wait for a flag, ``reset_seen``, that is set at the first
edge with the reset input low. The flag is declared with a start value of 0,
which the random starts leave alone, and it feeds only assertions, so
synthesis removes it. The same guard sits in ``gnn_tile`` and in the row
control.

Checks run on the change:

===============================================  ==============================
Check                                            Result
===============================================  ==============================
Top gate simulation, P9 netlists, tile RTL       22 of 23 items passed (the
                                                 23rd: the pending row, since
                                                 removed)
Tile bench (through the top)                     4 of 4 items passed
Four-state simulation (``make xprop``)           passes, and fails on ``+bad``
===============================================  ==============================

Although no cell serves the guard, the synthesised tile netlist is not the
same as before: Yosys numbers the nets in another order and the mapping of
the tile differs by about 20 cells in 27,500. The tile is therefore built
again from synthesis (run T9), and the top reads the new tile's views.

Tile run T9 is that rebuild, made by ``make signoff`` in a clean clone of
commit ``8c3ba84``. Its sign-off run ends in ``SIGNOFF PASS gnn_tile`` (26
checks) with setup +12.2 ps at SS and hold +9.5 ps (T8: +7.8 ps and
+7.0 ps), 27,503 synthesised cells (T8: 27,529) and 5,252.5 um2 of cell
area (T8: 5,221.3 um2); ``runs/signoff.csv`` holds its figures.

2 Pushes around a core reset, and jobs back to back
===================================================

Two faults were shown at the ports of ``gnn_top`` after the layout of P19,
and both are mended at ``5bba3ce`` for one new layout run.

A push whose address phase came in the fabric cycle after ``core_rst_n``
fell was answered OKAY without a wait state and then cleared by the flush,
because the fabric side learns of the core reset only through a two-flop
synchroniser. A push now enters its queue at the first edge of its data
phase and is answered two wait states later, when the synchroniser shows
the core reset as it was at that edge: ERROR if it was low. The same late
view let the asynchronously asserted core reset drop ``cpl_ready`` between
``core_clk`` edges, where the completion queue's pointer and entry gate
could disagree. The core side's queue hold now comes from flops alone.

Jobs left idle cycles between them: the sequencer held every job for a
hold-off of eight cycles after the previous job had launched its last
input, and then for its start pipeline. It now runs two job stages, so a
job reads its edges or issues its inputs while the job ahead finishes, and
a transform behind an aggregation on the other feature half fetches its
first activations during the aggregation's last edges. The hold-off stays
for jobs of count 0, G3 is kept by a counter, and a half that the job ahead
releases is masked until its flag has dropped.

The gaps between the first result beats of consecutive blocks in the
``job_gaps`` case (64 inside an aggregation job) were:

=============================  ===========  ======  =======================
Boundary                       Before       After   Idle at the tile inputs
=============================  ===========  ======  =======================
aggregation to aggregation     75           64      0
aggregation to transform       2,070        2,056   0
transform to transform         2,063        2,048   0
transform to aggregation       68           64      G3 alone (8 cycles)
=============================  ===========  ======  =======================

The idle cycles at the tile inputs were read with a probe on the sequencer's
launches in a scratch copy of the RTL; the probe is not part of the tree.

Checks run on the change:

===============================================  ==============================
Check                                            Result
===============================================  ==============================
``push_reset`` and ``job_gaps`` on the previous  both fail (OKAY without wait
RTL                                              states, never completed;
                                                 gaps above)
``job_gaps`` with one idle cycle added           fails (2,057 against 2,056)
``completion_ready_between_edges``, old hold,    fires
reset in the second half of a core cycle
``make bench`` (12 runs)                         16 of 16 items, coverage 3 of
                                                 3
``make xprop``                                   passes, and fails on ``+bad``
===============================================  ==============================

Not covered: a reset edge inside the synchroniser's sampling window, which
zero-delay simulation cannot model (either response is allowed there), and
the assertion misses a reset that falls in the first half of a core cycle.
No run showed a push written before the fall completing after the reset.

3 Transform start behind an aggregation
=======================================

A transform job behind an aggregation job left idle cycles at the tile
inputs in three cases, timed at the result port from the first beat of the
aggregation's last block to the first beat of a 128-edge aggregation block
behind the transform (the transform's inputs, the G3 spacing of 8 and 127
more edges when nothing is idle):

* On the aggregation's own feature half, the transform fetched its first
  activation only after the aggregation's last edge, since the aggregation
  reads every SRAM of that half in every cycle, and its first input then
  passed the five-stage delay line.
* When its first node closed a block, the early fetch was barred, and the
  first input also waited for the drain bank that the node's close would
  name, which the egress was still reading.
* When G1 held the aggregation's last edge after the early fetch, the
  fetched inputs were squashed and fetched again after that edge.

The sequencer now passes the delay line's output through a launch queue of
six entries at the band centre. A transform fetches up to six inputs ahead
while the aggregation still launches, and launches them from the cycle
after its last edge. On the aggregation's own half it fetches only inputs
0 to 4 early. Column 0 keeps a copy of bytes 0 to 4 of row 0 of each
feature half, written with the row, and serves those inputs without an
SRAM read, so the aggregation's reads and the transform's never meet on
one SRAM. A closing input, not a node's first, now waits for its drain
bank, which G2 needs only by the close. The column checks that no SRAM is
read for both passes in one cycle (``feature_read_one_address``), and the
sequencer that the queue never overflows (``launch_queue_bound``).

===========================  ==============  ======  =====
Case                         Before          After   Aim
===========================  ==============  ======  =====
``transform_same_half``      2,188           2,183   2,183
``transform_closing_node``   303             263     263
``transform_held_edge``      422             417     417
===========================  ==============  ======  =====

``transform_held_edge`` times from the block before the aggregation's
short last block and adds the 26 cycles of G1 (blocks of 64, 64, 124 and 4
edges), because the short block's own first beat waits for the egress.
Its final edge waited 22 cycles for G1 alone, read with a probe in a
scratch build outside the tree. Each case was run on a copy of the RTL
before the change, where it fails by the figures above, and after it.

The top's synthesised netlist grows from 25,897 to 27,121 cells, of the
28,000 that the specification allows: the queue adds 144 flops to
``u_sequencer`` and the copy 89 to ``u_col0``.

Checks run on the change:

===============================================  ==============================
Check                                            Result
===============================================  ==============================
``signoff run --only                             5 of 5 classes pass: bench 16
lock,design,bench,coverage,mutants``             of 16 items, coverage 3 of 3,
                                                 mutants 29 of 30 (the known
                                                 survivor in ``gnn_tile``) and
                                                 20 of 20
``make xprop``                                   passes, and fails on ``+bad``
``make cases-check``, model tests                pass (21 model tests)
===============================================  ==============================

Not covered: the exact hold of ``transform_held_edge`` rests on the RTL
releasing a close exactly when G1 allows it, while the interface states G1
as a lower bound, so an RTL that held the close longer without an idle
cycle after it would fail that case.
