.. ----------------------------------------------------------------------------
.. interface.rst  Sfax-GNN ports, registers and tile timing
.. ----------------------------------------------------------------------------

##################
Sfax-GNN interface
##################

This document gives what is seen at the ports and registers of ``gnn_top`` and
``gnn_tile``. Data formats, descriptors, job rules, the drain arithmetic and the
effect of each reset are in the Sfax-GNN specification, sections 3 to 7.

1 Top-level ports
=================

The ports of ``gnn_top`` are below. The module has no parameters. Stream and
bus inputs are captured, and outputs driven, by flops near the pins, within the
port delays of the Sfax-GNN specification, section 8.2.

==================  ===  =====  ==========  ==============================================
Port                Dir  Width  Clock       Description
==================  ===  =====  ==========  ==============================================
``core_clk``        in   1                  core clock, on the north edge
                                            above the band centre
``fabric_clk``      in   1                  bus clock, asynchronous to
                                            ``core_clk``
``core_rst_n``      in   1      none        core reset, asynchronous, active low
``fabric_rst_n``    in   1      none        fabric reset, asynchronous, active low
``dma_in_valid``    in   1      core        ingress beat offered
``dma_in_ready``    out  1      core        ingress beat taken when valid is also 1
``dma_in_data``     in   256    core        ingress beat
``dma_in_last``     in   1      core        1 on the final beat of a fill
``res_out_valid``   out  1      core        result beat offered
``res_out_ready``   in   1      core        result beat taken when valid is also 1
``res_out_data``    out  256    core        result beat
``res_out_last``    out  1      core        1 on the final beat of a job's final block
``ahb_hsel``        in   1      fabric      slave select
``ahb_haddr``       in   12     fabric      byte address; bits [1:0] are ignored
``ahb_htrans``      in   2      fabric      transfer type
``ahb_hwrite``      in   1      fabric      1 write, 0 read
``ahb_hsize``       in   3      fabric      transfer size; only 3'b010 (word) is
                                            accepted
``ahb_hwdata``      in   32     fabric      write data, in the data phase
``ahb_hready``      in   1      fabric      previous transfer on the bus has ended
``ahb_hreadyout``   out  1      fabric      this slave's transfer ends
``ahb_hresp``       out  1      fabric      1 ERROR, 0 OKAY
``ahb_hrdata``      out  32     fabric      read data, from a flop; 0 with an
                                            ERROR response
``irq``             out  1      fabric      interrupt, level, from a flop
``scan_en``         in   1      none        scan shift enable
``test_mode``       in   1      none        1 during scan test, 0 in functional use
``scan_in``         in   308    per chain   scan chain inputs
``scan_out``        out  308    per chain   scan chain outputs
==================  ===  =====  ==========  ==============================================

Chain *c* of tile *t* runs from ``scan_in[18t+c]`` to ``scan_out[18t+c]``, and
the top's own chain *c* (c = 0 to 19) from ``scan_in[288+c]`` to
``scan_out[288+c]``. The top's own scan outputs are driven low until its chains
are stitched, and the tile chains are wired through.

2 Streams
=========

Both streams use a valid/ready handshake on ``core_clk``. A beat moves at a
rising edge at which valid and ready are both 1.

The ingress takes beats for the fills in queue order, each fill taking exactly
its beat count. ``dma_in_ready`` comes from a flop and never depends on
``dma_in_valid`` in the same cycle, and the DMA can raise or drop
``dma_in_valid`` in any cycle. ``dma_in_ready`` can be 1 while no fill is
active, and at most two beats are then taken ahead of the fill that they belong
to. ``dma_in_last`` must be 1 on a fill's final beat and 0 on all others. A fill
ends after its count even when ``dma_in_last`` disagrees (error FILL_LAST).

The egress sends the rows of every closed block in order, row 0 first, each as
beats 0 to 3. Once ``res_out_valid`` is 1 it stays 1, with ``res_out_data`` and
``res_out_last`` unchanged, until the beat is taken, unless a core reset or an
engine flush withdraws it. ``res_out_ready`` can change in any cycle.

