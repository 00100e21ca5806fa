.. ----------------------------------------------------------------------------
.. integration.rst  Sfax-GNN integration notes for the SoC
.. ----------------------------------------------------------------------------

###########################
Sfax-GNN integration notes
###########################

``gnn_top`` is delivered as one hard macro that contains the sixteen
``gnn_tile`` copies and the 34 SRAMs. The SoC sees only the ports of
``gnn_top`` (Sfax-GNN interface, section 1), its supply pins and its views.
These notes give what the SoC must provide and what it can rely on. Every
figure names the run that made it. Figures that rest on the typical-only SRAM
model are marked as estimates, and figures read on a placed database before
routing as placement estimates. The tile is signed off and the top is not
(section 7). The generated tables are those of the hand-off views of run P12,
the latest views that were kept, and later figures of the top name their run.

1 Views
=======

1.1 Hand-off set
----------------

``make handoff`` writes the views of both levels from their final databases
(``11_final`` of the tile, ``14_final`` of the top) and collects them in
``build/handoff/gnn_tile/`` and ``build/handoff/gnn_top/``. The views of each
level are below.

==============  ============================================  =====================
View            Files                                         Corner or mode
==============  ============================================  =====================
Layout          ``LEVEL.gds``                                 all
Abstract        ``LEVEL.lef``                                 all
Timing model    ``LEVEL_slow.lib``, ``_typical``, ``_fast``   SS, TT, FF
Netlist         ``LEVEL.v`` (no supply pins),                 all
                ``LEVEL_power.v`` (with ``VDD``, ``VSS``)
Parasitics      ``LEVEL.spef``                                SS, TT and FF
Constraints     ``LEVEL_MODE_CORNER.sdc``                     ``func``, ``shift``
                                                              at SS, TT and FF
==============  ============================================  =====================

Each folder holds ``MANIFEST.tsv``, which lists every file with its SHA-256,
level, kind, corner or mode and basis, the commit that wrote it and whether
the checkout was clean. A ``README.txt`` beside the folders restates the
conventions of this section and lists the estimates. The views are build
outputs and are not kept in the repository. To write them for a build made
at an earlier commit, the final databases are named old, so that make
rebuilds nothing behind them::

    make handoff NUM_CORES=4 -o build/gnn_tile/11_final.odb -o build/gnn_top/14_final.odb \
      HANDOFF_SOURCE="run P12"

Every step stops when a file that it should write is missing or empty.

1.2 How the views are written
-----------------------------

Each Liberty model is written in an OpenROAD session with its own corner
alone loaded. With several corners loaded, the fast model would take the
slow corner's clock-to-output and hide hold misses at the SoC. The model is
written from the functional mode of the block's SDC without
``set_driving_cell``, because ``write_timing_model`` would count the clock
port's driving cell into every arc.

The clocks of these sessions are propagated through the built trees, and
``write_timing_model`` sets the SDC's port delays and derates aside. Every
arc therefore counts from the clock pin. A clock-to-output arc holds the
insertion delay, an input's setup and hold are shifted by it (the setup of a
top input is negative), and the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of each clock pin give the delay itself
(section 3). The delay arcs carry no on-chip variation, so the SoC applies
its own 5% derate to them as to any cell. The setup and hold arcs of each
input are different: a derate does not reach a check arc, and
``write_timing_model`` times them with an ideal clock edge, which made a
tile input's hold read 19 to 33 ps better at SS than the routed netlist
(run record *Tile views against the netlist*). The views stage therefore
moves each input's check arcs by the netlist's own difference between those
conditions and the worst within the model's limits: the block's 5% derates
on, the clock edge at its limit for hold and ideal for setup, the data edge
ideal for hold and at its limit for setup. The amounts are written beside
each model (``*_check_corrections.txt``). On a tile they add 40 to 48 ps of
hold and 18 to 32 ps of setup at SS. Every input of a tile model, its clock
among them, carries the ``max_transition`` that its arcs assume (68, 44 and
30 ps at SS, TT and FF). The models describe the functional mode only.

The SDC files are the block's own constraints, ``set_driving_cell`` included,
written back by ``write_sdc`` once for each mode and corner with every
variable resolved. The source SDC selects the mode through the variable
``SIGNOFF_MODE``, as sign-off does, and measures the mean register arrival
on the loaded layout. A resolved top port delay therefore counts from the
clock pin (section 3.2).

The platform has one set of extraction rules (``rcx_patterns.rules``, one
model) and none for a corner. One extraction of the final database therefore
serves SS, TT and FF, and each SPEF is that extraction.

