.. ----------------------------------------------------------------------------
.. specification.rst  Sfax-GNN specification, floorplan and clocking
.. ----------------------------------------------------------------------------

######################
Sfax-GNN specification
######################

1 Design
========

Sfax-GNN is an INT8 graph-neural-network inference engine for ASAP7 at 1.0 GHz.
It runs two kinds of pass. Aggregation walks a list of weighted edges and, for
each edge, adds the source node's feature row scaled by the edge weight into a
destination row. Transform multiplies the aggregated rows by a 128 x 128 weight
matrix. The edge-centric scheme and the coordinate (COO) edge tuple of source,
destination and weight follow "DynamiGraph: A Specialized, Runtime-Aware FPGA
Overlay for Ultra Low-Latency GNN Inference on Edge Devices", sections 5.2.3 and
5.3.2. Its instruction set is not used.

The engine is built at two levels. The tile ``gnn_tile`` is hardened once and
placed sixteen times. Each tile owns eight of the 128 feature columns (tile *t*
owns columns 8t to 8t+7) and contains:

* eight pipelined INT8 lanes, which in transform pass the activation byte from
  lane to lane as an output-stationary systolic row,
* a standard-cell accumulator file of ``ACC_ROWS`` rows by eight 24-bit signed
  saturating entries, with accumulate and drain read ports, one write port and
  per-row flags,
* bypass and forwarding for back-to-back edges into one row,
* the drain shifter and a drain buffer of two banks of ``ACC_ROWS`` x 64 bits.

The top ``gnn_top`` holds the sixteen tiles, 34 SRAMs, the edge sequencer, the
operand broadcast, a 256-bit ingress stream from the SoC DMA, a 256-bit result
egress stream, and a 32-bit AHB-Lite slave with three queues and an interrupt.
All sixteen tiles work in lockstep on the same edge or the same activation byte,
each on its own columns.

``ACC_ROWS`` is 16. Values from 12 to 16 are allowed after trial synthesis, and
only the destination block size changes with it. The figures in this document
are for 16 rows unless stated.

The main figures of the design are listed below.

=============================  =================================================
Item                           Value
=============================  =================================================
Levels                         ``gnn_top``, ``gnn_tile`` (16 placements)
Clocks                         ``core_clk`` 1.0 GHz, ``fabric_clk`` 500 MHz,
                               asynchronous to each other
Data                           INT8 operands, 24-bit accumulators, INT8 results
Aggregation rate               one edge per cycle (128 multiply-accumulates)
Transform rate                 128 multiply-accumulates per cycle
Cells at synthesis             27,503 per tile (run T9) and 25,334 in the
                               top's own logic (run P17), against estimates
                               of 26,000 and 14,000 and ceilings of 52,000
                               and 28,000 (section 12.2)
Cell mix                       SLVT at most 35% of the cells at each level
SRAMs                          32 ``fakeram_256x128``, 2 ``fakeram7_256x32``
=============================  =================================================

The ports and registers are specified in the Sfax-GNN interface.

2 Data flow
===========

2.1 Aggregation
---------------

Aggregation reads one edge word per cycle from the active edge half. The
sequencer reads the source node's row from the eight feature SRAMs of the job's
feature half and broadcasts the edge weight and the destination row to all
tiles. Feature SRAM *k* holds columns 16k to 16k+15, so it feeds tile Nk with
its low 64 bits and tile Sk with its high 64 bits. Each lane multiplies its
feature byte by the weight and adds the product into its entry of the
destination row.

2.2 Transform
-------------

Transform reads one weight row per cycle from the job's weight half and one
activation byte per cycle from the feature half. For node *v* the inputs i = 0
to 127 are issued in order, one per cycle, and nodes follow back to back, so a
node takes 128 cycles. The activation byte is byte *i* of feature row *v*. It is
read from feature SRAM i / 16 of the job's feature half, one read an input, and
broadcast to all tiles. Bytes 0 to 4 of row 0 come from a copy in column 0
instead (section 5.3).
Inside a tile it enters lane 0 and moves one lane per cycle, and weight byte *j*
is delayed *j* cycles to match. Each lane keeps its running sum in its sum
register for the 128 inputs of a node and writes it to row v mod ``ACC_ROWS``
after the last input.

The top multiplexes the feature slice or the weight slice onto the tile's 64-bit
operand vector, and the edge weight or the activation byte onto its 8-bit
operand scalar, so a tile has one operand interface for both passes.

2.3 Blocks and drain
--------------------

Results are produced a destination block at a time. A block holds ``ACC_ROWS``
rows. In aggregation a block ends with an edge whose last-of-block flag is set,
or with the job's final edge. In transform block *b* holds nodes b x
``ACC_ROWS`` to b x ``ACC_ROWS`` + ``ACC_ROWS`` - 1, and the job's last node
closes the last, possibly partial, block.

When a block closes, all its rows are drained into one bank of the drain buffer
within ``ACC_ROWS`` cycles, and the next block accumulates meanwhile in the same
file. The sweep takes one row per cycle, lowest first. A row that the new block
touches before the sweep reaches it is drained in that cycle instead, from the
value that the add stage forwards, so a result of the closed block that is still
in flight is included, and the new block's accumulation starts from zero. A row
that the closed block never touched is drained as zero. The egress reads the
bank in row order. The top alternates the two banks from one block to the next,
and a block closes only when its bank has been read out by the egress and the
previous sweep has ended. This is the credit that stalls edge issue under egress
back-pressure.

A closed block sends ``ACC_ROWS`` result rows, row 0 first, each as four 256-bit
beats. Beat *g* of a row comes from tiles N2g, S2g, N(2g+1) and S(2g+1).