Both ``dma_in_ready`` and ``res_out_valid`` are 0 while the core is in reset or
runs the engine flush. They are gated by the core reset's asynchronously
asserted synchroniser output, so they fall in the cycle in which ``core_rst_n``
falls.

3 AHB-Lite slave
================

The slave decodes ``ahb_haddr[11:0]`` and serves 32-bit words. An address phase
is taken when ``ahb_hsel`` and ``ahb_hready`` are 1 and ``ahb_htrans`` is NONSEQ
or SEQ. The address-phase registers have no reset and sample the bus in every
cycle in which ``ahb_hready`` is 1, so an address phase is taken in the first
``fabric_clk`` cycle after ``fabric_rst_n`` rises. A write takes effect at the
end of its data phase, except that a push enters its queue at the first edge
of its data phase that no flush holds. A read of CPL_POP pops the word that it
returns, at the end of its data phase.

Read data is registered at the end of the address phase, and again at the end
of each wait state, so ``ahb_hrdata`` comes from a flop. A read returns the
fabric side's registers as they stand after every earlier transfer, including
a write or a pop whose data phase overlaps the read's address phase. Values
that the core changes are sampled one ``fabric_clk`` cycle before the data
phase. These are STATUS bits 0 and 2, ERROR bits 0 and 1, the queue entries
that the core has pushed or popped, and the end of a queue flush or a soft
reset.

The slave answers as below. The first matching line applies.