The top's views read every tile through the tile's own abstract and Liberty
models, exactly as sign-off reads the top. The SRAMs have a typical view only.
The top's SDC derates it by 10% for the missing corners, but a Liberty model
sets that derate aside, so ``gnn_top_slow.lib`` and ``gnn_top_fast.lib`` time
the SRAMs at their typical values and are estimates. The manifest marks them
so.

2 Pins
======

The pins are placed by ``flow/top/pins.tcl``, which finds the ports by name
and places each interface as one group along its edge, with four empty tracks
between groups. The scan pins face the band and alternate between M4 and M6.
The tables of this section and of sections 3 and 5 are generated by
``scripts/integration_tables.py`` from the hand-off views of run P12 and are
included here unchanged.

.. include:: integration_tables.inc
   :start-after: .. pins-start
   :end-before: .. pins-end

Chain *c* of tile *t* uses ``scan_in[18t+c]`` and ``scan_out[18t+c]``, where
tile *t* = 2k is Nk and *t* = 2k+1 is Sk. The top's own chain *c* uses
``scan_in[288+c]`` and ``scan_out[288+c]``.

From run P14 on, ``core_clk`` is not on the west edge. It is placed on M7 at
the north edge, at about x = 615 um in the channel between tiles N3 and N4,
and ``core_rst_n`` stays on the west edge between the ingress and the egress.
The positions of the west-edge pins of these runs have not yet been tabulated
from a hand-off.

3 Clocks
========

3.1 Insertion delay
-------------------

``core_clk`` (1.0 GHz) and ``fabric_clk`` (500 MHz) are asynchronous. Both
run at 100 MHz in scan shift. The macro holds its own balanced tree for each
clock. The ``core_clk`` tree reaches the top's registers, the SRAM clock pins
and the sixteen tile clock pins, and each tile adds its own tree behind its
pin. Each clock's pin and its insertion delays at every corner are below.

.. include:: integration_tables.inc
   :start-after: .. clocks-start
   :end-before: .. clocks-end

The tables were generated from run P12's hand-off views, whose ``core_clk``
entered on the west edge. From run P14 on, ``core_clk`` enters on M7 at the
north edge, above the band centre, and is distributed by a central trunk
(Sfax-GNN specification, section 10). The trial of the trunk on run P13's
placement (run C1) gave a mean register insertion of 716.5 ps at SS and
441.3 ps at FF, against 974.1 and 583.4 ps with the west entry (placement
estimates). The figures of the built trunk are below.

=====================================  ===============  ===============  ========================
Figure                                 SS               FF               Source
=====================================  ===============  ===============  ========================
Mean register insertion (ps)           712.0            438.5            tree stage of P17 and
                                                                         of P18 (placement
                                                                         estimates)
Register spread (ps)                   203.6            124.9            tree stage of P17
                                                                         (placement estimates)
Tile registers from the mean (ps)      -13.5 to +13.5   --               tree stage of P17
                                                                         (placement estimates)
Mean register insertion, routed (ps)   711.5            --               sign-off run of P17
=====================================  ===============  ===============  ========================

No TT figure, no earliest or latest arrival and no ``fabric_clk`` figure has
been recorded for the built trunk, so the P12 tables above remain the latest
for those. The tables will be regenerated from the first hand-off that is
built with the new entry.

The earliest and latest arrivals are those of ``report_clock_latency`` with
each macro's own latency included, so the latest ``core_clk`` arrival can lie
inside a tile. The mean for budgets is measured with the constraints'
``BUFx2_ASAP7_75t_R`` driving the clock pin, whereas the models count from an
ideal edge at the pin. Timed on run P12's final database at SS without that
driving cell, the means fall from 900.1 to 873.3 ps for ``core_clk`` and from
239.3 to 176.4 ps for ``fabric_clk``, which is why the ``fabric_clk`` mean
lies above its latest arrival in the table. This was measured at SS only. The
SoC's own driver of each clock pin takes the place of that buffer.

3.2 Port budgets
----------------

The port budgets of the Sfax-GNN specification, section 8.2, count from the
mean clock arrival at the top's own registers, so the long balanced tree does
not eat into them. The constraints turn each budget into a delay from the
clock pin by adding that corner's mean (an output delay is the budget less
the mean). The resolved values are below.

.. include:: integration_tables.inc
   :start-after: .. budgets-start
   :end-before: .. budgets-end

