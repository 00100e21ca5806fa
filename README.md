# Sfax-GNN

Sfax-GNN is the INT8 graph-neural-network inference engine of an edge-AI SoC,
built for ASAP7 at 1.0 GHz. Aggregation walks a COO edge list and adds each
source node's feature row, scaled by the edge weight, into a destination row;
transform multiplies the aggregated rows by a 128 x 128 weight matrix. The
engine is hardened at two levels: the tile `gnn_tile` (eight INT8 lanes, a
16 x 8 x 24-bit accumulator file, the drain shifter and a double drain buffer)
is placed sixteen times, and the top `gnn_top` holds the tiles, 34 SRAMs, the
edge sequencer, the operand broadcast, two 256-bit streams and an AHB-Lite
slave. The specification is `doc/specification.rst`, the ports and registers
are in `doc/interface.rst`, and the plan review is `doc/design_review.rst`.

![Routed tile](runs/tile_routed.png)

The routed tile of run T9 (131.76 x 65.88 um), lanes in colour and the drain
buffer in grey over the pins on the south edge.

![Routed top](runs/top_routed.png)

The routed top of run P12 after its ECO stage (1,178.08 x 231.93 um): the two rows of tiles, the
band of SRAMs with the column logic, the sequencer at the centre beside the
two edge SRAMs, and the west strip in purple.

**Status: the tile is signed off; the top is not.** The tile passed the full
run of the sign-off command with `SIGNOFF PASS gnn_tile` (run T9, rebuilt by
`make signoff` in a clean clone of `8c3ba84`), and its figures stand in
`runs/signoff.csv`. Its rebuilds on new machines from the same inputs (T10,
commit `17766cc`, and T11, commit `18d955c`) passed again. The top's latest
full sign-off run is P12's (`runs/top_fifth_pass.rst`): one invocation of
`make signoff` from an empty build folder took the top through its ECO stage
to its final database and views, its own sign-off run was killed for memory
four minutes in, and the full run was then made by hand on the same build
folder. It ends `SIGNOFF OPEN gnn_top` with 26 classes passed and slack,
clocks, electrical and record open; each failure stands with its figure in
`signoff/pending`. Run P13 (`runs/top_sixth_pass.rst`), a `make signoff` of
the flow changes that those failures asked for, stopped in its first ECO
round (850 router markers left, then a script error); none of its figures
below is a sign-off figure.

**RTL freeze** is declared at commit `86b2b87`, the last of the RTL changes
that the runs of the first full pass asked for: the registered AHB read data
(crossing paths of placement run P5) and the assertion guards (gate simulation
of run T7). From that commit on an RTL change needs a reason from a report, a
review or a failing test, written in its commit and in `runs/`. One change
has been made since, to the tile's assertion guards only, for the top's gate
simulation (`runs/rtl_after_freeze.rst`).

## Targets and results