================================================  ==============================
Transfer                                          Response
================================================  ==============================
IDLE or BUSY                                      OKAY, no effect
any transfer whose data phase falls while the     wait states (``ahb_hreadyout``
slave's internal reset is asserted                0, ``ahb_hresp`` 0) until the
                                                  internal reset ends, then as
                                                  below
``ahb_hsize`` other than word                     ERROR, no effect
write to FILL_PUSH or JOB_PUSH while              ERROR, nothing pushed
STATUS.ENGINE_RESET or STATUS.SOFT_RESET is 1
write to FILL_PUSH or JOB_PUSH while the queue    wait states until the flush has
flush that follows a reset is still running       emptied the fabric side, at most
                                                  16 ``fabric_clk`` cycles after
                                                  the later reset ends, then as
                                                  below
any other write to FILL_PUSH or JOB_PUSH          written to its queue at the
                                                  first edge of its data phase,
                                                  then two wait states, then
                                                  ERROR if ``core_rst_n`` was
                                                  low at that edge, else OKAY
any other transfer                                OKAY, zero wait states
================================================  ==============================

The two wait states of a push let the core reset pass the fabric side's
synchroniser before the push is answered. A push written before
``core_rst_n`` falls is lost in the flush like any queued descriptor, even
when its OKAY comes after the fall. Where ``core_rst_n`` falls within the
synchroniser's sampling window at the write edge, either response can occur.

An ERROR response takes two cycles, ``ahb_hreadyout`` 0 with ``ahb_hresp`` 1 in
the first and both 1 in the second. While the slave is in reset with no transfer
pending, ``ahb_hreadyout`` is 1. The internal reset ends two ``fabric_clk``
cycles after ``fabric_rst_n`` rises.

``irq`` is registered from (CTRL.CPL_IRQ_EN and the completion queue not empty)
or (CTRL.ERR_IRQ_EN and any ERROR bit set), as seen from the fabric side.

4 Register map
==============

The registers are 32-bit words at the offsets below. Other offsets read 0 and
ignore writes with an OKAY response, reads of write-only registers return 0, and
writes to read-only registers are ignored. Reset values apply after a fabric
reset.

======  ==========  ======  ===========  =============================================
Offset  Name        Access  Reset        Contents
======  ==========  ======  ===========  =============================================
0x000   ID          RO      0x474E4E01   design identifier
0x004   CONFIG      RO      0x08441010   sizes, below
0x008   CTRL        RW      0x00000000   interrupt enables and soft reset, below
0x00C   STATUS      RO      see below    engine state, below
0x010   ERROR       RW1C    0x00000000   sticky errors, below
0x020   FILL_PUSH   WO                   a write pushes a fill descriptor
0x024   JOB_PUSH    WO                   a write pushes a job descriptor
0x028   CPL_POP     RO                   a read pops one completion word (Sfax-GNN
                                         specification, section 4.3)
0x02C   LEVELS      RO      0x00000000   queue entries, below
======  ==========  ======  ===========  =============================================

The CONFIG fields are below. The reset value is for 16 accumulator rows.

=======  ==================  =====
Bits     Field               Value
=======  ==================  =====
[4:0]    ``ACC_ROWS``        16
[12:8]   tiles               16
[19:16]  fill queue depth    4
[23:20]  job queue depth     4
[27:24]  completion queue    8
         depth
=======  ==================  =====

The CTRL fields are below. Other bits read 0.

=====  ===========  ===================================================================
Bit    Field        Meaning
=====  ===========  ===================================================================
[0]    CPL_IRQ_EN   ``irq`` while the completion queue is not empty
[1]    ERR_IRQ_EN   ``irq`` while any ERROR bit is set
[8]    SOFT_RESET   writing 1 requests a soft reset; reads 1 until its four-phase
                    handshake with the core has completed; writing 0, or 1 while it
                    reads 1, has no effect
=====  ===========  ===================================================================

The STATUS fields are below. Other bits read 0.

=====  =============  ================================================================
Bit    Field          Meaning
=====  =============  ================================================================
[0]    ENGINE_RESET   the core is in reset, as seen through the fabric side's
                      synchroniser
[1]    SOFT_RESET     a soft reset is in progress (the same as CTRL bit 8)
[2]    CORE_BUSY      a fill or job has started and not yet completed, synchronised;
                      descriptors waiting in a queue do not count
[3]    IRQ            the level of ``irq`` in the read's data phase
=====  =============  ================================================================

The ERROR fields are below. Bits 0 and 1 are levels kept in the core and seen
through a synchroniser. Writes do not clear them, and the soft reset and either
reset do. Bits 2 and 3 are kept in the fabric side and are cleared by writing 1.
Other bits read 0.

=====  ===================  ==========================================================
Bit    Field                Set when
=====  ===================  ==========================================================
[0]    FILL_LAST            ``dma_in_last`` disagrees with a fill's beat count
[1]    EDGE_ROW             an edge's destination row is at or above ``ACC_ROWS``
[2]    FILL_QUEUE_FULL      a write to FILL_PUSH finds the fill queue full
[3]    JOB_QUEUE_FULL       a write to JOB_PUSH finds the job queue full
[4]    CPL_QUEUE_OVERFLOW   never; reads 0 because a completion waits for room
=====  ===================  ==========================================================

The LEVELS fields are below. They count entries as the fabric side sees them,
which lags the core's pushes and pops by three to four ``fabric_clk`` cycles.

=======  ==================================  =====
Bits     Field                               Range
=======  ==================================  =====
[3:0]    fill queue entries                  0-4
[11:8]   job queue entries                   0-4
[19:16]  completion queue entries            0-8
=======  ==================================  =====

5 Tile ports
============

The ports of ``gnn_tile`` are below. The module has no parameters and uses the
package sizes (``ACC_ROWS``, eight lanes, 24-bit accumulators). Every port is on
``core_clk``. Below, *t* is the tile's index.

================  ===  =====  ====================================================
Port              Dir  Width  Description
================  ===  =====  ====================================================
``core_clk``      in   1      clock
``core_rst_n``    in   1      synchronous reset, active low, from a top flop that
                              is low during core reset and engine flush
``op_vec``        in   64     aggregation: feature bytes of the source node for
                              columns 8t to 8t+7; transform: bytes 8t to 8t+7 of
                              weight row *i*
``op_scalar``     in   8      aggregation: edge weight; transform: activation
                              byte of input *i*
``ctl_valid``     in   1      an edge or a transform input is present
``ctl_xform``     in   1      1 transform, 0 aggregation
``ctl_row``       in   4      destination row
``ctl_first``     in   1      transform: input 0 of a node; ignored in aggregation
``ctl_last``      in   1      transform: input 127 of a node, after which the lane
                              writes its sum; ignored in aggregation
``ctl_close``     in   1      this edge or input closes the block; acts with or
                              without ``ctl_valid``
``ctl_bank``      in   1      drain bank of the closing block, with ``ctl_close``
``ctl_shift``     in   5      drain shift, with ``ctl_close``
``ctl_relu``      in   1      drain ReLU, with ``ctl_close``
``drn_rd_en``     in   1      drain-buffer read request
``drn_rd_bank``   in   1      bank to read
``drn_rd_row``    in   4      row to read
``drn_data``      out  64     row read, byte *j* from lane *j* (column 8t+j), from
                              a flop, held until the next read
``scan_en``       in   1      scan shift enable
``test_mode``     in   1      1 during scan test
``scan_in``       in   18     scan chain inputs
``scan_out``      out  18     scan chain outputs, driven low until the chains are
                              stitched
================  ===  =====  ====================================================

The top sends an edge whose destination row is at or above ``ACC_ROWS`` with
``ctl_valid`` 0, so the tile never sees such a row, and its close still reaches
the tile.

6 Tile timing
=============

Every ``op_``, ``ctl_`` and ``drn_`` input is sampled in every cycle by the
tile's input registers. The top drives ``op_vec`` from its SRAM outputs through
the ping-pong multiplexers, and its input delay in the tile's constraints is
derived in the Sfax-GNN specification, section 12. Every other input comes from
a top flop near the tile.

6.1 Accumulation
----------------

For an input sampled at edge T, aggregation proceeds as below. All eight lanes
work on the same edge in the same cycle, lane *j* on byte *j* of ``op_vec``.

=====  ========================================================================
Edge   Stage
=====  ========================================================================
T      input registers
T+1    product register (INT8 x INT8); accumulate-port read register for
       ``ctl_row``, with forwarding from the write stage
T+2    sum register: 24-bit add, saturation, bypass select (the one-cycle loop)
T+3    accumulator entry written
=====  ========================================================================

An edge therefore adds onto every earlier edge of its block, at any distance. At
distance 1 the add takes the sum register, at distance 2 the read register takes
the value being written, and from distance 3 the file holds it.

In transform, the activation byte enters lane 0 and moves one lane per cycle,
and weight byte *j* is delayed *j* cycles. ``ctl_row``, ``ctl_first``,
``ctl_last`` and ``ctl_close`` travel with the activation, so lane *j* works on
an input sampled at T as if it had been sampled at T+j. A lane starts from 0 on
``ctl_first``, keeps its sum in its sum register, and writes it to its entry of
row ``ctl_row`` after ``ctl_last``. A transform close takes effect at lane 7's
timing.

6.2 Row flags and drain
-----------------------

Every row has two flags, set and cleared as below.

=========  =====  ============================  ===================================
Flag       Reset  Set                           Cleared
=========  =====  ============================  ===================================
clear      1      when the row is drained       when the row is written
pending    0      on every row by a close       when the row is drained
=========  =====  ============================  ===================================

A row whose clear flag is set reads as zero at the accumulate and drain ports.
In every cycle after a close the drain takes exactly one pending row, lowest
first, through the drain read port with forwarding from the write stage. An edge
of the new block whose add stage touches a pending row takes that cycle's drain
instead. It drains the row's old value, as selected by the add stage (zero if
clear), and accumulates from zero. A sweep therefore ends exactly ``ACC_ROWS``
cycles after its close takes effect. The drain shifter registers the eight
selected values, then shifts, rounds, applies ReLU and saturates them into the
row of the bank named by the close.