The budgets therefore hold when the SoC's registers at the ports are clocked
at the macro's mean arrival of the corner, so that the macro's clock pin is
reached that much earlier than those registers. An SoC timed with the Liberty
models and its own propagated clocks sees exactly this, since the models'
arcs hold the insertion delay. The central trunk lowers the mean. P17's
sign-off run read 711.5 ps at SS, against the 900.1 ps of the P12 table, and
the routed means at TT and FF have not been recorded.

Every register on a port path must lie within 30 ps of the mean, and
sign-off's bar is 50 ps. In the tree stage of P17 and of P18 one port
register lay over 30 ps at SS (+37.8 ps, placement estimate). P17's sign-off
run found 2 of 565 port registers over 50 ps at SS (+64.9 and +58.5 ps),
both late scan chain ends. P18's second ECO round left none over 50 ps, and
the clocks class of its sign-off run passed before the run was cut off
(section 7). No routed count against 30 ps has been recorded.

4 Resets
========

Each reset port is asynchronous and active low, and must be held low for at
least four ``fabric_clk`` cycles. Either can be pulsed alone, and the two can
overlap in any order. Each domain leaves reset two cycles of its own clock
after its port rises. Both clocks must run while a reset is low, because
every flop but the synchronisers resets synchronously. The effects inside the
engine are in the Sfax-GNN specification, section 7, and the outcomes at the
ports cycle by cycle in the Sfax-GNN interface, sections 2, 3 and 8. What the
ports do meanwhile is below.

+------------------+------------------------------------+------------------------------------+
| Reset            | Stream ports (``core_clk``)        | AHB-Lite and ``irq``               |
|                  |                                    | (``fabric_clk``)                   |
+==================+====================================+====================================+
| ``core_rst_n``   | ``dma_in_ready`` and               | Transfers are answered. A push to  |
| alone            | ``res_out_valid`` fall in the      | FILL_PUSH or JOB_PUSH that was     |
|                  | cycle in which the port falls and  | written to its queue after the     |
|                  | stay 0 until the core has left     | port fell gets ERROR, and so does  |
|                  | reset. Beats in flight are lost.   | every push until                   |
|                  |                                    | STATUS.ENGINE_RESET reads 0. A push|
|                  |                                    | written before the port fell is    |
|                  |                                    | lost with the queues, even when    |
|                  |                                    | its OKAY comes after the fall.     |
+------------------+------------------------------------+------------------------------------+
| ``fabric_rst_n`` | The core flushes two to three      | ``ahb_hreadyout`` is 1 and         |
| alone            | ``core_clk`` cycles after the port | ``ahb_hresp`` 0 while no transfer  |
|                  | falls. ``dma_in_ready`` and        | is pending. A transfer that        |
|                  | ``res_out_valid`` are 0 while the  | arrives is held with wait states   |
|                  | flush is held.                     | until the slave leaves reset.      |
|                  |                                    | ``irq`` is 0 from the first        |
|                  |                                    | ``fabric_clk`` edge.               |
+------------------+------------------------------------+------------------------------------+
| Both             | As for ``core_rst_n`` alone. The   | As for ``fabric_rst_n`` alone,     |
|                  | flush is then held until the later | then as for ``core_rst_n`` alone   |
|                  | of the two resets has ended.       | while the core is still in reset.  |
|                  |                                    | Pushes wait up to 16 ``fabric_clk``|
|                  |                                    | cycles after the later reset ends, |
|                  |                                    | while the queues are emptied.      |
+------------------+------------------------------------+------------------------------------+

An AHB-Lite transfer in the first cycle after ``fabric_rst_n`` rises is taken
and completed once the slave has left reset. Stream beats taken after a reset
belong to fills pushed after it.

5 Power
=======

5.1 Feed and grid
-----------------

The macro has one ``VDD`` and one ``VSS`` net, fed on M9 only. The SoC places
one bump a rail on a 50 um grid: ``VDD`` at (12.5 + 50i, 12.5 + 50j) um and
``VSS`` at (37.5 + 50i, 37.5 + 50j) um from the macro's origin. Each bump
feeds its rail's nearest M9 strap, at the point on the strap's centre line
that the sign-off configuration lists. The supply pins are below.

.. include:: integration_tables.inc
   :start-after: .. supply-start
   :end-before: .. supply-end

The grid below the pins is written by ``flow/top/pdn.tcl``. Its layers are
below.

=========  ======================  ==========  ============================================
Layer      Straps                  Pitch (um)  Role
=========  ======================  ==========  ============================================
M1, M2     row rails, 0.018 um     0.54        standard-cell rails
M5         upright, 0.12 um        2.7         joins the rails and the SRAMs' M4 pins
M6         level, 0.288 um         10.8        kept sparse, since M6 carries the spines
M7         upright, 0.544 um       10.8        crosses the band, and pairs every 5.4 um
                                               over the tiles join their M6 supply pins