The table gives each target of the specification against its latest measured
figure, with the run that measured it. The runs are described in `runs/`
(`runs/runs.rst` holds the table of runs). Testbench and coverage figures are
from the sign-off runs of this commit's RTL; the mutant figures are from a
clean clone of `d778e8c` (the RTL before the tile's assertion guard), which
passed `.ci/run` with an empty HOME in 15.6 minutes. The tile figures are from
run T9 (RTL of `8c3ba84`, flow of `f978a49`), the top's from run P10 (RTL of
`8c3ba84`, flow of `a3a08d9` run without its ECO repair, `TOP_ECO=0`), except
where a row names P11 (flow of `51321d0`, run with `TOP_ECO=0`), T10 (the
tile of the same rebuild), P12 and T11 (one `make signoff` of `18d955c`,
whose ECO stage read the script of `b3795c5`), or P13 and T12 (one `make
signoff` of `1407879` in a second checkout, whose first ECO round read the
script of `69282e8` and whose second round reads that of `ca7f544`; the
figures named P13 are from its tree, global and detailed route stages).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Aggregation rate (`agg_edges_per_cycle`) | at least 1.0 edge a cycle | 1.000 | testbench `workload`, T9 sign-off |
| Transform rate (`xform_macs_per_cycle`) | at least 128 MAC a cycle | 128.000 | testbench `workload`, T9 sign-off |
| Back-to-back aggregation (`agg_stream_edges_per_cycle`) | none (ingress-bound, 0.889 planned) | 0.890 | testbench `workload` |
| Egress with `res_out_ready` high every second cycle (`egress_beats_per_cycle_backpressure`) | none (the run checks 0.300 to 0.500) | 0.307 | testbench `backpressure` |
| Testbench runs | all pass | 11 of 11 | `make bench` |
| Mutants, all modules / control | 26 of 30 / 14 of 20 | 29 of 30 / 20 of 20; the survivor is proved equivalent | `make mutants`, `make mutant-proof` (`d778e8c`) |
| Coverage, lines / branches | 90% / 90% | 100% / 100% at the top | `make bench` |
| Control outputs after reset | none unknown | none unknown in 200 cycles | `make xprop` |
| Tile cells | estimate 26,000, ceiling 52,000 | 27,503 synthesised, 32,274 placed | T9 |
| Top cells (own logic) | estimate 14,000, ceiling 28,000 | 25,334 synthesised (81% over the estimate), 43,990 placed | P10 |
| Tile outline and utilisation | 2:1 at 60% | 131.76 x 65.88 um, 62.0% routed | T9, own check |
| Tile pins | one long edge | all 198 on the south edge | floorplan check |
| Tile timing, extracted | setup at SS, hold at SS and FF, both modes | setup +12.2 ps, hold +9.5 ps (worst of both modes) | T9 sign-off |
| Tile clock tree | port registers within 30 ps of the mean | 353.8 ps insertion, 48.9 ps skew, port registers -24.8 to +19.0 ps (SS) | T9 |
| Tile routing and DRC | clean | 0 router markers, 0 DRC markers beyond a stock block's | T9 sign-off |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks (T9); 27 checks, setup +11.4 ps, hold +9.2 ps (T11) | T9, T11 |
| Top crossings, placed | at most 1.0 ns | +277.9 ps | P8 |
| Top clock tree | one latency, port registers within 30 ps | 971.7 ps mean insertion, 267.8 ps spread; port registers -33.7 to +30.4 ps from the mean at SS (95 of 536 outside 30 ps, none outside 50 ps); tile registers 973.0 ps against the top's 978.9 ps | P11 |
| Top global route | no overflow, timing nearly met | 0 overflows; +5.0 ps setup after repair, -52.7 ps hold at FF (P12: +5.2 ps, -53.4 ps, 205 pins over the stage's 290 ps slew aim) | P13 |
| Top detailed route | no markers | 0 markers after 7 rounds (15,187 after the first); P12's ECO route 0 markers after 7 rounds | P13, P12 |
| Channels between tiles | at most 10 um | 7.97 to 8.18 um between tiles, 6.98 to 8.18 um to the band | P10, P11, P12, own check |
| SLVT share | at most 35% at each level | tile 17.7%, top 12.2% | T11, P12 |
| Scan chains | at most 400 flops, one domain | tile 18 of 384 or 385; top 19 of 365 or 366 and one fabric chain of 338; shift simulation passes through the tile and the top | T9, P10, `make check-scan` |
| Static IR drop | tile 1.0%, top 2.0%, 3% per rail | tile 0.72% VDD, 0.79% VSS (own check); top 1.23% / 1.38% (own check, SS), 0.90% / 1.04% (sign-off, TT); per rail 1.95% / 2.17% (the same on T11 and P12) | T9, P10, P12 |
| Sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS (T9, again T10 and T11); top SIGNOFF OPEN (1 h 46 min at six threads): 26 classes pass, routing, DRC, LVS, IR, gate simulation, equivalence, crossings, SDC, exceptions and power among them; slack (setup -69.0 ps at SS, hold -83.4 ps at SS and -58.5 ps at FF, all hold misses at the ingress), clocks (9 of 565 port registers over 50 ps from the mean at SS, worst +97.5 ps; clock-pin slew 149.8 ps at TT on 11 pins) and electrical (57 slew pins at SS) stay open | T9, T10, T11, P12 |

## Closed and open items

Closed at this commit:
- Specification, interface document, integration notes and review table
  (`doc/`); bit-exact Python model with 21 pytest tests; full RTL at full size
  (ACC_ROWS = 16).
- Self-checking testbench of 11 runs, passing, with the locked throughput goals
  met; mutants and coverage above their bars, and the one surviving mutant
  proved unobservable by induction (`make mutant-proof`).
- RTL freeze, with one later change to assertions only: the tile's checks wait
  until its reset has been seen, which clears the top's gate simulation
  (`runs/rtl_after_freeze.rst`).
- The tile, signed off: `SIGNOFF PASS gnn_tile` on run T9, rebuilt by
  `make signoff` in a clean clone, with its own checks (SLVT share, outline,
  utilisation, IR drop) passing on the same database.
- The top's third pass, P10 (`runs/top_third_pass.rst`): scan ports given one
  test period outside shift mode, a clock buffer at every SRAM, long clock
  wires cut, port registers balanced, the edge SRAMs parted, the stronger grid
  with the feed points of sign-off and the own IR check on one bump grid, tie
  cells made beside their loads. Global route with no overflow and -17.8 ps of
  setup after repair (P9: -85.8 ps), detailed route with no marker.
- The project's own checks on P10 and T9 (`make checks`), each seen to fail on
  a damaged input (`make checks-bad`).
- The top's gate simulation, IR drop (0.90% VDD, 1.04% VSS at TT in
  sign-off), routing, DRC and LVS pass in sign-off on P10, as do its own
  checks (IR 1.23% / 1.38%, SLVT 12.5%, channels, scan shift through all 308
  chains).