A block draws on the 256 source nodes of one feature half, and a job ends with
its last block closed, so no block is ever fed from two halves. A larger graph
is split by the host into jobs of this size. All edges into one destination node
must lie in one block, because a block never sees an earlier block's sums.

2.4 Order of accumulation
-------------------------

Saturation makes a sum depend on the order of its terms. The hardware adds the
edges of a block in edge order and the inputs of a node in input order, and the
reference model does the same. For example, a row at 8,380,000 that receives
+16,384 and then -16,384 ends at 8,372,223, while the opposite order ends at
8,380,000. A transform sum cannot saturate (its magnitude is at most
128 x 128 x 128 = 2\ :sup:`21`), but the same rule applies to it.

3 Data formats
==============

Byte *b* of any vector is bits [8b+7:8b], and column *c* of a 1024-bit row is
byte *c*.

3.1 Edge word
-------------

An edge is one 32-bit word in the fields below.

=========  ===================  ===============================================
Bits       Field                Meaning
=========  ===================  ===============================================
[7:0]      source               row of the job's feature half
[15:8]     weight               INT8, two's complement
[19:16]    destination row      row inside the current block, below ``ACC_ROWS``
[20]       last of block        this edge closes the block
[31:21]    reserved             written as zero, ignored
=========  ===================  ===============================================

3.2 Beats
---------

Both streams move 256-bit beats. The three beat formats are below.

=====================  =========================================================
Beat                   Contents
=====================  =========================================================
Feature or weight      beat *q* (q = 0 to 3) of a row carries columns 32q to
                       32q+31, column 32q+b at byte *b*; a row is four beats,
                       q = 0, 1, 2, 3 in that order
Edge                   eight edge words, edge *i* at bits [32i+31:32i]; edge 0
                       comes first
Result                 beat *g* (g = 0 to 3) of a result row carries output
                       columns 32g to 32g+31 (tiles 4g to 4g+3), column 32g+b at
                       byte *b*, INT8 two's complement
=====================  =========================================================

3.3 Buffers
-----------

The top holds the single-port memories below, so the datapath reads one half
while the ingress writes the other.

==================  ====================  ======================================
Buffer              Macros                Organisation
==================  ====================  ======================================
Features FA, FB     2 x 8 256x128         256 rows of 1024 bits per half; SRAM
                                          *k* holds columns 16k to 16k+15
Weights WA, WB      2 x 8 256x128         256 rows of 1024 bits per half;
                                          matrix *m* (0 or 1) is rows 128m to
                                          128m+127, W[i][c] is byte *c* of row
                                          128m+i
Edges EA, EB        2 x 256x32            256 edge words per half
==================  ====================  ======================================

4 Descriptors and completions
=============================

The host programs the engine through two descriptor queues, one for fills and
one for compute jobs, and learns of finished requests from a completion queue.
Each descriptor is one 32-bit word written to FILL_PUSH or JOB_PUSH. The
register map is in the Sfax-GNN interface, section 4.

4.1 Fill descriptor
-------------------

A fill writes a count of ingress beats into a feature or weight half, or into
the edge halves only. Its fields are below.

=========  ===============  ====================================================
Bits       Field            Meaning
=========  ===============  ====================================================
[2:0]      target           0 FA, 1 FB, 2 WA, 3 WB, 4 edges only (5 to 7 act
                            as 4)
[3]        complete         set the target half FULL after the fill's last beat;
                            for edges only, complete the partly filled edge
                            half. A fill of count 0 does this when it starts.
[11:4]     first row        first feature or weight row written
[23:12]    beat count       0 to 4095
[31:24]    edge period *k*  0: no edge beats; *k* > 0: beat *n* (counting from
                            0) is an edge beat when (n+1) mod (k+1) is 0
=========  ===============  ====================================================

With an edge period of 8, beats 8, 17, 26 and so on carry edges, so the host can
lay out one ingress image in which edge beats sit between feature beats. The
feature or weight beats of a fill are counted apart from its edge beats. The
*n*-th of them goes to row first row + n/4 (rounded down), beat n mod 4, and
rows past 255 wrap to 0. In an edge-only fill every beat is an edge beat, and
the first row and the edge period are ignored.

4.2 Job descriptor
------------------

A job runs one pass. Its fields are below.

=========  ===============  ====================================================
Bits       Field            Meaning
=========  ===============  ====================================================
[0]        pass             0 aggregation, 1 transform
[1]        feature half     0 FA, 1 FB
[2]        weight half      0 WA, 1 WB (transform only)
[3]        weight matrix    0 or 1 (transform only)
[4]        relu             apply ReLU in the drain
[5]        keep             do not release the feature and weight halves at
                            job end
[10:6]     shift            0 to 23 (24 to 31 act as 23)
[22:11]    count            edges (aggregation, 0 to 4095) or nodes (transform,
                            0 to 256, above 256 acts as 256)
[30:23]    tag              returned in the completion
[31]       reserved         written as zero, ignored
=========  ===============  ====================================================

4.3 Completion word
-------------------

Each fill and each job returns one completion word, read from CPL_POP. Its
fields are below, and the other bits are zero. A read with the queue empty
returns zero and pops nothing.

=========  ==================================================================
Bits       Meaning
=========  ==================================================================
[31]       valid (1)
[30]       kind: 0 fill, 1 job
[10:8]     fill: the target field as written; job: 0
[7:0]      fill: the first row field; job: the tag
=========  ==================================================================

5 Jobs and fills
================