M8         level, 2.0 um           6.0         feed mesh, power only
M9         upright, 2.0 um         6.0         feed mesh and supply pins, power only
=========  ======================  ==========  ============================================

5.2 IR drop
-----------

Static IR drop is shared between the levels, since their drops add. The
limit is 3% of the supply per rail, of which the tile takes 1.0% and the top's
grid 2.0%. The analysis takes 1.5 mW per ``fakeram_256x128`` and 0.5 mW per
``fakeram7_256x32`` at full rate (49 mW for the 34 SRAMs), and each tile at
the power that its own analysis found (19.70 mW, run P12's tile). These SRAM
figures are the specification's and not a model's. The results of the
project's own check (``scripts/check_ir_split.tcl``, SS, 0.63 V, run P12) are
below.

========  ==========  ==========  ========  ========
Rail      Tile        Top grid    Sum       Limit
========  ==========  ==========  ========  ========
``VDD``   0.72%       1.23%       1.95%     3%
``VSS``   0.79%       1.38%       2.17%     3%
========  ==========  ==========  ========  ========

Sign-off's own IR check passed on the same database, at 0.94% (6.6 mV) at TT.
The own check gave the same split on run P17 and the same sums on run P18,
and sign-off's IR class passed on both.
The SoC's grid above the bumps is not included, so its drop must come from
what remains of its own budget.

6 Test
======

The macro has 308 scan chains, each in one clock domain, with every flop on a
chain except the eight reset-synchroniser flops. The chains of run P12 are
below, and those of run P17 have the same lengths.

==========================  ======  ==============  ========================================
Chains                      Count   Flops a chain   Ports
==========================  ======  ==============  ========================================
Tile chains, ``core_clk``   288     384 or 385      ``scan_in[287:0]``, ``scan_out[287:0]``
Top chains, ``core_clk``    19      365 or 366      ``scan_in[307:288]`` but one
Top chain, ``fabric_clk``   1       338             ``scan_in[306]``, ``scan_out[306]``
==========================  ======  ==============  ========================================

Each tile has 6,927 scan flops in 18 chains and the top 7,279 in 20, so the
macro holds 118,111. The top's chains are stitched by position after global
placement, so the port of the ``fabric_clk`` chain is that of run P12 and
is read again from the scan report of each build. SDFH flops have only an
inverted output, so each flop inverts the data shifted through it.

During scan test ``test_mode`` is 1, both reset ports are held high, and
``scan_en`` selects shift and makes every clock gate transparent. Both clocks
shift at 100 MHz (10 ns), and in the ``shift`` constraints every port has an
input and output delay of 4.0 ns.

The constraints time the test enables and the scan ports on that protocol.
``scan_en`` and ``test_mode`` change only between tests at the 100 MHz test
clock, at least one test period from a capture edge. The ``func`` and
``shift`` constraints hold them constant (0 and 1), and the flow times their
paths to both domains in one test period (``set_max_delay`` 10 ns), since a
single ``core_clk`` cycle for the ``scan_en`` tree to every scan flop and
clock gate would set the clock. The tile's flow gives the same paths ten
``core_clk`` cycles (``set_multicycle_path -setup 10``, ``-hold 9``).
Outside shift mode the scan ports carry no data, and their setup paths get
one test period (``set_multicycle_path -setup 10``, hold kept at the same
edge with ``-hold 9``). For ``scan_in`` this rests on sign-off's
equivalence check, which compares the layouts with ``scan_en`` at 0, and on
``make check-scan-exceptions``, which shows on each level's final netlist
that with ``scan_en`` and ``test_mode`` at 0 every SE pin is 0 and each
``scan_in`` reaches only SI pins through buffers, so that no scan flop takes
its scan input then. For ``scan_out`` the same check
shows that each port is driven through buffers by one chain's last flop,
whose arc to the port the ``shift`` constraints time at the test period.
The allowance outside shift mode rests on the tester, which must read the
chains only while shifting and at least one test period after a capture
edge. That protocol is the tester's, and no check here sees it. ``make
check-scan-exceptions`` last passed on run P17. On run P18 it had not ended
when the run stopped. A chain may start or end 1,100 um from its port, so
the ``func`` constraints leave 100 ps outside the macro for each scan port.

7 Sign-off status
=================

The state of each level at this hand-off is below.

==============  ==========  ============================================================
Level           Run         Verdict
==============  ==========  ============================================================
``gnn_tile``    T9 to T17   SIGNOFF PASS. T17, the tile of run P22: 27 classes with
                            ``--record``, setup +13.1 ps, hold +9.6 ps.
``gnn_top``     P22         No verdict yet. The layout of the current RTL
                            (``1070d8a``) had reached detailed routing.
``gnn_top``     P20         SIGNOFF FAIL, the RTL of ``5bba3ce``. 27 classes pass,
                            slack among them (setup +1.8 ps at SS, hold +2.1 ps
                            at FF), with DRC, LVS, IR drop, grid, power and
                            crossings. Record failed only on a stale pending
                            row, since removed.
                            One pin is 6.2 ps over the 320 ps slew limit at SS
                            (``wire14949/A``), and one of 567 port registers is
                            64.8 ps from the mean at SS against 50 ps
                            (``u_col5/write_out_data[14]``).
``gnn_top``     P19         SIGNOFF OPEN, the last top sign-off of the RTL
                            before ``5bba3ce``, from one ``make signoff`` on an empty
                            folder. 28 classes pass, slack (setup +5.1 ps at SS, hold
                            +9.7 ps at FF) and clocks among them. The record class is
                            open because the top had no recorded figures.
``gnn_top``     P17         SIGNOFF FAIL. 25 classes
                            pass, among them DRC, LVS, IR drop, power, gate-level
                            simulation, equivalence, crossings and the SDC. Slack and
                            clocks are open on misses at SS, electrical fails only on a
                            stale pending row, and the record class is open.
``gnn_top``     P18         No verdict. Every class that the run reached passed, but the
                            run was cut off with its machine before the routing, levels,
                            goals and record classes had reported.
==============  ==========  ============================================================

The top is therefore not yet signed off. Its open class is a record of
figures, not a miss of the design. In P17's sign-off run hold is met in
both modes at every corner (+6.1 ps), and no pin is over a slew or
capacitance limit. Setup misses by 27.2 ps at SS on one endpoint, the
ingress ready output ``dma_in_ready``, whose output budget the flow's
constraints had counted 93 ps too kindly. Two of 565 port registers lie over
50 ps from the mean at SS (+64.9 and +58.5 ps), both late scan chain ends.

Run P18 rebuilt the top with the fixes of both misses. Its final stage reads
setup +2.6 ps at SS and hold +8.0 ps at FF, with 8,631.4 um\ :sup:`2` of
cells, and its second ECO round left no port register over 50 ps from the
mean. These are the flow's own figures. Its sign-off run passed the size,
structure, equivalence, design, bench, coverage, gate-level simulation,
placement, crossings, RTL, grid, mutants, LVS, power, parasitics,
electrical, slack, corners, IR, macros, DRC, constrained, clocks, exceptions
and SDC classes. The run was then cut off with its machine. The routing,
levels, goals and record classes did not report, and the run gave no
verdict. The slack and port skew figures of that run were not read. P18's own checks passed flat
timing in all eight cases (in the functional mode setup +2.6 ps and hold
+19.8 ps at SS, hold +8.0 ps at FF) and the scan shift simulation of both
levels. Its port budget and scan exception checks had not ended. The build
folder of P18, with its top views, was lost with the machine. The items that
remain open are listed with their figures in the sign-off pending list.

The top's slacks in this section are estimates, because every timing of the
top reads the SRAMs through their typical-only view with the 10% derate for
the missing corners.

The hand-off tables of sections 2, 3 and 5 and the slack table below are
still those of P12's views, written from P12's databases.

The constraints of this hand-off are those of the commit that wrote it, which
turn each port budget into a number from the mean. P12 was built and went
through sign-off with the earlier form, which referred the budgets to the
clock pin of one register near the mean. The sessions that wrote the
hand-off read the worst slacks below with the resolved constraints, on P12's
databases. They are OpenROAD's own timing, not sign-off's, and show the
constraints as delivered.

==========  =====  ======  ==============  =============
Level       Mode   Corner  Setup (ps)      Hold (ps)
==========  =====  ======  ==============  =============
gnn_tile    func   SS      +11.4           +29.5
gnn_tile    func   FF      +72.7           +9.2
gnn_tile    shift  SS      +5,483.2        +46.3
gnn_tile    shift  FF      +5,718.4        +12.1
gnn_top     func   SS      -69.1           -25.0
gnn_top     func   FF      +102.1          -25.7
gnn_top     shift  SS      +769.0          -18.2
gnn_top     shift  FF      +884.1          -15.3
==========  =====  ======  ==============  =============

Until the top passes sign-off, every top view of this hand-off is that of a
macro that is not signed off, and the SoC must not take its timing as final.
