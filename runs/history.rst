.. ----------------------------------------------------------------------------
.. history.rst  Status notes of the passes, P10 to P17
.. ----------------------------------------------------------------------------

####################################
Status history of the passes
####################################

This record keeps the status notes that the README carried up to commit
``4c6fa4e``, when the README was cut down to its table of targets. Nothing
was run for this record. Its figures are those of the runs it names, and
the run records of those runs give their reports.

1 Sign-off status at P12 and P13
================================

The tile is signed off and the top is not. The tile passed the full run of
the sign-off command with ``SIGNOFF PASS gnn_tile`` (run T9, rebuilt by
``make signoff`` in a clean clone of ``8c3ba84``), and its figures stand in
``runs/signoff.csv``. Its rebuilds on new machines from the same inputs (T10,
commit ``17766cc``, and T11, commit ``18d955c``) passed again.

The top's latest full sign-off run is P12's (Top fifth pass to GDS (P12)).
One invocation of ``make signoff`` from an empty build folder took the top
through its ECO stage to its final database and views. Its own sign-off run
was killed for memory four minutes in, and the full run was then made by
hand on the same build folder. It ends ``SIGNOFF OPEN gnn_top`` with 26
classes passed and slack, clocks, electrical and record open. Each failure
stands with its figure in ``signoff/pending``.

Run P13 (Top sixth pass to GDS (P13)), a ``make signoff`` of the flow
changes that those failures asked for, stopped in its first ECO round (850
router markers left, then a script error). None of its figures is a
sign-off figure.

2 RTL freeze
============

RTL freeze is declared at commit ``86b2b87``, the last of the RTL changes
that the runs of the first full pass asked for. These were the registered
AHB read data (crossing paths of placement run P5) and the assertion guards
(gate simulation of run T7). From that commit on an RTL change needs a
reason from a report, a review or a failing test, written in its commit and
in ``runs/``. One change has been made since, to the tile's assertion guards
only, for the top's gate simulation (RTL changes after the freeze).

3 Sources of the figures
========================

Testbench and coverage figures are from the sign-off runs of the README's
commit's RTL. The mutant figures are from a clean clone of ``d778e8c`` (the
RTL before the tile's assertion guard).

The tile figures are from run T9 (RTL of ``8c3ba84``, flow of ``f978a49``),
and the top's from run P10 (RTL of ``8c3ba84``, flow of ``a3a08d9`` run
without its ECO repair, ``TOP_ECO=0``). The exceptions are the rows that
name P11 (flow of ``51321d0``, run with ``TOP_ECO=0``), T10 (the tile of the
same rebuild), P12 and T11 (one ``make signoff`` of ``18d955c``, whose ECO
stage read the script of ``b3795c5``), or P13 and T12. P13 and T12 are one
``make signoff`` of ``1407879`` in a second checkout, whose first ECO round
read the script of ``69282e8`` and whose second round reads that of
``ca7f544``. The figures named P13 are from its tree, global and detailed
route stages.

4 Clean-clone CI runs
=====================

Three clean clones passed ``.ci/run`` with an empty HOME, in the times
below.

=============  ==========  =================================
Commit         Time (min)  Note
=============  ==========  =================================
``d778e8c``    15.6        source of the mutant figures
``17766cc``    17.3
``c032622``    16.9        the P13 flow changes merged
=============  ==========  =================================

5 Notes on the table of targets
===============================

The README's cells were shortened. The longer wording that they carried is
given below, by target.

==============================  ============================================
Target                          Longer note
==============================  ============================================
Aggregation and transform rate  testbench run ``workload``, measured in T9's
                                sign-off
Back-to-back aggregation        no limit, because the rate is bound by the
                                ingress (0.889 planned)
Egress under back-pressure      measured with ``res_out_ready`` high every
                                second cycle, and the run checks 0.300 to
                                0.500
Tile outline and utilisation    figures from T9 and the project's own check
Tile pins                       all 198 pins on the south edge
Tile timing, extracted          worst of both modes
Top global route                P12's 205 pins are over the global-route
                                stage's 290 ps slew aim, not a limit
Channels between tiles          7.97 to 8.18 um between tiles, from the
                                project's own check