5.1 Feature and weight halves
-----------------------------

The halves FA, FB, WA and WB are each EMPTY or FULL, and a reset of any kind
leaves them EMPTY. Fills are started strictly in queue order, and so are jobs. A
fill to a FULL half waits at the head of the fill queue until the half is
released. A fill with the complete bit sets its half FULL after its last beat
has been written. A job waits at the head of the job queue until its feature
half, and for transform its weight half, is FULL. When a job ends, its halves
become EMPTY unless it sets keep. A release or a reset leaves a half's rows as
they were last written. A job and a fill therefore never work on one
half at the same time, and the queue order between a fill and a job is decided
by the half's state alone.

A fill that waits for a half holds back the fills behind it. The host must
therefore queue the edges that a running job still needs ahead of any fill that
waits for that job's halves.

5.2 Edge ring
-------------

The edge halves EA and EB form a ring that the writer and the reader both use in
the order EA, EB, EA and so on, starting with EA after any reset. Each half is
EMPTY or FULL.

The writer takes edge words in arrival order from the edge beats of all fills
and writes them into the current write half at positions 0 to 255. The half
becomes FULL after position 255, or when an edge-only fill whose complete bit is
set ends, and the writer then moves to the other half and waits while it is
FULL. A complete bit that finds the write half at position 0 has no effect. Edge
beats enter a staging buffer of four beats beside the edge SRAMs and are written
one word per cycle, so an edge beat takes eight cycles to write. Feature and
weight beats keep flowing while the staging buffer drains. When the staging
buffer is full and the next beat is an edge beat, the ingress stalls.

The reader is the running aggregation job. It reads its edges from the current
read half starting at position 0, waits while that half is not FULL, and
releases the half (EMPTY) after position 255 or after the job's final edge. It
then moves to the other half. Each job therefore starts its edges at position 0
of a new half. A job whose edges end inside a half must be followed in the
ingress by an edge-only fill with the complete bit set, unless the job's edges
end at position 255. The words between the job's final edge and the end of its
last beat are ignored. An edge SRAM is written only while its half is not being
read, and a half's refill starts in the cycle after its last read.

5.3 Block and job rules
-----------------------

An aggregation job reads *count* edges in order. The job's final edge closes the
current block whether or not its last-of-block flag is set. An edge whose
destination row is at or above ``ACC_ROWS`` is not accumulated and sets the
error EDGE_ROW, and its last-of-block flag still acts. With 16 rows this cannot
happen.

A transform job computes nodes 0 to count-1 from feature rows 0 to count-1 and
weight matrix *m*. Node *v* goes to row v mod ``ACC_ROWS``.

The last beat of a job's final block has ``res_out_last`` set, and all other
beats have it clear. A job with a count of 0 does not wait for its halves and
releases none. It sends nothing and completes once every earlier job's results
have left the engine, and the jobs behind it start only then.

Jobs of either pass follow each other without a gap, except that an aggregation
job after a transform job keeps the spacing of guarantee G3 (Sfax-GNN interface,
section 7). A job starts while the job ahead still launches its last inputs, and
never on a half that the job ahead releases. A transform job behind an
aggregation job fetches up to six inputs ahead into a launch queue at the band
centre, and its first input is launched in the cycle after the aggregation's
last edge, also when G1 or a busy bank holds that edge, unless the transform job
started fewer than five cycles before it. On the aggregation's
own feature half only inputs 0 to 4 are fetched early, because the aggregation
reads every SRAM of that half in every cycle. Column 0 keeps a copy of bytes 0
to 4 of row 0 of each feature half, written with the row, and these inputs are
taken from it. A transform holds the closing input of a block, not the block's
first input, until the drain bank that the close names has been read out (G2).

5.4 Completion points
---------------------

Each request reaches its end and its completion at the points below.

========================  ====================================  ====================================
Request                   End                                   Completion queued
========================  ====================================  ====================================
Fill                      not applicable                        when its last beat has been written
                                                                to its SRAM or to the staging buffer
Fill of count 0           not applicable                        when it starts, after waiting for a
                                                                FULL half like any fill (section
                                                                5.1)
Aggregation job           when its final block closes, and its  when its final result beat has been
                          feature half becomes EMPTY unless     taken on ``res_out``
                          keep is set
Transform job             when its final block closes, and its  when its final result beat has been
                          feature and weight halves become      taken on ``res_out``
                          EMPTY unless keep is set
Job of count 0            at once, no half released             once every earlier result beat has
                                                                been taken on ``res_out``
Edge half                 released after its last read          not applicable
                          (section 5.2)
========================  ====================================  ====================================

The cycles from a fill's last beat at the port to its completion, and from a
block's close to its first result beat, are free.

A completion is never dropped. While the completion queue is full, a fill that
completes holds its completion, and the next fill does not start until it has
been queued. A job holds its completion in the same way, and the next job's
final result beat waits until it has been queued. A fill and a job that
complete in the same cycle are both queued, in either order. The interrupt
``irq`` and the error bits are described in the Sfax-GNN interface, section 4.

6 Drain arithmetic
==================

The drain turns each 24-bit sum *x* into an INT8 result with the job's shift
*s* (0 to 23) and ReLU flag, in this order:

#. If *s* is 0, y = x. Otherwise y = floor((x + 2\ :sup:`s-1`) / 2\ :sup:`s`),
   computed as an arithmetic right shift of a 25-bit signed sum. Ties round
   toward plus infinity, also for negative *x*.
#. If ReLU is selected and y < 0, y = 0.
#. *y* is clamped to the range -128 to 127.

