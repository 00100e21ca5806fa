# Sfax-GNN

Sfax-GNN is the INT8 graph-neural-network inference engine of an edge-AI SoC,
built for ASAP7 at 1.0 GHz. Aggregation walks a COO edge list and adds each
source node's feature row, scaled by the edge weight, into a destination row;
transform multiplies the aggregated rows by a 128 x 128 weight matrix. The
engine is hardened at two levels: the tile `gnn_tile` (eight INT8 lanes, a
16 x 8 x 24-bit accumulator file, the drain shifter and a double drain buffer),
placed sixteen times, and the top `gnn_top` with the tiles, 34 SRAMs, the edge
sequencer, the operand broadcast, two 256-bit streams and an AHB-Lite slave.
The specification, the interface, the integration notes and the design review
are in `doc/`.

<img src="runs/top_routed_p20.png" alt="Routed top of run P20" width="720">

The routed top of run P20 (1,178.08 x 231.93 um): two rows of tiles, the
central band of SRAMs and column logic, the west strip in purple and the
clock trunk's taps in cyan.

**The tile is signed off. The top is not yet signed off for the current
RTL.** The RTL was changed at `5bba3ce` to mend two faults: a push that a
core reset overtook was answered OKAY and lost, and jobs left idle cycles
between them (run record *RTL changes after the freeze*, section 2). It was
changed again at `1070d8a`, where a transform job behind an aggregation job
now launches its first input in the cycle after the aggregation's last edge
(section 3 of that record). That change needs the top laid out again, and
run P22 lays out the RTL of `1070d8a` from an empty build folder (run
record *Top fourteenth pass (P22)*). Its tile, run T17, ends `SIGNOFF PASS
gnn_tile` again (setup +13.1 ps, hold +9.6 ps). The top's first global
route stopped on 61 overflows at the band centre, where the grown
sequencer filled the upper half of its window; since `b65d08a` the
placement stage spreads the sequencer's cells evenly over the window's
height, and the second global route has no overflow (setup +15.1 ps at
SS and hold +2.7 ps at FF after its repair). P22's detailed route was
running at this commit; its ECO rounds, final stage and sign-off have not
run.

The last finished layout of the top is P20, which carries the RTL of
`5bba3ce` (run record *Top thirteenth pass to GDS (P20)*, flow of
`4f9483d`). Its tile T16 ends `SIGNOFF PASS gnn_tile`. Its final stage
reads setup +1.8 ps at SS and hold +2.1 ps at FF, and the top's sign-off
run on it ends `SIGNOFF FAIL gnn_top` with 27 classes passed, among them
slack (42 of 42 items), DRC, LVS, IR drop, grid, power, routing and
crossings. It misses on two items. Electrical finds one pin,
`wire14949/A`, at 326.2 ps against the 320 ps slew limit at SS, at the far
end of a 173 um net that the second ECO round's driver upsizing left
slow. Clocks finds one of 567 port registers, `u_col5/write_out_data[14]`,
64.8 ps after the mean at SS, against 50 ps: the first ECO round had
moved it onto its column's write-clock root, and the second put it behind
a clock buffer of its own to meet the clock-pin slew aim. Since
`17e34ef` the ECO stage runs a third round on the second's routed
database, a port register moves onto a parent clock net only where that
net's slew is low, and the project's clock report counts the port
registers that sign-off counts. Both items stay in `signoff/pending`
until a run shows them mended.

## Targets and results