Static IR drop                  tile 0.72% VDD and 0.79% VSS (own check),
                                top 1.23% / 1.38% (own check, SS) and
                                0.90% / 1.04% (sign-off, TT), per rail
                                1.95% / 2.17%, the same on T11 and P12
Sign-off                        the top's run took 1 h 46 min at six
                                threads, and the 26 classes that pass
                                include routing, DRC, LVS, IR, gate
                                simulation, equivalence, crossings, SDC,
                                exceptions and power. Every hold miss is at
                                the ingress. Port registers are counted from
                                the mean at SS.
==============================  ============================================

The routed tile of run T9 (131.76 x 65.88 um) is pictured in
``runs/tile_routed.png``, with the lanes in colour and the drain buffer in
grey over the pins on the south edge. The routed top of P12 shows the
sequencer at the centre beside the two edge SRAMs.

6 Closed items by pass
======================

The passes closed the items below, in order.

- The top's third pass, P10 (Top third pass to GDS (P10)). Scan ports were
  given one test period outside shift mode, a clock buffer was placed at
  every SRAM, long clock wires were cut and port registers balanced. The
  edge SRAMs were parted, the stronger grid got the feed points of sign-off
  and the own IR check one bump grid, and tie cells were made beside their
  loads. Global route had no overflow and -17.8 ps of setup after repair
  (P9: -85.8 ps), and detailed route no marker.
- The project's own checks on P10 and T9 (``make checks``), each seen to
  fail on a damaged input (``make checks-bad``).
- The top's gate simulation, IR drop (0.90% VDD, 1.04% VSS at TT in
  sign-off), routing, DRC and LVS pass in sign-off on P10, as do its own
  checks (IR 1.23% / 1.38%, SLVT 12.5%, channels, scan shift through all 308
  chains).
- The top's fourth pass, P11, through the tree and global route (Top fourth
  pass to GDS (P11)). The long trunks were split, tap pads made smaller, port
  registers judged at both corners, slew drivers upsized and port buffers
  placed at their pins. The mean insertion fell from 1,106.5 to 971.7 ps, and
  setup after the global-route repair from -17.8 to -1.4 ps.
- The top's ECO stage on the routed top (P12). Extraction ran in its own
  session, 13 clock drivers were upsized, 60 slew violations mended, 925
  hold buffers inserted and setup repaired. Only the 989 changed cells were
  moved, and the incremental detailed route ended with no marker after 7
  rounds at its first attempt (64 minutes for the stage).
- The tile rebuilt and signed off again inside one ``make signoff``
  invocation on a new machine (T11, 93 minutes to its views), and again from
  its final stage in P13 (T12, the same figures).
- The top's full sign-off run of P12 (1 h 46 min at six threads, nothing
  beside it). 26 classes pass, among them routing, DRC, LVS, IR, gate
  simulation, equivalence, crossings, SDC, exceptions and power.
- The flow changes of P13, each tried first on P12's databases (Top sixth
  pass to GDS (P13), section 1). Port delays are counted from the mean as a
  number in the sign-off modes (ingress hold at SS -83.4 ps in P12's form,
  -25.0 ps in the new one). There are two ECO rounds, the second on the
  first's extracted result, and delay cells for the hold endpoints that
  ``repair_timing`` leaves. Clock sinks are split behind drivers at their
  strongest size, far clock sinks buffered in groups, port registers moved
  to a nearer leaf, and a clock gate with early port registers delayed.
  Slew nets behind drivers at their strongest size are buffered.
- The hand-off views of both levels, written by ``make handoff`` from P12's
  final databases in 10 minutes (Hand-off views of run P12). They equal
  P12's own views apart from their first line, and the top's are those of a
  macro that is not signed off.

7 Open items at commit 4c6fa4e
==============================

Each of these items stood open when the README was cut down. The first
item is the ``gnn_top`` rows of ``signoff/pending``, the fifth its
``flat_timing`` row and the sixth its ``make_signoff`` row, which also
records where P13 stopped.

