.. ----------------------------------------------------------------------------
.. design_review.rst  Sfax-GNN plan review: faults, fixes and covers
.. ----------------------------------------------------------------------------

######################
Sfax-GNN design review
######################

The plan of Sfax-GNN was reviewed before design work by reviewers who had no
part in it and who had only the requirements and the plan. They worked concrete
cases through it and reported only faults that they could show. The plan was
then fixed, and a review of the fixed plan found six further cases. The fixes
are part of the Sfax-GNN specification. Every confirmed fault is listed below
with its fix and the test or run that covers it.

Severity is serious where results are wrong or lost, the engine hangs or a
target is missed, and minor where the fault lay in a figure, a placement or an
omission of the plan and its fix was small. It is none where a case was answered
without a change of design. Rows 1 to 13 come from the first review and rows S1
to S6 from the second. Row 7 was answered without a change at first and has
been reopened, since the built clock tree has about twice the insertion delay
that the review worked with. It stays open. Covers are named as testbench runs
(``test=NAME``), make targets, sign-off classes and runs of the run table, with
their run records by title.

+------+----------------------------------------------+------------+------------------------------------------+------------------------------------------+
| No.  | Failing case                                 | Severity   | Fix or reason for none                   | Covered by                               |
+======+==============================================+============+==========================================+==========================================+
| 1    | A 1,024-edge job holds edges 0 to 511 in the | Serious    | An edge half is released once its last   | ``test=workload``, edge-half refill      |
|      | two edge halves. At edge 512 it waits for    |            | edge has been read. Feature and weight   | inside a 1,024-edge job                  |
|      | half A to be refilled, and the refill waits  |            | halves are released at job end unless    |                                          |
|      | for the job to release A, so the job never   |            | the job sets keep.                       |                                          |
|      | ends.                                        |            |                                          |                                          |
+------+----------------------------------------------+------------+------------------------------------------+------------------------------------------+
| 2    | The 32-bit edge port needs eight cycles per  | Serious    | A four-beat edge staging buffer lets     | ``test=workload``, edge staging with     |
|      | edge beat. With beats steered only to the    |            | feature beats flow, a fill can           | interleaved fills, FIGURE                |
|      | oldest fill, feature beats wait behind edge  |            | interleave edge beats at a stated        | ``agg_edges_per_cycle`` (1.000) and      |
|      | beats and back-to-back jobs fall to 0.5      |            | period, and a refill starts in the cycle | ``agg_stream_edges_per_cycle`` (0.890)   |
|      | edges per cycle. Inside a job a half must be |            | after the half's last read.              |                                          |
|      | refilled in the 256 cycles in which the      |            |                                          |                                          |
|      | other half is read.                          |            |                                          |                                          |
+------+----------------------------------------------+------------+------------------------------------------+------------------------------------------+
| 3    | With one drain buffer at four edges per      | Serious    | Two drain banks per tile, one per block. | ``test=workload`` at four edges per      |
|      | destination node, the next block's first     |            | A block closes only when its bank is     | destination node, and                    |
|      | touch of row 15 overwrites the previous      |            | free, which stalls edge issue. The tile  | ``test=backpressure`` with random and    |
|      | block's row 15 before the egress has sent    |            | grows by about 1,024 flops.              | periodic ``res_out_ready``               |
|      | it. One cycle of ``res_out_ready`` low does  |            |                                          |                                          |
|      | the same.                                    |            |                                          |                                          |
+------+----------------------------------------------+------------+------------------------------------------+------------------------------------------+
| 4    | A block with no edge for one of its rows, or | Serious    | A row whose clear flag is still set is   | ``test=drain_limits``, untouched rows    |
|      | the partial last block of a graph, drains    |            | drained as zero.                         | and a partial last block                 |
|      | the previous block's sums from the untouched |            |                                          |                                          |
|      | rows.                                        |            |                                          |                                          |
+------+----------------------------------------------+------------+------------------------------------------+------------------------------------------+
| 5    | The last edge of block n and the first edge  | Serious    | The first-touch drain takes the          | ``test=same_row``, same-row edges at     |
|      | of block n+1 hit row 5 one cycle apart. The  |            | forwarded value that the add stage       | distances 1, 2 and 3 across a block      |
|      | first-touch drain reads the file before      |            | selects, before the clear flag zeroes    | boundary                                 |
|      | block n's result is written, and block n     |            | the row.                                 |                                          |
|      | loses one product.                           |            |                                          |                                          |
+------+----------------------------------------------+------------+------------------------------------------+------------------------------------------+
| 6    | ``core_rst_n`` falls with ``dma_in_valid``   | Serious    | Both are gated by the asynchronously     | ``test=core_reset`` and                  |
|      | high. A synchronously reset ``dma_in_ready`` |            | asserted core reset.                     | ``test=fabric_reset``, reset asserted    |
|      | is still high at the next edge, so the beat  |            |                                          | with valid high and an access in the     |
|      | is taken and lost. ``res_out_valid`` has the |            |                                          | first cycle after it                     |
|      | same fault.                                  |            |                                          |                                          |
+------+----------------------------------------------+------------+------------------------------------------+------------------------------------------+
| 7    | The plan put the balanced ``core_clk`` tree  | Serious,   | Port budgets count from the mean         | sign-off clocks class of run P12         |
|      | at about 450 ps of insertion delay, from far | reopened   | register arrival, so the insertion delay | (fails), the clock report of the P13     |
|      | tiles about 1,000 um away. That figure left  |            | does not enter them, and the figure is   | tree stage, run record Top sixth pass to |
|      | out the tile's own 289 to 354 ps and the     |            | given to integration. The flow moves a   | GDS (P13), ``make check-flat-timing``    |
|      | 1,170 um trunk from the west-edge clock pin. |            | port register that lies far from the     | (run P12 fails, run P18 passes all eight |
|      | The built tree measures 974.1 ps mean        |            | mean to a nearer leaf and delays a clock | cases), clock report of the P17 tree     |
|      | register insertion at SS with 266.9 ps of    |            | gate whose port registers all lie early. | stage, sign-off clocks class of run P17  |
|      | register spread (run P13, tree stage; 971.7  |            | The sign-off clocks class of run P12     | (fails on port skew at SS) and of run    |
|      | ps in P12). Every port register must lie     |            | still fails on port registers up to      | P18 (passed, run cut off), run record    |
|      | within 30 ps of the mean, and on this tree   |            | +97.5 ps from the mean at SS             | Top eleventh pass to GDS (P18)           |
|      | some do not.                                 |            | (``u_sequencer/east_activation[0]``).    |                                          |
|      |                                              |            | Run P13 stopped in its first ECO round,  |                                          |
|      |                                              |            | before sign-off. The central trunk       |                                          |
|      |                                              |            | (review rows R1 to R9) gives 712.0 ps    |                                          |
|      |                                              |            | mean insertion at SS, 203.6 ps of spread |                                          |
|      |                                              |            | and port registers -24.6 to +37.8 ps     |                                          |
|      |                                              |            | from the mean (run P17, tree stage).     |                                          |
|      |                                              |            | P17's sign-off run reads 711.5 ps mean   |                                          |
|      |                                              |            | insertion at SS and 2 of 565 port        |                                          |
|      |                                              |            | registers over 50 ps, +64.9 and +58.5    |                                          |
|      |                                              |            | ps, both late scan chain ends with no    |                                          |
|      |                                              |            | nearer leaf. TT and FF port skew and     |                                          |
|      |                                              |            | clock-pin slew pass. The ECO now moves   |                                          |
|      |                                              |            | such a register before its leaf driver.  |                                          |
|      |                                              |            | In run P18 the second ECO round left     |                                          |
|      |                                              |            | none over 50 ps, and the clocks class of |                                          |
|      |                                              |            | its sign-off run passed before the run   |                                          |
|      |                                              |            | was cut off without a verdict. The row   |                                          |
|      |                                              |            | stays open until a complete top sign-off |                                          |
|      |                                              |            | passes.                                  |                                          |
+------+----------------------------------------------+------------+------------------------------------------+------------------------------------------+
| 8    | With pins on the tile's south edge,          | Minor      | The north row is placed at R0 and the    | ``make top-floorplan-check``, item       |
|      | mirroring the north row turned its pins away |            | south row is mirrored (MX).              | ``macros/orientation``, which passes on  |
|      | from the band.                               |            |                                          | the placed databases of runs P5 and P13  |
|      |                                              |            |                                          | and failed on a copy of P5 with one      |
|      |                                              |            |                                          | south tile upright (run record Top trial |
|      |                                              |            |                                          | placement, section 4). CI places only    |
|      |                                              |            |                                          | the tile, so the top's check runs        |
|      |                                              |            |                                          | outside CI.                              |
+------+----------------------------------------------+------------+------------------------------------------+------------------------------------------+
| 9    | Four reset synchronisers were counted as     | Minor      | The eight synchroniser flops stay off    | item ``scan/flops`` of ``make            |
|      | four unscanned flops, but they hold eight.   |            | the chains.                              | top-floorplan-check`` (run P13: 7,279    |
|      |                                              |            |                                          | scan flops and the 8 synchroniser        |
|      |                                              |            |                                          | flops), the scan report of the chain     |
|      |                                              |            |                                          | step (run P12) and ``make check-scan``   |
+------+----------------------------------------------+------------+------------------------------------------+------------------------------------------+
| 10   | The soft reset and the sticky error bits     | Minor      | The soft reset is a request with an      | ``test=soft_reset``, soft reset in       |
|      | cross between the domains without being      |            | acknowledge that stops the job and the   | mid-job, and the sign-off crossings      |
|      | listed. A soft reset that only cleared flags |            | fill first, and every crossing is        | class (run P12, passed)                  |
|      | would let a fill overwrite a half that a     |            | listed.                                  |                                          |
|      | running job reads.                           |            |                                          |                                          |
+------+----------------------------------------------+------------+------------------------------------------+------------------------------------------+
| 11   | The SRAM read delay with 5% OCV on top of    | Minor      | Figure corrected. No stage fails.        | SRAM derate of 1.155 late and 0.855      |
|      | the 10% typical-view derate is 252 ps, not   |            |                                          | early in the top's constraints, timed in |
|      | 240 ps.                                      |            |                                          | the sign-off slack class of run P12,     |
|      |                                              |            |                                          | where the worst setup path from an SRAM  |
|      |                                              |            |                                          | read output has +61.1 ps at SS           |
|      |                                              |            |                                          | (estimate, typical-only SRAM view)       |
+------+----------------------------------------------+------------+------------------------------------------+------------------------------------------+
| 12   | A destination block fed from two feature     | Minor      | No change. A job ends with its last      | stated in the Sfax-GNN specification,    |
|      | halves would be drained twice.               |            | block closed, and a block draws on the   | section 2.3. ``test=drain_limits`` and   |
|      |                                              |            | 256 source nodes of one half.            | ``test=short_block`` end jobs whose      |
|      |                                              |            |                                          | final edge has no last-of-block flag     |
+------+----------------------------------------------+------------+------------------------------------------+------------------------------------------+
| 13   | About 600 spine and broadcast nets share     | Minor      | Judged at each global route of the top.  | run record Top trial placement, section  |
|      | about 1,300 M6 tracks over the SRAMs, which  |            | The first (run P4) left 16 overflows,    | 3 (P4), the band-cut report of the       |
|      | block M1 to M4.                              |            | and every global route from run P9 on    | global-route stage (run P12: 685 to      |
|      |                                              |            | has none.                                | 1,027 nets on M6 across each column,     |
|      |                                              |            |                                          | 1,562 tracks), global routes of runs P9  |
|      |                                              |            |                                          | to P13                                   |
+------+----------------------------------------------+------------+------------------------------------------+------------------------------------------+
| S1   | Block 0 closes with all rows written. Block  | Serious    | A close also waits until the previous    | ``test=short_block``, the tile's         |
|      | 1 has one edge, to row 15, and closes at     |            | sweep has ended (guarantee G1).          | ``close_spacing`` assertion and the      |
|      | once because bank 1 is free. Block 2's first |            |                                          | sequencer's ``close_spacing_g1``         |
|      | edge hits row 14, which still holds block    |            |                                          | assertion                                |
|      | 0's sum, so one drain would have to serve    |            |                                          |                                          |
|      | two banks.                                   |            |                                          |                                          |
+------+----------------------------------------------+------------+------------------------------------------+------------------------------------------+
| S2   | A reset asserted asynchronously into the     | Serious    | Into the other domain a reset is         | ``test=core_reset`` and                  |
|      | running domain can reach synchronously reset |            | synchronised on assertion as well as     | ``test=fabric_reset``, and the sign-off  |
|      | pointer flops at a clock edge. Some bits     |            | release, and emptying a queue sets both  | crossings class (run P12, passed)        |
|      | take it and others do not, a queue looks     |            | sides' pointers to zero.                 |                                          |
|      | non-empty for a cycle and a stale descriptor |            |                                          |                                          |
|      | can start. Static timing cannot see this.    |            |                                          |                                          |
+------+----------------------------------------------+------------+------------------------------------------+------------------------------------------+
| S3   | After a fabric reset alone the core's full   | Serious    | A fabric reset runs the core's engine    | ``test=fabric_reset``                    |
|      | flags survive. A newly queued job runs on    |            | flush, which sets every half EMPTY.      |                                          |
|      | the old half without an error, or a fill and |            |                                          |                                          |
|      | a job on that half wait for each other       |            |                                          |                                          |
|      | forever.                                     |            |                                          |                                          |
+------+----------------------------------------------+------------+------------------------------------------+------------------------------------------+
| S4   | A 300-edge job leaves 44 edges in edge half  | Serious    | An edge-only fill waits only for edge    | ``test=edge_fill``                       |
|      | B, and nothing marks B full. With both       |            | space and can complete a partly filled   |                                          |
|      | feature halves kept and both weight halves   |            | half. Every job starts its edges in a    |                                          |
|      | full, no fill can bring the next job's       |            | new half.                                |                                          |
|      | edges.                                       |            |                                          |                                          |
+------+----------------------------------------------+------------+------------------------------------------+------------------------------------------+
| S5   | With a slow result stream, a completion      | Serious    | A job's completion is queued after its   | ``test=backpressure``, completion after  |
|      | posted at the last block close raises        |            | final result beat has been taken. Its    | the final result beat, which is held     |
|      | ``irq`` while up to 128 result beats are     |            | halves are still released at the last    | back for 300 cycles                      |
|      | still in the tiles.                          |            | close.                                   |                                          |
+------+----------------------------------------------+------------+------------------------------------------+------------------------------------------+
| S6   | A write in the first ``fabric_clk`` cycle    | Serious    | The address phase is captured by         | ``test=fabric_reset``                    |
|      | after ``fabric_rst_n`` rises is missed by    |            | registers without reset, and             |                                          |
|      | the slave, which is still held in reset, and |            | ``ahb_hreadyout`` is held low in its     |                                          |
|      | ends OKAY, so the write is lost.             |            | data phase until the internal reset      |                                          |
|      |                                              |            | ends.                                    |                                          |
+------+----------------------------------------------+------------+------------------------------------------+------------------------------------------+