The rounding add needs 25 bits because at s = 23 the largest sum is 2\ :sup:`23`
- 1 + 2\ :sup:`22`. The examples below must hold bit for bit in the hardware and
the reference model.

==============  =====  ====  ======
*x*             *s*    ReLU  Result
==============  =====  ====  ======
5               1      0     3
-5              1      0     -2
-3              1      0     -1
6               2      0     2
255             1      0     127
-1000           0      0     -128
-1000           0      1     0
8,388,607       23     0     1
-8,388,608      23     0     -1
==============  =====  ====  ======

7 Resets
========

Each clock domain has its own asynchronous, active-low reset port
(``core_rst_n``, ``fabric_rst_n``). A reset must be held low for at least four
``fabric_clk`` cycles (8 ns in functional mode). Either reset can be pulsed
alone at any time. Each reset port feeds a synchroniser with asynchronous
assertion and two-flop release in its own domain. Into the other domain it is
passed through a plain two-flop synchroniser, so that there its assertion is
synchronous as well. Every other flop resets synchronously, and only control
flops have a reset.

The effect of each kind of reset is given below. The engine flush named in the
table aborts the running job and fill, sets the feature, weight and edge halves
EMPTY, restarts the edge ring at EA, clears the tiles and the result stream and
empties the core side of the three queues. Emptying a queue sets its pointers to
zero on both sides, so a descriptor pushed after the fabric side has left reset
is kept even while the core finishes its flush.

+------------------+------------------------------+-------------------------------------+
| Reset            | Core domain                  | Fabric domain                       |
+==================+==============================+=====================================+
| ``core_rst_n``   | Every core flop returns to   | STATUS.ENGINE_RESET is 1 while the  |
| alone            | its reset state, which is    | synchronised core reset is          |
|                  | the flushed state. FILL_LAST | asserted. The fabric side of the    |
|                  | and EDGE_ROW clear.          | queues is emptied and pushes get an |
|                  |                              | ERROR response. CTRL and ERROR bits |
|                  |                              | 2 and 3 are kept.                   |
+------------------+------------------------------+-------------------------------------+
| ``fabric_rst_n`` | Engine flush, held while the | CTRL, ERROR, the queues and ``irq`` |
| alone            | synchronised fabric reset is | return to reset. A bus transfer     |
|                  | asserted. FILL_LAST and      | that arrives meanwhile is held and  |
|                  | EDGE_ROW clear.              | completed after the reset.          |
+------------------+------------------------------+-------------------------------------+
| Soft reset       | Engine flush on request,     | SOFT_RESET reads 1, and pushes get  |
| (CTRL bit 8)     | then acknowledge. FILL_LAST  | an ERROR response, until the        |
|                  | and EDGE_ROW clear.          | acknowledge has returned. The       |
|                  |                              | queues are emptied. CTRL bits 0 and |
|                  |                              | 1 and ERROR bits 2 and 3 are kept.  |
+------------------+------------------------------+-------------------------------------+

No beat is offered on the egress or accepted on the ingress while the core is in
reset or flushing. A descriptor, a beat or a completion still inside the engine
when a reset or flush begins is lost, so the host must pop the completions it
needs before it requests a soft reset. The outcomes at the ports cycle by cycle
are in the Sfax-GNN interface, sections 2, 3 and 8.

8 Pipeline and timing
=====================

8.1 Aggregation pipeline
------------------------

Each stage of the aggregation pipeline ends in a register. An edge is read at
edge 0 and its sum is written at edge 7, within the bound of eight cycles from
edge read to accumulator write on which the sequencer's block close relies. The
stages are below.

=====  ====================================================  =====================
Edge   Work                                                  Place
=====  ====================================================  =====================
0      edge SRAM read                                        band centre
1      edge word registered; same-row, first-touch and       sequencer
       block-end detection
2      feature address and tile control launched             sequencer to columns
3      feature SRAM read                                     columns
4      ping-pong select, operand registered at the tile      column to tile input
       input
5      INT8 multiply; accumulator file read, with            tile lanes
       forwarding
6      24-bit add, saturate, bypass select                   tile lanes
7      accumulator write                                     tile file
=====  ====================================================  =====================

The add, the saturation and the bypass select form the one-cycle loop, because
any edge can hit the row updated in the cycle before. The file is read a stage
ahead of the add and results still in flight are forwarded, so nothing else is
in the loop. Transform uses stages 4 to 7 in the tiles. Its activation byte
takes two register stages from the column to the band centre and on to the
tiles, and the weight address is delayed to match. The tile's own timing is in
the Sfax-GNN interface, section 6.

8.2 Clocks and port budgets
---------------------------

The clocks are below. Both enter as ports, and neither is divided inside the
engine. Setup is met at SS, 0.63 V, 100 C with 5% OCV, and hold at SS and at
FF. The modes are functional (``func``) and scan shift (``shift``).

==============  ==========  ===========  =================  ================
Clock           ``func``    ``shift``    Setup uncertainty  Hold uncertainty
==============  ==========  ===========  =================  ================
``core_clk``    1.0 ns      10 ns        30 ps              8 ps
``fabric_clk``  2.0 ns      10 ns        60 ps              8 ps
==============  ==========  ===========  =================  ================

``fabric_clk`` may run at any frequency up to that of ``core_clk``, in any
phase to it. The bound of 16 ``fabric_clk`` cycles on the queue flush after a
reset (Sfax-GNN interface, section 3) holds only while ``fabric_clk`` runs at
half the frequency of ``core_clk`` or below.