- Top sign-off is open (P12, full run made by hand on the build folder of
  P12's ``make signoff``). Setup misses by 69.0 ps at SS on 17 endpoints,
  and hold by 83.4 ps at SS, 67.9 ps at TT and 58.5 ps at FF, every hold
  miss at the ingress (``dma_in_valid`` into ``u_skid/capture_valid_q``).
  9 of 565 port registers lie over 50 ps from the mean at SS
  (``east_activation[0]`` of the sequencer at +97.5 ps, seven column drain
  registers behind their clock gates at +50.4 to +58.2 ps). 11 register
  clock pins are over 60 ps at TT (``u_col0/write_out_marker`` at
  149.8 ps), and 57 pins are over the slew limit at SS (the column drivers
  of the tiles' ``op_vec`` pins, worst 439.4 ps).
- P13 is not yet through its ECO stage. Its tree and global route (section
  3 of its record) give +5.0 ps of setup after the global-route repair and
  no overflow, and its detailed route no marker. Its first ECO round found
  u_skid's capture registers up to 54 ps early behind their clock gate and
  column drain registers up to 67 ps late behind theirs, with no leaf to
  move them to. The second round delays early gates, and nothing yet makes
  a late gated branch earlier. The first round's incremental route stopped
  once on DRT-1231. Its second attempt stalled at 850 markers for 60 rounds
  (the ECO route has no round cap), and the stage then stopped on a Tcl
  error, because ``eco.tcl`` was changed in the checkout while OpenROAD was
  reading it.
- Setup at the ECO's hold buffers (P12: -69.0 ps at SS), the ingress window
  (P12: hold -83.4 ps at SS), the slew of the ``op_vec`` drivers (P12: 57
  pins at SS) and the clock-pin slew (P12: 11 pins at TT) each have a
  change in P13 that has not yet reached sign-off.
- The scan ports' multicycle paths outside shift mode rest, for
  ``scan_in``, on sign-off's equivalence check at ``scan_en`` = 0, and for
  ``scan_out`` and the test enables on the test protocol of the integration
  notes (section 5), which no check here sees.
- Flat timing on P12 reads setup into the tiles' pins at -62.1 ps at SS
  against +0.9 ps through the tile views (P11: 38.6 ps worse, on the
  broadcast into tile n3). P12's worst flat path reaches tile n1's pin at
  250 ps of slew from an ``op_vec`` driver, and the tile's first hold buffer
  takes 76 ps there. That the tile's view was written for a faster edge is
  the likely cause, not measured.
- ``make signoff`` has not yet been seen to end with every run complete in
  one invocation. P12's invocation (commit ``18d955c``, with the ECO script
  of ``b3795c5``, from an empty build folder) rebuilt the tile and signed it
  off, built the top to its GDS and hand-off views in 4 h 55 min (the tile
  to its views in 1 h 33 min) and ran the own checks. It ended after 5 h
  15 min with exit status 2. The top's sign-off run was killed for memory
  four minutes in, when a hand-started session drawing the layout picture
  ran beside it and the own checks.
- The walks of the clock tree in the tree stage, the SRAM clock step and
  the long-wire step are one procedure (``flow/top/tile_clock.tcl``, run
  P15). The code shared by the tile's and the top's ECO scripts is not yet
  factored: a change to the tile's ECO script changes its stage's stamp, so
  the next ``make`` redoes the tile from its ECO on and with it every stage
  of the top, and the change waits for a pass that rebuilds the tile. The view and final scripts
  share ``flow/common/handoff.tcl`` and ``flow/common/final.tcl``, shown to
  write byte-identical files at both levels on P12's databases. Since they
  change the tile's final-stage stamp, the next ``make`` rebuilds from the
  tile's final stage on.
- The top's own logic is 25,334 cells against the 14,000 estimate (under the
  28,000 ceiling), and the tile has 6,927 flops against about 6,000 planned.
  The specification (sections 12.2 and 12.3) gives both by instance and
  group from the synthesis reports (``make sizes``), with the reasons they
  show.
- The egress re-reads a row when its four-entry FIFO is full, which lowers
  its rate under back-pressure. With ``res_out_ready`` high in every second
  cycle it sends 0.307 beats a cycle (testbench run ``backpressure``,
  specification section 12.4). This is a limit of the frozen RTL, not a test
  gap.

8 Status at P17
===============