The first review did not reach the IR-drop analysis with the platform's M8 and M9,
the width of the rounding add at shift 23, the switch between transform and
aggregation jobs, scan with ``test_mode``, or the area and pin counts. These
are settled in the Sfax-GNN specification, sections 9.3, 6, 5.3, 11, 9 and 12.


Review of the central clock trunk
=================================

The central clock trunk (Sfax-GNN specification, section 10) changes the
clock plan, so it was reviewed in the same way, against only the
requirements, the plan and the changed clock section, with its budgets worked
through. The faults below were reported with their failing cases. Row R2
stays open as a miss of the specification's 30 ps, which sign-off does not
check (its limit is 50 ps). Row R3 stays open until a complete top sign-off
passes. Run P19's sign-off run passed the slack and clocks classes.

+------+----------------------------------------------+------------+------------------------------------------+------------------------------------------+
| No.  | Failing case                                 | Severity   | Fix or reason for none                   | Covered by                               |
+======+==============================================+============+==========================================+==========================================+
| R1   | Port budgets count from the mean register    | Serious    | None in the clock plan. The budgets are  | sign-off slack class, ingress paths      |
|      | arrival, but sign-off derates each port      |            | the specification's, and sign-off times  | (runs P12 and later)                     |
|      | register's own clock path by 5%. For         |            | each port path with the derate on the    |                                          |
|      | ``dma_in_ready`` launched 33.1 ps after the  |            | register's own clock path. The central   |                                          |
|      | mean at SS (749.6 ps), the block keeps about |            | trunk lowers that derate with the        |                                          |
|      | 249 ps of the 1,000 ps period, not the 320   |            | insertion delay.                         |                                          |
|      | ps that the ingress budget suggests.         |            |                                          |                                          |
+------+----------------------------------------------+------------+------------------------------------------+------------------------------------------+
| R2   | The trial leaves one of 537 port registers   | Serious,   | The tree stage moves port registers to a | clock report of the tree stage (run C1:  |
|      | at +33.1 ps from the mean at SS, against the | open       | leaf nearer the mean (aim 20 ps), and    | 1 over 30 ps; P13: 107; P19: 1, -24.6 to |
|      | specification's 30 ps. Sign-off checks 50    | (miss)     | the ECO again (aim 45 ps). The clock     | +37.8 ps), sign-off clocks class, limit  |
|      | ps.                                          |            | report of each tree stage counts port    | 50 ps (P19: 16 of 16 items passed)       |
|      |                                              |            | registers over 30 ps. The                |                                          |
|      |                                              |            | specification's 30 ps is missed, so the  |                                          |
|      |                                              |            | row stays open. After the tree           |                                          |
|      |                                              |            | stage of run P19 the port registers lie  |                                          |
|      |                                              |            | from -24.6 to +37.8 ps from the mean at  |                                          |
|      |                                              |            | SS. No routed count against 30 ps has    |                                          |
|      |                                              |            | been recorded.                           |                                          |
+------+----------------------------------------------+------------+------------------------------------------+------------------------------------------+
| R3   | The trial's registers spread over 222.8 ps   | Serious,   | The spread is between registers behind   | stage slack after the tree and global    |
|      | at SS. A path from a late register to an     | open       | clock gates and free ones at opposite    | route, sign-off slack class (P17: hold   |
|      | early one loses that much setup, and the     |            | ends of the band. Gates are moved up     | met at every corner, setup met but one   |
|      | plan sets no limit on spread.                |            | their branch towards the free registers' | output, -27.2 ps at SS; P18: passed, run |
|      |                                              |            | mean. Paths between registers are timed  | cut off)                                 |
|      |                                              |            | with their real arrivals, so the spread  |                                          |
|      |                                              |            | shows as setup and hold.                 |                                          |
+------+----------------------------------------------+------------+------------------------------------------+------------------------------------------+
| R4   | Columns 3 and 4 lie 136 um apart but share   | Minor      | Accepted. The paths that cross columns   | stage slack after global route, sign-off |
|      | only the entry buffer, so nearly all of      |            | are the broadcast from the sequencer and | slack class                              |
|      | their insertion delay is off the common      |            | the spines, which are registered stages. |                                          |
|      | path. 5% OCV on about 680 ps each side costs |            | Their slack is timed with the derate and |                                          |
|      | about 68 ps of setup at SS and 42 ps of hold |            | repaired.                                |                                          |
|      | at FF on a path between them.                |            |                                          |                                          |
+------+----------------------------------------------+------------+------------------------------------------+------------------------------------------+
| R5   | The trunk runs east and west, and M7 is      | Minor      | The trunk adds about 20 nets along the   | global-route congestion report of each   |
|      | vertical, so the trunk lies on M6, which     |            | band, under 2% of the tracks. The router | pass                                     |
|      | already carries about 600 broadcast and      |            | chooses its layers; the congestion       |                                          |
|      | spine nets on about 1,300 tracks.            |            | report counts it.                        |                                          |
+------+----------------------------------------------+------------+------------------------------------------+------------------------------------------+
| R6   | The sequencer, the edge SRAMs and the        | Minor      | Every sink takes the tap of the column   | tap sink counts in the tree stage's log  |
|      | broadcast stages at the band centre have no  |            | pitch it lies in, so the band centre's   | (run C1: 381 on tap 3)                   |
|      | tap of their own.                            |            | logic hangs on the tap of column 3, and  |                                          |
|      |                                              |            | the SRAMs on the register tree nearest   |                                          |
|      |                                              |            | the mean.                                |                                          |
+------+----------------------------------------------+------------+------------------------------------------+------------------------------------------+
| R7   | The west line carries 13 to 20% more wire    | Minor      | The balance pads each tap at SS. The     | clock report at SS, TT and FF (run C1)   |
|      | than a column path at the same buffer count, |            | port registers are read at every corner, |                                          |
|      | so the west tap, which holds the stream      |            | and the trial's west-strip ports stay    |                                          |
|      | registers, does not see the same mix of cell |            | within 20 ps at FF.                      |                                          |
|      | and wire delay.                              |            |                                          |                                          |
+------+----------------------------------------------+------------+------------------------------------------+------------------------------------------+
| R8   | The tile's insertion delay is given only at  | Minor      | The balance uses the mean of the         | stage slack into the tile pins, sign-off |
|      | SS, without saying whether it is the         |            | earliest and latest clock tree paths of  | slack class                              |
|      | earliest, the latest or their mean, and tile |            | the tile's slow view (289 ps) at SS.     |                                          |
|      | registers could land up to 60 ps after the   |            | Paths into and out of the tiles are      |                                          |
|      | top's mean.                                  |            | timed through the views at each corner.  |                                          |
+------+----------------------------------------------+------------+------------------------------------------+------------------------------------------+
| R9   | Figures: the die is 1,178 um wide, the entry | Minor      | The specification gives the built        | specification, sections 9 and 10         |
|      | lies at x = 615 um rather than the die's     |            | figures. The trunk's slew aim stays at   |                                          |
|      | middle, and the trunk's 50 ps slew aim is    |            | TT, the corner of sign-off's clock-pin   |                                          |
|      | set at TT, about 81 ps at SS.                |            | slew limit.                              |                                          |
+------+----------------------------------------------+------------+------------------------------------------+------------------------------------------+

That review did not reach the scan-shift clocking of the ``fabric_clk``
flops, the ``fabric_clk`` tree and its bus budgets, clock power and IR near
the root, the reset distribution, the SRAM clock-pin timing and the tile pin
budgets.