The port delays are below. They count from the mean clock arrival at the top's
own registers, and every register on a port path must lie within 30 ps of that
mean. The built top misses this bound (section 10).

==================  ===========  ============
Interface           Input delay  Output delay
==================  ===========  ============
DMA ingress         650 ps       650 ps
Result egress       450 ps       450 ps
AHB-Lite, ``irq``   0.8 ns       0.8 ns
==================  ===========  ============

The ingress delays are large because the NoC stop drives valid late from its
arbiter and samples ready in the same cycle. The ``dma_in_*`` inputs are
therefore captured in flops within about 40 um of the pins, ``dma_in_ready``
comes from a flop followed only by the reset gate, and a two-entry buffer takes
the beat that arrives after ready falls. The egress and the AHB-Lite slave are
registered in the same way. The AHB-Lite read data is registered at the end of
the address phase, so the completion queue's storage, which is written on
``core_clk``, reaches ``ahb_hrdata`` only through a ``fabric_clk`` flop.

8.3 Crossings
-------------

Signals between the two clock domains cross only at the points below.

===========================  ================  ===================================
Crossing                     Direction         Method
===========================  ================  ===================================
Fill queue                   fabric to core    FIFO with Gray-coded pointers
Job queue                    fabric to core    FIFO with Gray-coded pointers
Completion queue             core to fabric    FIFO with Gray-coded pointers
``core_rst_n``               into fabric       two-flop synchroniser (ENGINE_RESET)
``fabric_rst_n``             into core         two-flop synchroniser (flush)
Soft-reset request           fabric to core    two-flop synchroniser, four-phase
Soft-reset acknowledge       core to fabric    two-flop synchroniser, four-phase
FILL_LAST, EDGE_ROW          core to fabric    two-flop synchroniser, levels
Core busy                    core to fabric    two-flop synchroniser, level
===========================  ================  ===================================

9 Floorplan
===========

The floorplan follows the data flow. Operand paths from the SRAMs run straight
across the band to the pin edges of the tiles above and below, the broadcast
starts at the band centre, and the streams enter on the west edge beside their
queues.

9.1 Tile
--------

The tile's outline as built is below. It was derived at trial placement
from the measured logic area (run T5): 4,595 um\ :sup:`2` of logic with 8%
growth at 60% utilisation needs 8,270 um\ :sup:`2` of core, which in a 2:1
outline of 240 rows is a die of 131.76 x 65.88 um. The plan's estimate was
about 128 x 64 um.

=======================  =======================================================
Item                     Value
=======================  =======================================================
Outline                  131.76 x 65.88 um (2:1), 8,680.3 um\ :sup:`2`, 289.7
                         um\ :sup:`2` (3.2%) under the limit of 8,970
                         um\ :sup:`2` (run T14)
Utilisation              5,252.5 um\ :sup:`2` of cells in 8,468.1
                         um\ :sup:`2` of core, 62.0% after routing, within
                         the checked 60% +/- 3% (run T14)
Pins                     198 on M5 along the long south edge, about 0.65 um
                         apart on average over the 127.76 um between the
                         corner clearances
Routing layers           M1 to M6
=======================  =======================================================

9.2 Top
-------

The top's placement as built is below (run P17). Run P18 was built with the
same floorplan scripts. The die is derived from the tile. Across it holds the
60 um west strip and eight tile pitches of 139.76 um (a tile of 131.76 um and
an 8 um channel), which gives 1,178.08 um. Up it holds two tile rows of
65.88 um and the band, an upright SRAM of 84 um with an 8 um strip above and
below it. The 231.76 um are rounded up to 859 rows of 0.27 um, which gives
231.93 um. The plan's estimate was about 1140 x 230 um.

=======================  =======================================================
Item                     Placement
=======================  =======================================================
Die                      1,178.08 x 231.93 um, 273,230 um\ :sup:`2`, 4,270
                         um\ :sup:`2` (1.5%) under the limit of 277,500
                         um\ :sup:`2` (run P17).
North row                ``u_tile_n0`` to ``u_tile_n7`` at R0, pin edge down.
South row                ``u_tile_s0`` to ``u_tile_s7`` mirrored (MX), pin edge
                         up, so that both rows face the band.
Tile pitch               139.76 um. The channels measure 7.97 to 8.02 um
                         between tiles and 6.98 to 8.18 um from a tile to
                         the band (run P19), against at most 10 um.
Band                     1,178.08 x 100.17 um between the rows.
Column *k*               Between tiles Nk and Sk. FA, FB, WA and WB of column
                         *k* (``u_col<k>/u_fa``, ``u_fb``, ``u_wa``, ``u_wb``)
                         stand upright (16.7 x 84 um each, 67 um of the
                         pitch) as two pairs whose pin edges face a logic
                         channel. The channels hold the column's write
                         register, the ping-pong multiplexers and the
                         operand registers for Nk and Sk.
Band centre              Edge SRAMs ``u_edges/u_ea`` and ``u_edges/u_eb``
                         (8.4 x 42 um) and the sequencer, so that no broadcast
                         runs more than about 600 um.
West strip               60 um wide and full height, holding the streams, the
                         AHB-Lite slave, the queues and the synchronisers.
Spines                   256-bit write spine from the west strip to the
                         columns and 256-bit drain spine back, on M6 over the
                         SRAMs, with a register stage about every 300 um.
Ports                    Streams, AHB-Lite, ``irq``, ``fabric_clk`` and the
                         resets on the west edge, ``core_clk`` on M7 at about
                         x = 615 um of the north edge (in the channel between
                         tiles N3 and N4), scan ports on the east edge.