Each target of the specification against its latest measured figure. The run
table and the run records are in `runs/`; earlier figures are in the run
record *Status history of the passes*.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Aggregation rate (`agg_edges_per_cycle`) | at least 1.0 edge a cycle | 1.000 | `workload` |
| Transform rate (`xform_macs_per_cycle`) | at least 128 MAC a cycle | 128.000 | `workload` |
| Back-to-back aggregation (`agg_stream_edges_per_cycle`) | none (0.889 planned) | 0.890 | `workload` |
| Egress under back-pressure (`egress_beats_per_cycle_backpressure`) | none (checked 0.300 to 0.500) | 0.307 | `backpressure` |
| Testbench, mutants, coverage | all pass; 26 of 30 / 14 of 20 mutants; 90% lines and branches | 12 of 12 runs (16 items); 29 of 30 / 20 of 20, survivor proved equivalent; coverage 3 of 3 items | `signoff run --only lock,design,bench,coverage,mutants` at `1070d8a` |
| Jobs back to back (`job_gaps`, `transform_same_half`, `transform_closing_node`, `transform_held_edge`) | no idle cycle between jobs but G3 after a transform | none in the tests' boundaries, G3 exactly (8 cycles); a transform behind an aggregation on the same half 2,183 cycles, behind a closing first node 263, behind a last edge held by G1 417, each its aim | the same run |
| Push around a core reset (`push_reset`) | no port accepts a transfer while the logic behind it is in reset | ERROR for every push written after the fall, 36 trials | `push_reset` |
| Tile cells | estimate 26,000, ceiling 52,000 | 27,503 synthesised | T9 |
| Top cells (own logic) | estimate 14,000, ceiling 28,000 | 27,121 synthesised, 94% over the estimate (P20, RTL of `5bba3ce`: 25,897) | P22 (`1070d8a`) |
| Tile outline and utilisation | 2:1 at 60%, die at most 8,970 um2 | 131.76 x 65.88 um, 62.0%, 8,680.3 um2 | T16 |
| Top outline | die at most 277,500 um2 | 1,178.08 x 231.93 um, 273,230 um2 | P19, P20 |
| Tile sign-off | SIGNOFF PASS | PASS, 27 classes (with `--record`), setup +13.1 ps, hold +9.6 ps | T17 (T16 before it: 28 classes, +12.8 ps, +8.6 ps) |
| Top timing, sign-off | setup and hold met at SS, TT and FF, both modes | setup +1.8 ps at SS, hold +2.1 ps at FF (estimates, typical-only SRAM view), 42 of 42 items | P20 |
| Top clock tree | every port register within 30 ps of the mean; clock-pin slew 60 ps at TT | MISSED: sign-off finds u_col5/write_out_data[14] at +64.8 ps at SS (over its own 50 ps), 1 of 567 port registers; the project's clock report counts 536 core_clk port registers, which leave that one out, at -20.8 to -7.1 ps at SS, -14.4 to -1.4 ps at TT and -11.3 to +2.1 ps at FF; 707.9 ps mean insertion at SS with 181.4 ps of skew over 7,061 registers | P20 |
| Top electrical, DRC, LVS, grid, IR | clean | DRC, LVS, grid, IR and power pass; electrical MISSED on one pin, wire14949/A at 326.2 ps against 320 ps at SS | P20 |
| Top sign-off | SIGNOFF PASS | P20, current RTL: `SIGNOFF FAIL gnn_top`, 27 passed; failed clocks (one port register 14.8 ps over sign-off's 50 ps), electrical (one slew pin 6.2 ps over) and record (only on a pending row that the run had read before it was removed; the 19 figures were written); setup +1.8 ps, hold +2.1 ps. P19, RTL before `5bba3ce`: OPEN, 28 passed, record open | P20, P19 |
| Flat timing across the hierarchy | met in both modes at SS and FF | estimates (typical-only SRAM view): all eight cases pass; functional mode at SS setup +1.8 ps, hold +23.7 ps; at FF hold +2.1 ps; shift mode at FF hold +9.6 ps | P20 |
| Channels between tiles | at most 10 um | 7.97 to 8.02 um between tiles, 6.98 to 8.18 um from a tile to the band | P20 |
| SLVT share | at most 35% at each level | tile 17.7%, top 11.9% | P20 |
| Static IR drop | 3% a rail across both levels | VDD 1.96%, VSS 2.18% (tile 0.73% and 0.79%, top 1.23% and 1.39%) | P20 |
| Scan chains | at most 400 flops, one domain | tile 18 of 384 or 385; top 20 of 341 to 372 (11 of 371, 8 of 372, one of 341); shift simulation passes through all 308 chains (118,230 flops with the tiles) | P20 |

| Run | Commit |
|---|---|
| T9 | RTL of `8c3ba84`, flow of `f978a49` |
| T14, P17 | an empty build folder: `make signoff` at `3186bb0`, again from the top's global route at `d33757e`, ECO rounds at `811ef96`; the top's sign-off run and own checks by hand on that folder at `811ef96` |
| T15, P19 | `make signoff` at `a6204a0` from an empty build folder, with nothing done by hand |
| T16, P20 | RTL of `5bba3ce`; `make tile-gds top-tile-views`, the tile's sign-off with `--record` and `make top-gds top-views` at `ded79c0` from an empty build folder, with the Makefile's thread counts; `make top-eco` from P20's `11_route.odb` again with the ECO script of `14fb9b9` at a hold aim of 10 ps (before that commit made the aim a setting) and at 4 ps (`14fb9b9`); the first ECO round again at `3b84678` (`make build/gnn_top/12_1_eco.odb`, the route in sessions and the grid marker's cell moved), then `make signoff TOP_SIGNOFF_FLAGS=--record` on that folder at `3b84678`; the second ECO round again at `3718659` and at `4f9483d` with `make build/gnn_top/12_eco.odb -o build/gnn_top/12_1_eco.odb` (the first round's database of `3b84678` kept), then at `4f9483d` the commands of `make signoff` with `--record` for the top, each `make` given the same `-o`, and the top's sign-off run started again alone after the first was stopped by the machine's memory limit; `make check-scan` again with `-o` after its top simulation was stopped the same way |
| T17, P22 | RTL of `1070d8a`; `make tile-gds top-tile-views` from an empty build folder (the tile's inputs unchanged since `90b2957`), the tile's sign-off with `--record` and `make top-gds top-views` at `17e34ef`, the ECO aim of `c8af354`, and the top again from global placement at `184607d` and `b65d08a`, with the Makefile's thread counts; not finished |
| P18 | `make signoff` at `5fc37c0` from a copy of P17's folder (the tile from its ECO stage, the top from its placement); its stalled first ECO route continued by hand with the clearing of `0c59943`, the later stages with the Makefile's commands |

## Status

Closed: the specification, model, RTL (frozen at `86b2b87`, changed after
the freeze at `8c3ba84`, `5bba3ce` and for the transform's start behind an
aggregation, run record *RTL changes after the freeze*, section 3),
testbench, mutants and coverage on the current RTL; the tile's sign-off,
repeated on every rebuild (T16).

Open, each in `signoff/pending` with its figure and cause: the top's
sign-off for the current RTL, which P20 misses on one slew pin and one
port register's clock arrival; the specification's 30 ps bound on port
registers, which the project's clock report meets on the registers that
it counts but which leaves out the one that sign-off finds late; one
`make signoff` that gives SIGNOFF PASS at both levels from an empty
folder; release 1.0.

Weaknesses:

- The bound of 16 `fabric_clk` cycles on the queue flush after a reset
  holds only while `fabric_clk` runs at half the core clock or below; at
  equal frequency a push waited 18.9 to 19.7 cycles in a trial outside the
  bench (specification, section 8.2).
- `transform_held_edge` expects the held close to leave exactly when G1
  allows it, which the RTL does, while the interface states G1 as a lower
  bound.
- `job_gaps` expects 64 cycles from the last transform block to a 64-edge
  aggregation block by a formula that gives the right figure only for that
  block size: after the same transforms a 128-edge block measured 127
  cycles where the formula gives 128, since the short block's first beat
  waits for the transform block's readout.
- `push_reset` cannot place a reset edge inside the synchroniser's sampling
  window, where either response is allowed, and the assertion on
  `cpl_ready` sees only a reset that falls in the second half of a core
  cycle.
- The band centre has no free place left: P20's detailed route needed its
  whole cap of 20 rounds and ended with 6 markers there, and the one cell
  that the first ECO round moves off the grid's via stacks
  (`u_sequencer/_1703_`) finds its nearest free place 8.9 um away. Each ECO
  route's first try also stops on DRT-1231 at a scan-enable pin of an edge
  store flop there, which costs about 10 minutes before the clearing try.
- The ECO stage counts a cell that a grid marker names but whose pins
  already keep clear as moved, by 0 um (`u_edges/word[13]` in P20's first
  round).
- A route try that moves cells off the grid's via stacks does so after
  the round's timing repair, so their new wires are first timed by the
  final stage and sign-off (an earlier run of P20's second round moved two
  edge store flops, 6.1 and 9.3 um; P20's final run moved
  none).
- The ECO round's timing repair sees new and moved cells at the places it
  asks for, before legalisation. In the full band centre legalisation
  moved an upsized clock driver 8.1 um and a new clock buffer 14.7 um in
  one run of P20's second round, which cost 68.8 ps of setup. Since
  `3718659` and `4f9483d` register clock pins move to nearby leaves first
  and branch drivers are never upsized, but the one new clock buffer of
  P20's final run still landed 4.3 um from its aim, its register is 64.8
  ps late at SS, and nothing checks such moves before routing.
- P20's final database keeps the first ECO round of `3b84678`
  (`make -o`). At the current commit that round's clock pass would move
  three pins instead of upsizing their driver, so a rebuild from an empty
  folder redoes it and has not been run.
- P20's margins are thin: setup +1.8 ps at SS and hold +2.1 ps at FF in
  the final stage and in flat timing. P22's placement reads +1.1 ps on
  ideal clocks, its worst paths the new early-fetch check and launch queue
  from the sequencer to the columns at both ends of the band.
- The three ECO rounds, the parent-net slew check and the port-register
  aim of 28 ps (`17e34ef`, `c8af354`) have not yet run on a routed top.
- `make eco-route-sessions-bad`, the bad input of the ECO route's stop on
  markers, has not yet been seen to fail. Its run at three threads beside
  P20's ECO rounds went through three tries as the stage intends
  (DRT-1231, then 3,168 and 1,391 markers, then 5,517 and 769) and was
  stopped in its fourth and last try to free memory. Its run beside P22's
  build, on T17's routed tile, gave DRT-1231, then 3,154 and 1,356
  markers, then DRT-1231, and was in its last try, which routes every
  signal wire of the tile again, when this commit was made.
- A tile rebuild repeats its figures to about a picosecond; the top's tree
  stage repeated exactly at eight threads (P17 to P19) and has not yet been
  repeated at twelve.
- Scan chains still begin and end where the stitching puts them, and the
  ECO moves the late ends; the scan ports' multicycle paths rest, for
  `scan_out`, on the tester reading the chains only while shifting (`make
  check-scan-exceptions` shows the structure at both levels; no check sees
  the protocol).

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
and `make checks` runs the project's own checks on the final databases (SLVT
share, outline, channels, IR split, flat timing, scan shift, port budgets
against sign-off's, and the structure behind the scan ports' exceptions). `make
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
