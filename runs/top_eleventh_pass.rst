.. ----------------------------------------------------------------------------
.. top_eleventh_pass.rst  Run P18: the flow's output budgets, late port registers
.. ----------------------------------------------------------------------------

##############################
Top eleventh pass to GDS (P18)
##############################

Run P18 rebuilds the top from its global placement with two changes
found on P17's final database: the flow's output port budgets, which read
every output about 93 ps better than sign-off at SS, and an ECO move for
late port registers that have no nearer leaf. The tile is redone from its
ECO stage, whose shared script was factored since T14. The run was
started in a second checkout at ``5fc37c0``, with a build folder of its
own holding a copy of P17's tile and top, so that P17's sign-off run could
go on reading P17's folder beside it.

0 P17's sign-off run
====================

P17's top sign-off run, started by hand in the previous session and not
ended there, was made again at the start of this one on P17's build
folder, in the checkout of ``811ef96``, with the Makefile's thread count
and nothing else beside it for its first 15 minutes (``signoff run
signoff/gnn_top.toml -j 10 --out build/signoff/gnn_top``, 14:59 to 16:26,
1 h 27 min, peak 23.9 GB). It ends::

    FAIL  electrical   13 of 14 items passed, 2758 s
            fail pending/*: nothing fails under the pending row gnn_top:electrical: remove the row
    OPEN  slack        41 of 42 items passed, 2759 s
            fail output_setup/func/SS: -0.027156 ns (at least 0), u_skid/in_ready$_SDFF_PN0_/QN to dma_in_ready; 1 of 595 endpoints miss
    OPEN  clocks       15 of 16 items passed, 4503 s
            fail port_skew/func/SS/core_clk: 0.064885 ns (at most 0.05), u_col1/activation_pick[17]$_SDFF_PN0_/CLK at 0.7763, mean 0.7115; 2 of 565 port registers over
    OPEN  record       0 of 1 items passed, 0 s
    figures: ... synth_cells=25334 die_area_um2=2.7323e+05 core_area_um2=2.7171e+05 cell_area_um2=8630.7 wire_length_um=1.532e+06
             power_mw=285.81 period_ns=1 setup_slack_ns=-0.027156 hold_slack_ns=0.006099 timed_endpoints=43066
    SIGNOFF FAIL gnn_top (not signed off): 25 passed; failed: electrical; open: slack, clocks, record; not applicable: lock, frozen, antenna, rebuilt, faults

Every other class passed, among them DRC, LVS, routing, grid, IR, power,
parasitics, corners, crossings, equivalence, the RTL and gate-level
benches, macros, SDC, constraints, exceptions and goals (die area
273,230 um2 against 277,500). Hold is met in both modes at every corner
(+6.1 ps), and no pin breaks a slew or capacitance limit: P12's 57 slew
pins and its clock-pin slew of 149.8 ps are gone. The electrical class
fails only because its pending row named a miss that no longer exists;
the row is removed at this pass. The lock class reads not applicable
because the checkout in which the run was made has no lock beside it.

The slack miss is the ingress ready output, and the clocks miss the two
port registers that P17's second ECO round passed on. Sections 1 and 2
give their causes and fixes.

1 The flow's output budgets
===========================

P17's own checks failed flat timing in the functional mode at SS on the
ingress ready output (``dma_in_ready``, -34.8 ps flat, -27.9 ps in the
top's own timing), while P17's second ECO round had read the flow's mode
met at +3.2 ps. The same path was timed on P17's final netlist and SPEF
in both modes of the SDC, at SS alone (``sta``, the top's slow view of the
tile)::

    flow mode   1757.4  u_sequencer/centre_activation[1]/CLK (reference register, late)
               -603.4   output external delay
                 65.4   slack (MET)
    func mode      0.0  clock network delay (propagated)
                 60.7   output external delay
                -27.9   slack (VIOLATED)

The flow's mode counts each port delay from a reference register, the one
nearest the mean arrival, and moves the delay by how far that register's
arrival lies from the mean (``flow/constraints/gnn_top.sdc``, *Port
budgets*). OpenSTA takes the reference register's late arrival for the max
delays and its early arrival for the min delays, of inputs and outputs
alike: the input that same session reads the reference's early arrival
(664.1 ps) for its hold check. The output budgets had been written for the
opposite sides (the early distance for the output max, the late distance
for the output min), so that each output read the whole late-early spread
of the reference register's clock path better than sign-off: 93.3 ps at
SS, which is the difference between +65.4 and -27.9 ps. Every output of
the top was timed so in P12 to P17, in every flow stage and ECO round.

The fix (``5fc37c0``) takes, over the loaded corners, the largest late
distance for the output max and the largest early distance for the output
min, so that the flow stays on the safe side of sign-off at every corner.
On P17's final database the fixed SDC reads ``dma_in_ready`` at -27.9 ps in
both modes at SS.

A new own check, ``make check-port-budgets``, times every port in the
flow's mode with both corners loaded and in sign-off's functional mode one
corner a session, and fails where the flow reads a port better than
sign-off by more than 0.5 ps. On P17's final database with the fixed SDC
(three ``sta`` sessions, 3, 9 and 4 minutes)::

    pass  port_budgets/fast/hold       the flow reads the ports +0.0 to -19.1 ps against sign-off (ahb_hready nearest), 1211 ports
    pass  port_budgets/fast/setup      the flow reads the ports +0.0 to -18.0 ps against sign-off (ahb_hready nearest), 1211 ports
    pass  port_budgets/slow/hold       the flow reads the ports +0.0 to -19.1 ps against sign-off (ahb_hreadyout nearest), 1211 ports
    pass  port_budgets/slow/setup      the flow reads the ports +0.0 to -18.0 ps against sign-off (ahb_hreadyout nearest), 1211 ports

The flow is thus up to 19 ps pessimistic at a port, the spread of the
reference register's distance from the mean between SS and FF.
``make check-port-budgets-bad`` gives the check the SDC with P17's output
budgets put back by a ``sed`` edit (which must match) and requires it to
fail.

2 Late port registers in the ECO
================================

P17's second ECO round left two port registers over the sign-off limit of
50 ps from the mean, with no leaf within 30 um nearer the mean, and passed
them on. Both are scan chain ends, which the scan ports' budgets make port
registers, and both are late (P17's log printed the size of the offset
only; the sign is printed from this pass on):

- ``u_col1/activation_pick[17]``, the head of the chain on port 303, on
  the ungated tree behind ``clock_wire_0_43``, a BUFx12 that the tree
  stage's long-wire step put in (52.2 ps late at SS);
- ``u_col3/op_scalar[1]``, the tail of the chain on port 292, behind
  ``u_col3/u_tile_gate`` and two buffers after it.

The ECO now moves such a register to the net that feeds its leaf driver,
where its arrival is earlier by that buffer's delay, when the net has a
pin within 60 um and the predicted offset (plus 0.2 ps a um of wire to
that pin) is within 30 ps and at least 10 ps nearer the mean. A parent net
takes at most three such registers. Each round now prints how many port
registers stay over 50 ps with no move. Run on P17's first-round database
(the input of its second round), without the route::

    eco: port register u_col1/activation_pick\[17\]$_SDFF_PN0_ +64.9 ps from the mean, moved from clock_wire_0_43_net to clknet_3_0__leaf_clock_htree_tap_1_net_regs (20.8 ps predicted)
    eco: port register u_col3/op_scalar\[1\]$_DFF_P_ +58.5 ps from the mean, moved from clknet_1_1__leaf_u_col3\/tile_clk to clknet_0_u_col3\/tile_clk (21.2 ps predicted)
    eco: 0 port registers stay over 50 ps from the mean with no move

The prediction is not yet measured on a routed and extracted database;
the second ECO round of this pass reads it.

The ECO route's cap rises from 10 to 16 rounds: P17's first ECO route
ended with no marker in its tenth round, the last that the cap allowed.

3 Sequence
==========

``make signoff`` at ``5fc37c0`` in the second checkout, started at 15:11
(the checkout was moved to later commits that change only checks,
records and the pending list before its sign-off stages began).

======  =================================================================
Time    Step
======  =================================================================
15:13   tile ECO stage with the shared ECO script: ``eco: timing met, no
        change``; the tile's final stage and views follow, and its views,
        LEF and netlist are byte-identical with T14's
15:19   the tile's sign-off starts beside the top: ``SIGNOFF PASS
        gnn_tile: 27 passed``, setup +13.1 ps, hold +9.6 ps, T14's figures
15:19   top floorplan, pins, macros, taps and grid again, since the tile's
        views were written again (the top's stages count built files by
        date)
16:02   top placed: setup +3.3 ps on ideal clocks, as P17 (the SDC's port
        budgets are plain ``-clock`` delays before the tree, so the new
        output budgets do not reach placement)
16:19   tree stage: setup +10.3 ps (SS), hold +2.7 ps (FF), mean insertion
        712.0 ps at SS, port registers -24.6 to +37.8 ps from the mean,
        P17's figures; the flow's output budgets now read +48.1 ps (max)
        and -49.1 ps (min) for ``core_clk`` where P17's read -27.9 and
        +29.8 ps
16:35   global route and its repair: setup +27.0 ps (SS), hold +11.7 ps
        (FF), no overflow; 84 endpoints stay under the 25 ps hold margin
        (P17: +24.4 ps, +12.3 ps, 72 endpoints)
18:09   detailed route ends with no marker after 14 rounds (15,562 after
        the first; 91 minutes at fourteen threads, beside ``make
        eco-route-bad`` at four threads for its first 58 minutes)
18:13   first ECO round: the extracted top reads setup -0.4 ps (SS) and
        hold -2.9 ps (FF) in the flow's mode
18:58   the round's route stalls and ``make signoff`` stops
======  =================================================================

4 First ECO round
=================

The round read the extracted route and changed 58 cells
(``build/gnn_top/logs/12_1_eco.log``)::

    eco: port register u_col1/activation_pick\[17\]$_SDFF_PN0_ +67.3 ps from the mean, moved from clock_wire_0_43_net to clknet_3_0__leaf_clock_htree_tap_1_net_regs (23.8 ps predicted)
    eco: port register u_col3/op_scalar\[1\]$_DFF_P_ +56.4 ps from the mean, moved from clknet_1_1__leaf_u_col3\/tile_clk to clknet_0_u_col3\/tile_clk (19.4 ps predicted)
    eco: port register u_sequencer/delay_entry\[0\]\[22\]$_DFF_P_ +52.5 ps from the mean, moved from clknet_leaf_31_clock_htree_tap_3_net_regs to clknet_leaf_35_clock_htree_tap_3_net_regs (1.2 ps predicted)
    eco: 4 port registers stay over 50 ps from the mean with no move
    eco: clock gate u_col4/u_drain_gate/u_icg, port registers -60.5 to -41.8 ps from the mean, delayed by a BUFx4_ASAP7_75t_R
    eco: clock gate u_col6/u_drain_gate/u_icg, port registers -54.5 to -40.6 ps from the mean, delayed by a BUFx4_ASAP7_75t_R
    eco: 12_1_eco changed 58 cells (50 added, 0 removed, 8 resized, 0 moved) and 580 nets (50 added, 530 routed again)

The four registers that the count names are the early drain registers of
columns 4 and 6, which the next step delays by a buffer after their
clock gates: the count is printed before that step, so it overstates what
stays open. This is listed as a weakness of the log.

The route then stopped on DRT-1231 at an SE pin of ``u_edges`` that the
round had not touched, as P17's first round did; its second attempt ran
17 rounds and stalled::

    eco: route attempt 2, 17 rounds, markers after each: 3350, 938, 853, 755, 743, 710, 662, 639, 639, 634, 630, 626, 626, 626, 626, 626, 626
    Error: eco.tcl, 629 eco: route stalled at 626 markers after 17 rounds, see build/gnn_top/reports/12_1_eco_drc.rpt

The clock nets' rules had been taken off, so this is not P17's stall.
The report was read by type, layer, place and net: 114 end-of-line
keep-outs and 106 shorts on M2, 90 shorts and 74 keep-outs on M3, 54
shorts on M4; 143 of the 626 lie in the first 50 um of the die (the west
strip's port buffers), the rest along the band. Every net most often named
is one that the round routed again: the port buffer nets behind the new
hold cells (``net601``, ``net595`` and ``net604``, from ``input602``,
``input596`` and ``input605`` to their ``hold_mend`` cells), the output
buffers that the round inserted or resized (``net24374``, ``net24375``,
``net1006``, the last ``dma_in_ready``'s AND3x4 to its BUFx3), and the
column broadcast nets with new drivers (``u_col0/net8733``,
``u_col6/net5311``). The router kept moving the same wires against the
kept ones beside them.

The fix (``0c59943``): a route that ends with markers gets one more try,
in the same stage, after the signal nets named in its markers lose their
wires; clock nets keep theirs. Since the change to the shared ECO script
would redo the tile's ECO stage and, through the date of its views, the
whole top, P18 went on by hand from the saved database of the stalled
route (``12_1_eco_markers.odb``, kept as ``12_1_eco_stalled.odb``), with
the same clearing and the same route (``12_1_eco_recover.log``), and then
ran the remaining stages with the Makefile's own commands.

The continued route cleared the wires of 288 signal nets named in the
626 markers and ended with none, in nine rounds (19:10 to 19:43 at
fourteen threads)::

    eco: route left 626 markers, wires of 288 signal nets named in them removed
    markers after each round: 1639, 225, 121, 66, 62, 20, 1, 1, 0

The database was saved as ``12_1_eco.odb``, and the second ECO round, the
fill, final, GDS and views stages were started at 19:52 with the
Makefile's commands for them (``make -n top-gds top-views`` in the same
checkout), from a shell script outside the repository.

5 Second ECO round, final stage and views
=========================================

The second round read the extracted database met in the flow's mode, with
no port register over the limit, and passed it through unchanged
(``build/gnn_top/logs/12_2_eco.log``)::

    setup WNS 2.6 ps, TNS 0.0 ps (slow); hold WNS 8.0 ps (fast)
    eco: clock pass 0, 0 register clock pins over 55.0 ps at TT, 0 drivers, 0 upsized, 0 split
    eco: 0 port registers stay over 50 ps from the mean with no move
    eco: 0 slew and capacitance violations
    eco: timing met, no change

The final stage reads setup +2.6 ps at SS (+104.7 ps at TT), hold
+10.1 ps at TT and +8.0 ps at FF, setup into the tiles +3.1 ps at SS, with
8,631.4 um2 of cells (``reports/14_final_summary.txt``). The views stage
wrote all three corners of the top's views, each moving 2,470 check
values, as many as it computed: the fix of ``2917e67`` served in a run.
The stages from the second round to the views took 40 minutes.

``runs/top_routed_p18.png`` is drawn from P18's final database (``make
top-final-image``'s two commands).

6 Sign-off
==========

The pending rows of the slack, clocks and record classes were taken out
of the second checkout's pending list (not committed) and the top's
sign-off started at 20:32 with ``--record``, so that a passing run writes
its figures into ``runs/signoff.csv``, with nothing beside it for five
minutes and then the own checks, one session at a time.

By 21:38 the run had passed, in the order of its log, the size,
structure, equivalence, design, bench, coverage, gate-level simulation,
placement, crossings, RTL, grid, mutants, LVS, power, parasitics,
electrical (13 of 13 items), slack (42 of 42), corners, IR, macros, DRC,
constraints, clocks (16 of 16), exceptions and SDC classes. The routing,
levels, goals and record classes had not reported when the machine that
ran it was replaced, which ended the run and removed its build folder with
its log and report. Only the class lines above were read while it ran;
the slack and port skew figures of the sign-off run itself were not, so
this record gives the flow's own figures below. The run gave no verdict,
so P18's top is not signed off, and ``runs/signoff.csv`` has no row from
it.

The own checks ran beside it on the same folder (``make -k checks``,
one at a time). The SLVT share (tile 17.6%, top 11.9%), outline and
utilisation (62.0%), channels (7.97 to 8.18 um, the figure noted then; P19's check reads 7.97 to 8.02 um between tiles and 6.98 to 8.18 um to the band), IR split (VDD 1.95%,
VSS 2.17%), flat timing in all eight cases (functional mode at SS: setup
+2.6 ps, hold +19.8 ps; at FF: setup +157.5 ps, hold +8.0 ps; shift mode
passing) and the scan shift simulation of both levels passed. The port
budget and scan exception checks had not ended when the run stopped. Both had
passed on P17's final databases when they were added (``9c601de``: the
flow's budgets 0 to 19.1 ps more pessimistic than sign-off's; ``bfec8dd``:
both levels), and each failed on its bad input.

7 Result
========

The table compares P17's final database with P18's. P17's figures are
its sign-off run's; P18's are its final stage's and own checks', since
its sign-off run was cut off.

==========================================  ===============  ===============
Figure                                      P17              P18
==========================================  ===============  ===============
Setup at SS, worst (ps)                     -27.2            +2.6 (flow)
Hold at FF, worst (ps)                      +6.1             +8.0 (flow)
Port registers over 50 ps from the mean     2 of 565         none (flow)
Flat timing, functional mode at SS (ps)     -34.8            +2.6
Cell area (um2)                             8,630.7          8,631.4
Sign-off classes passed                     25, FAIL         25 reached, all passed; cut off
==========================================  ===============  ===============

P19 rebuilds both levels from an empty folder with the Makefile alone,
at the commit that takes the slack, clocks and flat timing rows out of
the pending list on this evidence (run record *Top twelfth pass to GDS
(P19)*).