Layers                   Signals on M1 to M7, power on M8 and M9.
=======================  =======================================================

The SRAMs block M1 to M4, so the spine and broadcast nets cross the band on
M6. The plan counted about 600 such nets on about 1,300 M6 tracks. A cut
across the band at a column meets 1,562 M6 tracks (run P7). At the first
global route (run P4) about 1,000 to 1,300 nets crossed each column, 527 to
840 of them on M6, because the 576 scan nets also run to the east edge, and
16 overflows were left. Every recorded global route from run P9 to run P18
ended with no overflow.

The pin counts are below. On M4 (48 nm pitch) the west edge offers about 4,800
tracks for its 608 pins.

==========  =====================================================  =====
Edge        Ports                                                  Pins
==========  =====================================================  =====
West        DMA ingress 259, result egress 259, AHB-Lite 86,       608
            ``irq``, ``fabric_clk``, two resets
North       ``core_clk``                                           1
East        ``scan_in`` and ``scan_out`` 616, ``scan_en``,         618
            ``test_mode``
==========  =====================================================  =====

9.3 Power grid and IR drop
--------------------------

Static IR drop is divided between the levels, since their drops add, and the
split is given in section 12. The analysis uses the inputs below.

=======================  =======================================================
Item                     Value
=======================  =======================================================
Feed                     M9, one feed point per bump on a 50 um grid per rail
SRAM power               1.5 mW per 256x128 and 0.5 mW per 256x32 at full rate
Logic power              from the sustained workload's activity
=======================  =======================================================

The platform gives M8 and M9 no resistance, which would hide the drop in the
top's upper grid. The top's IR analysis therefore gives M8 and M9 the
resistance per unit length of the kit's extraction rules (``set_layer_rc``
values 8.4e-3 for M8 and 8.9e-3 for M9).

10 Clock plan
=============

``core_clk`` enters on M7 at about x = 615 um of the north edge, in the
channel between tiles N3 and N4 above the band centre, and reaches the band
through an entry buffer at the band's north edge. From there two branches of
equal depth run along the band centre. An H-tree spans the eight columns and
gives every column's leaf the same number of buffers and the same length of
wire. A repeated line of the same depth runs to the west strip. Long segments
are repeated at most every 110 um, so that the trunk's slew stays under 50 ps
at TT. Each column leaf drives a buffer for the column's two tile clock pins
and a tap buffer at the centre of the column's own registers and clock gates.
Behind the tile buffer each tile clock pin has a BUFx12f of its own just
outside the tile (from run P17). The west line's leaf drives the west strip's
tap. Every sink takes the tap of the column pitch it lies in, so the sequencer
and the edge logic at the band centre hang on the tap of column 3. The tree builder grows a register tree below each tap, and
below every clock gate. Each SRAM gets a clock buffer on the register tree net
whose arrival lies nearest the registers' mean.

Every top flop, port registers included, is balanced to one latency. Each tile
has its own tree, and the top reaches the tile pins early by the tile's
insertion delay, so that flops at both levels line up. The balance works at
SS with the mean of the earliest and latest clock tree paths of the tile's
slow view (289 ps). The balance pads each tap and each column's tile buffer
with delay buffers until every tap's registers and every column's tile
registers lie within one buffer of the latest. Clock gates whose registers
come late move up their branch, never above their tap.

The structure gives each tap the same mix of cell and wire delay, so that the
taps stay aligned at every corner. Its sizes are below, from the tree stages
of the west entry on run P13's placement, of the trunk's trial on the same
placement (run C1) and of the built trunk (run P17). They are placement
estimates, read one corner a session. The tree stages of runs P18 and P19
gave P17's figures.

==================================  ================  ================  ================
Figure                              West entry (P13)  Trial (C1)        Built (P17)
==================================  ================  ================  ================
Buffers from entry to a tap         varies            8                 8
Mean register insertion, SS (ps)    974.1             716.5             712.0
Register spread, SS (ps)            266.9             222.8             203.6
Mean register insertion, FF (ps)    583.4             441.3             438.5
Register spread, FF (ps)            184.2             144.0             124.9
Port registers from the mean, SS    -36.0 to +28.1    -29.3 to +33.1    -24.6 to +37.8
Port registers over 30 ps, SS       107 of 536        1 of 537          1
Port registers from the mean, FF    -24.2 to +16.3    -13.8 to +19.1    -10.8 to +22.2
==================================  ================  ================  ================

The central trunk takes 262.1 ps off the west entry's mean insertion at SS
(974.1 less 712.0 ps) and 63.3 ps off its register spread. In run P17 the
tile clock pins' arrivals lie 409.6 to 436.6 ps at SS, so that with the tile
views' 288.8 ps the tiles' registers lie within 13.5 ps of the top's mean.

The insertion delay is given to integration. The port budgets count from the
mean register arrival, so the insertion delay does not enter them, but every
port register must lie within 30 ps of that mean (the Sfax-GNN design review,
items 7, R1 and R2). This requirement is missed. After the tree stage of run P19
the port registers lie from -24.6 to +37.8 ps from the mean at SS, so one
(``u_egress/res_data[249]``) lies over 30 ps. After routing, the clocks class
of P19's sign-off run, whose limit is 50 ps, passed. No routed count against
30 ps has been recorded.

``fabric_clk`` clocks only the west strip. Clock gates are inferred at every
enable group (accumulator entries, lane registers, drain-buffer rows, spine
stages, operand, write and staging registers) through the clock-gate wrapper on
``ICGx1_ASAP7_75t_R``, whose test enable is driven by ``scan_en``.

11 Scan
=======