The top relies on the latencies below.

====================================  ==========================================
Event sampled at edge T               Result
====================================  ==========================================
``ctl_close``                         bank complete and readable from edge
                                      T + ``ACC_ROWS`` + 12
``drn_rd_en``                         ``drn_data`` valid from edge T+1, held
                                      until the next read
====================================  ==========================================

A tile reset sets every clear flag, clears every pending flag and abandons a
sweep. The accumulator entries, the banks and ``drn_data`` have no reset.

7 Guarantees to the tile
========================

The top gives the tile the guarantees below, and the tile may check them with
assertions. The tile needs no others. An aggregation edge, for example, may be
followed by a transform input in the next cycle.

====  ==========================================================================
Name  Guarantee
====  ==========================================================================
G1    two closes at the tile inputs are at least ``ACC_ROWS`` + 10 cycles apart
G2    a bank is not read while a sweep writes it, and the bank named by a close
      has been read out completely by the egress before that close
G3    the first aggregation edge comes at least 8 cycles after a transform
      input
G4    in transform no row is written while it is pending, which follows from
      G1 because a node takes 128 cycles
====  ==========================================================================

8 Requests that meet
====================

Where two requests can meet on one address or resource, the outcome is as below.
Where an order is free, it says so.

==============================  ==============================================
Case                            Outcome
==============================  ==============================================
Fill and job on one half        A fill writes only an EMPTY half and a job
                                reads only FULL halves, so they never overlap.
                                A fill to a half in use waits until the job
                                ends, or for a kept half until a later job
                                releases it. A job waits until a fill with the
                                complete bit has ended.
