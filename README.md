# Sfax-GNN

Sfax-GNN is the INT8 graph-neural-network inference engine of an edge-AI SoC,
built for ASAP7 at 1.0 GHz. Aggregation walks a COO edge list and adds each
source node's feature row, scaled by the edge weight, into a destination row.
Transform multiplies the aggregated rows by a 128 x 128 weight matrix. The
engine is hardened at two levels. The tile `gnn_tile` (eight INT8 lanes, a
16 x 8 x 24-bit accumulator file, the drain shifter and a double drain buffer)
is placed sixteen times, and the top `gnn_top` holds the tiles, 34 SRAMs, the
edge sequencer, the operand broadcast, two 256-bit streams and an AHB-Lite
slave. The specification, the interface, the integration notes and the design
review are in `doc/`.

<img src="runs/top_routed.png" alt="Routed top of run P12" width="720">

The routed top of run P12 after its ECO stage (1,178.08 x 231.93 um), with the
two rows of tiles, the central band of SRAMs and column logic, and the west
strip in purple.

**The tile is signed off. The top is not signed off.** Its latest full
sign-off run (P12) ends `SIGNOFF OPEN gnn_top`.

## Targets and results

The table gives each target of the specification against its latest measured
figure and the run that measured it. The run table and the run records are in
`runs/`, and the notes behind the shorter cells are in the run record *Status
history of the passes*.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Aggregation rate (`agg_edges_per_cycle`) | at least 1.0 edge a cycle | 1.000 | `workload`, T9 |
| Transform rate (`xform_macs_per_cycle`) | at least 128 MAC a cycle | 128.000 | `workload`, T9 |
| Back-to-back aggregation (`agg_stream_edges_per_cycle`) | none (0.889 planned) | 0.890 | `workload` |
| Egress under back-pressure (`egress_beats_per_cycle_backpressure`) | none (checked 0.300 to 0.500) | 0.307 | `backpressure` |
| Testbench runs | all pass | 11 of 11 | `make bench` |
| Mutants, all modules / control | 26 of 30 / 14 of 20 | 29 of 30 / 20 of 20, survivor proved equivalent | `make mutants`, `make mutant-proof` |
| Coverage, lines / branches | 90% / 90% | 100% / 100% at the top | `make bench` |
| Control outputs after reset | none unknown | none unknown in 200 cycles | `make xprop` |
| Tile cells | estimate 26,000, ceiling 52,000 | 27,503 synthesised, 32,274 placed | T9 |
| Top cells (own logic) | estimate 14,000, ceiling 28,000 | 25,334 synthesised (81% over), 43,990 placed | P10 |
| Tile outline and utilisation | 2:1 at 60% | 131.76 x 65.88 um, 62.0% routed | T9 |
| Tile pins | one long edge | 198 on the south edge | floorplan check |
| Tile timing, extracted | setup at SS, hold at SS and FF, both modes | setup +12.2 ps, hold +9.5 ps | T9 |
| Tile clock tree | port registers within 30 ps of the mean | 353.8 ps insertion, 48.9 ps skew, port registers -24.8 to +19.0 ps (SS) | T9 |
| Tile routing and DRC | clean | 0 router markers, 0 DRC markers beyond a stock block's | T9 |
| Tile sign-off | SIGNOFF PASS | PASS, 26 checks (T9); 27 checks, setup +11.4 ps, hold +9.2 ps (T11); 28 checks with the outline goal, die area 8,680.35 um2 of 8,970 (T12's database); 27 passed, setup +12.2 ps, hold +9.5 ps, die area 8,680.3 um2, rebuilt from an empty build folder (T13); 27 passed, setup +13.1 ps, hold +9.6 ps, same die and cell area, rebuilt again (T14) | T9, T11, T12, T13, T14 |
| Top crossings, placed | at most 1.0 ns | +277.9 ps | P8 |
| Top clock tree | one latency, port registers within 30 ps | central trunk from the north edge with a buffer at each tile clock pin: 712.0 ps mean insertion, 203.6 ps spread; port registers -24.6 to +37.8 ps (SS, 1 of 537 over 30 ps), -10.8 to +22.2 ps (FF); without the pin buffers (P14, P15): 711.1 ps; west entry of P13: 974.1 ps, 107 over 30 ps | P17, P14, P15, P13 (tree stage) |
| Top global route | no overflow, timing nearly met | P17: 0 overflows, setup +24.4 ps (SS), hold +12.3 ps (FF), no slew violator, 4,111 delay cells; 72 ingress capture registers short of the 25 ps hold margin (+2.8 to +24.8 ps); P15: setup -20.3 ps after its delay cells, 44 output ports over the slew aim | P17, P15 |
| Top detailed route | no markers | 0 after 7 rounds (15,187 after the first); P12's ECO route 0 after 7 rounds; P17: 0 after 14 rounds (15,348 after the first, 85 minutes at twelve threads); P15 15,374 and P17's first 15,612 after their first rounds, each stopped for a fix before routing | P17, P13, P12, P15 |
| Channels between tiles | at most 10 um | 7.97 to 8.18 um, 6.98 to 8.18 um to the band | P10, P11, P12 |
| SLVT share | at most 35% at each level | tile 17.7%, top 12.2% | T11, P12 |
| Scan chains | at most 400 flops, one domain | tile 18 of 384 or 385; top 19 of 365 or 366, one fabric chain of 338; shift simulation passes | T9, P10, `make check-scan` |
| Static IR drop | tile 1.0%, top 2.0%, 3% per rail | VDD / VSS, tile 0.72% / 0.79%; top 1.23% / 1.38% (SS), 0.90% / 1.04% (TT); per rail 1.95% / 2.17% | T9, P10, P12 |
| Sign-off | SIGNOFF PASS at both levels | tile PASS (T9, T10, T11); top OPEN (1 h 46 min), 26 classes pass; setup -69.0 ps (SS), hold -83.4 ps (SS) and -58.5 ps (FF), 9 of 565 port registers over 50 ps (worst +97.5 ps), clock-pin slew 149.8 ps (TT, 11 pins), 57 slew pins (SS) | T9, T10, T11, P12 |

The runs were built from the commits below. Testbench and coverage figures
are from the sign-off runs of this commit's RTL.

| Run | Commit |
|---|---|
| T9 | RTL of `8c3ba84`, flow of `f978a49` |
| P10 | RTL of `8c3ba84`, flow of `a3a08d9` without its ECO repair (`TOP_ECO=0`) |
| T10 | `17766cc`, the tile of P11's rebuild |
| P11 | flow of `51321d0`, `TOP_ECO=0` |
| P12, T11 | one `make signoff` of `18d955c`, ECO stage from the script of `b3795c5` |
| P13, T12 | one `make signoff` of `1407879`, ECO rounds from the scripts of `69282e8` and `ca7f544`, figures from the tree and route stages |
| C1 | the tree stage of `0bbe1b3` on P13's placement |
| P14 | `make top-views` of `c769972` from P13's build folder, top from its pins; the tile's sign-off again on T12's database at `5c2e743` |
| T13, P15 | an empty build folder: the tile to its routed database at `adcc6e8`, then `make signoff` at `99b7f4d` (views and tile sign-off, top to its tree stage) and again from the top's global route at `693706d`, `2422b77` and `58efe5c` (the figures) |
| T14, P17 | an empty build folder: `make signoff` at `3186bb0` (tile T14 signed off, the top to its first detailed route), then again from the top's global route at `d33757e` (the global-route and detailed-route figures) |
| Mutants | a clean clone of `d778e8c`, the RTL before the tile's assertion guard |

## Closed and open items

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

## Tools

The project needs the machine's `signoff` command, whose SIGNOFF PASS is the
project's sign-off. It also needs OpenROAD-flow-scripts (ORFS) with the ASAP7
platform in `$FLOW_HOME`, OpenROAD, OpenSTA, Yosys with `read_slang`,
KLayout, Verilator, Icarus Verilog, GNU make and Python 3 with pytest.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
uses. It runs the model tests, checks that the committed test inputs equal the
generator's output, runs `signoff run signoff/gnn_top.toml --only
lock,design,bench,coverage`, the mutant check and the equivalence proof of the
surviving mutant, the four-state simulation, the tile's flow through global
placement with the floorplan check and the early sign-off check, and the early
sign-off check of the top on its synthesised netlist. `make test` runs the
first three alone.

Each flow stage saves a database under `build/` and redoes only what changed.
`make tile-gds` and `make top-gds` take each level to GDS, `make tile-views`
and `make top-views` write each level's abstract, Liberty models and netlists,
and `make checks` runs the project's own checks on the final databases. `make
handoff` collects the hand-off views of both levels (GDS, LEF, Liberty,
netlists, SPEF and SDC) under `build/handoff/` with a manifest of their
SHA-256 sums (Sfax-GNN integration notes, section 1). `make signoff` rebuilds
every level, runs the sign-off command on each and then the own checks.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, sizes in `gnn_pkg.sv` |
| `tb/` | The self-checking testbench and the SRAM models |
| `model/` | The bit-exact Python reference model |
| `tests/` | Model tests, test cases and the four-state check |
| `flow/` | Constraints, ORFS settings and the Tcl stages |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configurations, limits and the pending list |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Run table, run records and layout pictures |