Every flop except the eight flops of the four reset synchronisers is on a scan
chain. Chains hold at most 400 flops, and each chain belongs
to one clock domain. The reset synchronisers stay off the chains, so that during
test the reset seen by the logic is set from the reset ports. ``scan_en`` switches the chains to shift and makes the clock
gates transparent. ``test_mode`` is held at 1 during scan test and at 0 in
functional use. The functional logic does not read it, and it is kept for the
scan insertion step. During scan test both reset ports are held high. The chains
are below, and the flop counts are derived in section 12.

==========  ======  =============================================
Level       Chains  Ports
==========  ======  =============================================
Tile        18      ``scan_in[17:0]``, ``scan_out[17:0]``
Top         20      ``scan_in[307:288]``, ``scan_out[307:288]``
==========  ======  =============================================

The top passes chain *c* of tile *t* to ``scan_in[18t+c]`` and
``scan_out[18t+c]``, so the top has 308 chain port pairs.

12 Sizes and margins
====================

The main sizes and margins follow from the figures above. Figures marked as an
estimate rest on the cell estimate or on the typical-only SRAM model. The
sizes that synthesis and the testbench have measured are given in sections
12.2 to 12.4.

12.1 Derived figures
--------------------

The derivations are below.

=============================  ================================================
Quantity                       Derivation
=============================  ================================================
Multiply-accumulates           16 tiles x 8 lanes = 128 per cycle in both
                               passes.
Aggregation ingress load       At four edges per source node, 1,024 edges need
                               256 rows x 4 = 1,024 feature beats and
                               1,024 / 8 = 128 edge beats, which is 1.125
                               beats per edge.
Aggregation stream rate        One edge per cycle inside a job. Across
                               back-to-back jobs the ingress limits it to
                               1,024 / 1,152 = 0.889 edges per cycle.
Aggregation egress load        4 beats per destination row, which is 1.0 beat
                               per edge at four edges per destination node. A
                               64-edge block and its 64 result beats take
                               equal time.
Transform stream load          4 ingress beats and 4 egress beats per node of
                               128 cycles, 3.1% of either stream.
Edge refill                    A half is read in 256 cycles and refilled in
                               the next 256 at one edge beat per eight cycles,
                               since an edge beat takes eight cycles to write.
                               Inside a job at least one ingress beat in eight
                               must therefore be an edge beat (edge period 7
                               or less, or an edge-only fill). At edge period
                               8 the refill falls one cycle behind per beat.
                               The four staged beats cover the restart of a
                               stalled ingress.
Block spacing                  Closes at least ``ACC_ROWS`` + 10 = 26 cycles
                               apart (guarantee G1), so a block of fewer than
                               26 edges costs issue cycles.
Ingress budget                 1,000 - 650 = 350 ps inside the block, 320 ps
                               after the 30 ps uncertainty.
Egress and bus budgets         1,000 - 450 = 550 ps and 2.0 - 0.8 = 1.2 ns.
SRAM read delay                218 ps typical x 1.10 for the typical-only view
                               x 1.05 OCV = 252 ps (estimate). With an input
                               delay of 550 ps on the tile's ``op_vec``, 298
                               ps remain for the ping-pong multiplexer and the
                               wire, and the tile keeps 1,000 - 30 - 550 = 420
                               ps.
Rounding add                   25 bits at shift 23 (section 6).
IR drop                        Tile 1.0% and top 2.0% per rail, within 3% for
                               the two levels together.
SRAM power                     32 x 1.5 mW + 2 x 0.5 mW = 49 mW.
Power                          16 x 30 mW of tiles, 50 mW of SRAM and 50 mW of
                               top logic, about 0.6 W (estimate).
Tile area                      26,000 cells in about 128 x 64 um at 60%, which
                               is 0.19 um\ :sup:`2` a cell on average
                               (estimate). Built: 131.76 x 65.88 um at 62.0%
                               after routing (run T9).
Queue depths                   Fill 4, job 4 and completion 8 (the two
                               descriptor queues together). Edge staging 4
                               beats, ingress buffer 2 beats, drain buffer 2
                               banks.
=============================  ================================================

12.2 Cells
----------

The top's own logic synthesised to 25,334 cells (run P17), 81% over the
estimate of 14,000, and the tile to 27,503 (run T9) against 26,000. Both stay
under their ceilings of 28,000 and 52,000. The RTL is at full size, and no
logic was added or removed to reach either figure. The top's cells are listed below by instance,
with the SRAMs and tiles left out. The figures come from the top's synthesis
report of the frozen RTL (``synth_stat.txt``, the same in runs P12 and P13),
summed by ``scripts/synth_sizes.py``. Gates are clock gates.

====================  ========  =======  =====  ==========================================
Instance              Cells     Flops    Gates  Largest registers
====================  ========  =======  =====  ==========================================
``u_egress``          3,216     1,477    5      output FIFO of 4 x 257 bits, result
                                                register
``u_edges``           2,612     1,096    4      edge staging buffer of 4 x 256 bits
``u_control``         2,439     489      16     AHB-Lite slave and the three queues
``u_col0``            1,751     426      4      write spine, drain spine and operand
                                                registers (128 bits each)
``u_col1``            1,751     426      4      as ``u_col0``
``u_col2``            1,742     419      4      as ``u_col0``
``u_col3``            1,741     419      4      as ``u_col0``
``u_col4``            1,727     412      4      as ``u_col0``
``u_col5``            1,726     412      4      as ``u_col0``
``u_col6``            1,703     405      4      as ``u_col0``
``u_col7``            1,702     405      4      as ``u_col0``
``u_skid``            1,626     520      2      ingress capture register and skid entry
                                                (257 bits each)