Edge writer and reader          The writer writes only EMPTY edge halves and
                                the reader reads only FULL ones. The refill of
                                a half can start in the cycle after its last
                                read.
Edges into one row              Every edge adds onto all earlier edges of its
                                block in edge order, at distance 1, 2, 3 or
                                more (section 6.1).
Close and next block's edge     The next block's first edge can follow the
                                closing edge in the next cycle, into the same
                                row or another. The closed block keeps its
                                last result, and the new block starts from
                                zero.
Short blocks                    A close waits at the sequencer until the
                                previous sweep has ended and its bank has been
                                read out (G1, G2). Edge issue stalls meanwhile,
                                and no result is lost.
Push and soft reset             A descriptor pushed before the CTRL write is
                                discarded by the flush. A push whose data
                                phase follows the CTRL write gets ERROR until
                                SOFT_RESET reads 0. Later pushes are kept.
Push to a full queue            Nothing is pushed, the response is OKAY, and
                                FILL_QUEUE_FULL or JOB_QUEUE_FULL is set.
                                Fullness is judged from the fabric side's
                                view, as in LEVELS, so a push can be refused
                                just after the core has popped.
Completion to a full queue      A fill that completes holds its completion,
                                and the next fill does not start until it has
                                been queued. A job holds its completion in
                                the same way, and the next job's final result
                                beat waits until it has been queued. Nothing
                                is lost.
Completion pop against push     A pop returns the oldest word that the fabric
                                side sees, or 0 without popping when it sees
                                none. A word pushed meanwhile appears with the
                                lag given for LEVELS and is neither lost nor
                                read twice.
Two completions in one cycle    A fill and a job that complete together are
                                both queued, in either order.
Bus after fabric reset          A transfer in the first cycle after
                                ``fabric_rst_n`` rises is taken, held with
                                wait states until the internal reset ends, and
                                then completed. A push so completed is kept.
Bus around core reset           A push is answered ERROR when ``core_rst_n``
                                was low at the edge that wrote it to its queue
                                (section 3), and from then until ENGINE_RESET
                                reads 0. Reads are answered normally. A
                                completion pushed by the core at the edge
                                where its reset arrives is queued whole or
                                not at all.
Core reset and a stream beat    No beat moves in the cycle in which
                                ``core_rst_n`` falls or while the core is in
                                reset. The running fill and the unsent results
                                are lost. Beats taken after the reset belong
                                to fills pushed after it.
Fabric reset and a stream beat  The core flushes once it has synchronised the
                                reset, two to three ``core_clk`` cycles after
                                ``fabric_rst_n`` falls. An ingress beat taken
                                before that is discarded with its fill, and a
                                result beat taken before that is delivered.
Soft reset and a stream beat    As for a fabric reset, counted from the first
                                ``fabric_clk`` edge after the end of the CTRL
                                write's data phase.
Soft reset and core reset       In either order, the core acknowledges the
                                request after it has left reset, and
                                SOFT_RESET then reads 0.
Fabric reset during soft reset  The request is withdrawn, the core flushes
                                for the fabric reset instead, and SOFT_RESET
                                reads 0 after the reset.
Transform, then aggregation     The sequencer holds the first edge until G3
                                holds. Jobs otherwise follow without a gap.
==============================  ==============================================