- A clean clone of `17766cc` passed `.ci/run` with an empty HOME in 17.3
  minutes.
- The top's fourth pass, P11, through the tree and global route
  (`runs/top_fourth_pass.rst`): the long trunks split, smaller tap pads,
  port registers judged at both corners, slew drivers upsized, port buffers
  at their pins. The mean insertion fell from 1,106.5 to 971.7 ps, and setup
  after the global-route repair from -17.8 to -1.4 ps.
- The top's ECO stage on the routed top (P12): extraction in its own
  session, 13 clock drivers upsized, 60 slew violations mended, 925 hold
  buffers, setup repair, only the 989 changed cells moved, and an
  incremental detailed route that ended with no marker after 7 rounds at
  its first attempt (64 minutes for the stage).
- The tile rebuilt and signed off again inside one `make signoff`
  invocation on a new machine (T11, 93 minutes to its views), and again
  from its final stage in P13 (T12, the same figures).
- The top's full sign-off run of P12 (1 h 46 min at six threads, nothing
  beside it): 26 classes pass, among them routing, DRC, LVS, IR, gate
  simulation, equivalence, crossings, SDC, exceptions and power.
- The flow changes of P13, each tried first on P12's databases
  (`runs/top_sixth_pass.rst`, section 1): port delays counted from the
  mean as a number in the sign-off modes (ingress hold at SS -83.4 ps in
  P12's form, -25.0 ps in the new one); two ECO rounds, the second on the
  first's extracted result; delay cells for the hold endpoints that
  `repair_timing` leaves; clock sinks split behind drivers at their
  strongest size; far clock sinks buffered in groups; port registers moved
  to a nearer leaf, and a clock gate with early port registers delayed;
  slew nets behind drivers at their strongest size buffered.
- A clean clone of `c032622` passed `.ci/run` with an empty HOME in 16.9
  minutes.
- The hand-off views of both levels, written by `make handoff` from P12's
  final databases in 10 minutes (`runs/handoff_p12.rst`); they equal P12's
  own views apart from their first line, and the top's are those of a macro
  that is not signed off.

Open (each is listed in `signoff/pending`):
- Top sign-off is open (P12, full run made by hand on the build folder of
  P12's `make signoff`): setup misses by 69.0 ps at SS on 17 endpoints, hold
  by 83.4 ps at SS, 67.9 ps at TT and 58.5 ps at FF, every hold miss at the
  ingress (`dma_in_valid` into `u_skid/capture_valid_q`); 9 of 565 port
  registers lie over 50 ps from the mean at SS (`east_activation[0]` of the
  sequencer at +97.5 ps, seven column drain registers behind their clock
  gates at +50.4 to +58.2 ps), 11 register clock pins over 60 ps at TT
  (`u_col0/write_out_marker` at 149.8 ps), and 57 pins over the slew limit
  at SS (the column drivers of the tiles' `op_vec` pins, worst 439.4 ps).
- P13 is not yet through its ECO stage. Its tree and global route
  (section 3 of its record) give +5.0 ps of setup after the global-route
  repair and no overflow, and its detailed route no marker. Its first ECO
  round found u_skid's capture registers up to 54 ps early behind their
  clock gate and column drain registers up to 67 ps late behind theirs,
  with no leaf to move them to; the second round delays early gates, and
  nothing yet makes a late gated branch earlier. The first round's
  incremental route stopped once on DRT-1231; its second attempt stalled
  at 850 markers for 60 rounds (the ECO route has no round cap), and the
  stage then stopped on a Tcl error, because `eco.tcl` was changed in the
  checkout while OpenROAD was reading it.
- Setup at the ECO's hold buffers (P12: -69.0 ps at SS), the ingress
  window (P12: hold -83.4 ps at SS), the slew of the `op_vec` drivers
  (P12: 57 pins at SS) and the clock-pin slew (P12: 11 pins at TT) each
  have a change in P13 that has not yet reached sign-off.
- The scan ports' multicycle paths outside shift mode rest, for
  `scan_in`, on sign-off's equivalence check at `scan_en` = 0, and for
  `scan_out` and the test enables on the test protocol of the integration
  notes (section 5), which no check here sees.
- Flat timing on P12 reads setup into the tiles' pins at -62.1 ps at SS
  against +0.9 ps through the tile views (P11: 38.6 ps worse, on the
  broadcast into tile n3). P12's worst flat path reaches tile n1's pin at
  250 ps of slew from an `op_vec` driver, and the tile's first hold buffer
  takes 76 ps there; that the tile's view was written for a faster edge is
  the likely cause, not measured.
- `make signoff` has not yet been seen to end with every run complete in
  one invocation. P12's invocation (commit `18d955c`, with the ECO script
  of `b3795c5`, from an empty build folder) rebuilt the tile and signed it
  off, built the top to its GDS and hand-off views in 4 h 55 min (the tile
  to its views in 1 h 33 min) and ran the own checks, and ended after 5 h
  15 min with exit status 2: the top's sign-off run was killed for memory
  four minutes in, when a hand-started session drawing the layout picture
  ran beside it and the own checks.
- Repeated code between the clock tree stage, the SRAM clock step and the
  long-wire step (the walks of the clock tree), and between the tile's and
  the top's ECO scripts, is not yet factored. The view and final scripts
  now share `flow/common/handoff.tcl` and `flow/common/final.tcl`, shown to
  write byte-identical files at both levels on P12's databases; since
  they change the tile's final-stage stamp, the next `make` rebuilds from
  the tile's final stage on.
- The top's own logic is 25,334 cells against the 14,000 estimate (under the
  28,000 ceiling); the tile has 6,927 flops against about 6,000 planned. The
  specification (sections 12.2 and 12.3) gives both by instance and group
  from the synthesis reports (`make sizes`), with the reasons they show.
- The egress re-reads a row when its four-entry FIFO is full, which lowers its
  rate under back-pressure: with `res_out_ready` high in every second cycle it
  sends 0.307 beats a cycle (testbench run `backpressure`, specification
  section 12.4). This is a limit of the frozen RTL, not a test gap.

## Tools

The project needs the machine's `signoff` command (the sign-off tool; only
its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, GNU make and Python 3 with pytest.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
uses. It runs the model tests, checks that the committed test inputs equal the
generator's output, runs `signoff run signoff/gnn_top.toml --only
lock,design,bench,coverage`, the mutant check and the equivalence proof of the
surviving mutant, the four-state simulation, the tile's
flow through global placement with the floorplan check and the early sign-off
check, and the early sign-off check of the top on its synthesised netlist.
`make test` runs the first three alone.

Each flow stage saves a database under `build/` (a link to a cache folder in
practice) and redoes only what changed in content. `make tile-gds` and
`make top-gds` take each level to GDS, `make tile-views` and `make top-views`
write each level's abstract, Liberty models and netlists, and `make checks`
runs the project's own checks on the final databases. `make handoff` collects
both levels' hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlists with
and without supply pins, SPEF, and the SDC resolved for each mode and corner)
under `build/handoff/` with a manifest of their SHA-256 sums and the commit
that wrote them (Sfax-GNN integration notes, section 1). `make signoff` rebuilds every level, runs the sign-off
command on each and then the own checks.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `gnn_pkg.sv` holds the sizes |
| `tb/` | The self-checking top-level testbench and the SRAM models |
| `model/` | The bit-exact Python reference model |
| `tests/` | Model tests, the case generator and its cases, the four-state check |
| `flow/` | Constraints, ORFS settings and the project's own Tcl stages |
| `scripts/` | The project's own checks and the size tables of the specification |
| `signoff/` | Sign-off configurations, limits and the pending list |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Run table, run records and layout pictures |