``u_sequencer``       996       301      3      edge word, issue and activation
                                                registers
``u_ingress``         445       63       0      fill state
``u_buffer_state``    131       17       0      half flags
Top level             26        0        0      port buffers and a tie cell
Total                 25,334    7,287    62
====================  ========  =======  =====  ==========================================

The report shows three reasons why the top exceeds its estimate:

* It holds 7,287 flops against about 6,500 planned. The registers that hold
  whole stream beats take 2,823 of them: the egress FIFO and result register
  (1,285), the edge staging buffer (1,024) and the ingress capture register
  and skid entry (514).
* Synthesis maps every flop to ``DFFHQNx1_ASAP7_75t_R``, whose only output is
  inverted, and 4,439 of the top's 4,727 inverters sit on a flop's QN output.
  The flops and these inverters make 11,726 cells, 46% of the top's own logic.
* The eight columns come to 13,843 cells, about the whole estimate. Each holds
  405 to 426 flops with their inverters and its multiplexers, which take 785
  AND, OR and AND-OR cells in ``u_col0``.

The tile exceeds its estimate by 6%. Its cells are 10,824 in the accumulator
files, 4,576 in the drain buffer, 11,466 in the lanes and 637 in the row
control and the tile's own level.

12.3 Flops and scan chains
--------------------------

The tile synthesised to 6,927 flops against about 6,000 planned (run T1).
The split below comes from the tile's synthesis report through the same
script.

==================  ============  =======  ==============================================
Group               Plan          Flops    Content
==================  ============  =======  ==============================================
Accumulator file    3,072         3,072    16 rows x 8 lanes x 24 bits
Drain buffer        2,048         2,118    2 banks x 16 rows x 64 bits, the 64-bit read
                                           register and 6 bits of read request
Lanes               900 with      1,672    per lane 140 stage registers (Booth digits
                    control                and partial-product rows 52, product 16,
                                           accumulator read 24, sum 24, row tags and
                                           valid bits) and 41 in the drain shifter,
                                           and the transform weight delay of 8j bits in
                                           lane j, 224 in all
Control             in lanes      65       clear and pending flags of the 16 rows,
                                           drain row and bank, shift and ReLU settings
Total               about 6,000   6,927
==================  ============  =======  ==============================================

Three groups of lane registers, the Booth stage registers (416), the
accumulator read registers (192) and the weight delay (224), make 832 flops,
nearly all of the 837 by which the lanes and control exceed the plan. The
drain buffer adds its read register to the 2,048 entries.

The 6,927 flops of a tile lie in 18 chains of 384 or 385 flops. The top's
7,287 flops less the eight reset-synchroniser flops lie in 19 ``core_clk``
chains of 365 or 366 flops and one ``fabric_clk`` chain of 338 (scan report
of run P12, the same lengths in run P17).

12.4 Rates and limits
---------------------

The testbench measures the rates below and prints each one as a FIGURE line
of the run named. The values are from the runs of ``make bench`` on the RTL
at freeze.

======================================== ========  ========================  ====================================
Figure                                   Value     Run                       Condition
======================================== ========  ========================  ====================================
``agg_edges_per_cycle``                  1.000     ``test=workload``         one 1,024-edge job, idle halves
                                                                             filling, egress always ready
``agg_stream_edges_per_cycle``           0.890     ``test=workload``         two back-to-back 1,024-edge jobs,
                                                                             the first job's features and first
                                                                             512 edges loaded beforehand, its
                                                                             other edges and the second job's
                                                                             first 512 at edge period 7 in the
                                                                             second job's feature fill (after
                                                                             32 rows without edges), the second
                                                                             job's last 512 at edge period 7 in
                                                                             the next weight fill
``xform_macs_per_cycle``                 128.000   ``test=workload``         one 32-node transform job
``egress_beats_per_cycle_backpressure``  0.307     ``test=backpressure``     ``res_out_ready`` high in every
                                                                             second cycle, one 256-edge job at
                                                                             four edges per destination node
======================================== ========  ========================  ====================================

The engine has three known limits on its rates.

Ingress bound. At four edges per source node the ingress carries 1.125 beats
per edge (section 12.1), so across back-to-back aggregation jobs the long-run
rate cannot exceed 1,024 / 1,152 = 0.889 edges per cycle. One edge per cycle
holds inside a job while the ingress fills the next feature half and the job's
later edge halves.

Edge-beat period. An edge beat takes eight cycles to write, so inside a job at
least one ingress beat in eight must be an edge beat (edge refill, section
12.1). A longer edge period stalls edge issue when the reader reaches a half
that is not yet full.

Egress under back-pressure. The egress reads one row of a drain bank every
four cycles while its four-entry FIFO holds at most one beat, and it does not
count the beats already in flight on the drain spine. When ``res_out_ready``
is low, a beat that finds the FIFO full is dropped and the reads stop. Once
the reads in flight have returned, about 12 cycles later, they restart from
the row of the dropped beat. Nothing is lost, because a bank is kept until its
last beat has been stored, but the stream loses the cycles of the repeated
reads. With ``res_out_ready`` high in every second cycle the egress sends
0.307 beats a cycle, not the 0.5 that ready allows, and at four edges per
destination node edge issue can go no faster. The run ``test=backpressure``
fails when this figure lies outside 0.300 to 0.500. A trial of the same job
with ``res_out_ready`` always high, which is not one of the committed runs,
sent 1.000 beats a cycle, so the engine itself is not the limit.