The README's list of closed and open items as it stood at commit
``9c601de``, before the README was shortened to its table of targets and a
few lines of status. Nothing was run for this section. The text is kept
as it was written, in the README's Markdown::

    Closed at this commit:
    - Specification, interface, integration notes and review table (`doc/`), the
      bit-exact Python model with 21 pytest tests, and the RTL at full size
      (ACC_ROWS = 16).
    - The testbench of 11 runs passes with the throughput goals met. Mutants and
      coverage are above their bars, and the surviving mutant is proved
      unobservable.
    - RTL freeze at `86b2b87`, with one later change to the tile's assertion
      guards only (run record *RTL changes after the freeze*).
    - The tile is signed off with `SIGNOFF PASS gnn_tile` on T9, and again on its
      rebuilds T10, T11 and T12, and on T12's database with the locked outline
      goal (28 classes).
    - The top's clock enters at the middle of the north edge and reaches every
      column and the west strip through a central trunk of equal depth (run
      records *Central clock trunk (run C1)* and *Top seventh pass (P14)*),
      reviewed as a plan change (design review, rows R1 to R9).
    - Every tile signal input has a driver beside its pin, and the tile's views
      limit the edge at each input to what its own sign-off assumed.
    - A clean clone of `5d103b2` passed `.ci/run` with an empty HOME in 18.4
      minutes, beside the top's build.
    - The tile's Liberty views carry the derates and the worst clock and data
      edges in their check arcs, and limit the edge at the clock pin too: the
      arcs that `write_timing_model` writes read hold at the tile's inputs 19 to
      33 ps better than the routed netlist, which was the flat-timing gap of P12
      (run record *Tile views against the netlist*).
    - The ECO route's cap was seen to stop its stage on a bad input, and `make
      eco-route-bad` passes on it (run record *Top tenth pass to GDS (P17)*).
    - The top's global route ends with no slew violator: the output port
      buffers sit at their pins, and the hold mend charges each delay cell its
      measured delay at SS, so that setup keeps its margin (P17: +24.4 ps at SS,
      hold +12.3 ps at FF).
    - `make view-accuracy` measures the tile's views against its netlist: the
      corrected views read 20 to 21 ps worse than the netlist at SS with both
      edges at the limit, the margin that the correction keeps by design.
    - The tree stage's clock walks are one procedure (`flow/top/tile_clock.tcl`).
    - Hand-off views of both levels from P12's final databases. The top's views
      are those of a macro that is not signed off.

    Open (each is listed in `signoff/pending`):
    - The top is not signed off. P12's full sign-off run ends `SIGNOFF OPEN
      gnn_top` with slack, clocks, electrical and record open.
    - Flat timing across the hierarchy misses on P12.
    - `make signoff` has not yet ended with every run complete in one
      invocation. P13 stopped in its first ECO round, so none of its figures is a
      sign-off figure. P17, a clean rebuild on a new machine, signed off the tile
      (T14); its top met setup and hold at global route after two fixes there and
      routed with no marker; its ECO rounds, final stage and sign-off had not
      run when this commit was written (run record *Top tenth pass to GDS
      (P17)*). From an empty folder, the tile takes 80 minutes
      to its views and the top 75 minutes more to its detailed route, which with
      the ECO rounds and the top's sign-off (1 h 46 min in P12) leaves a clean
      `make signoff` at seven hours or more, and none of the last three has
      reached its end.
    - 72 ingress capture registers (`u_skid`) end P17's global route 2.8 to
      24.8 ps above hold at FF, short of its 25 ps margin; setup there (68 to
      95 ps) leaves no room for a delay cell at its charged delay.

    The scan ports' multicycle paths, the code shared by the tile's and the
    top's ECO scripts (not yet factored), the top's size against its estimate and
    the egress rate under back-pressure are also open. They are described in the
    run record *Status history of the passes*, with the earlier passes P10 to P13
    and the clean-clone CI times. Weaknesses found in P15 and P17: the top's tree stage
    does not repeat exactly at a fixed thread count (three registers mirrored
    differently in two runs), and a tile rebuild repeats its figures to about a
    picosecond, not exactly (T14 against T13); the tile views' output arcs still
    assume an ideal clock edge, and the early-start tile views (`TILE_SOURCE`)
    carry no check-arc correction.
