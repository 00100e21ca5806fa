.. ----------------------------------------------------------------------------
.. integration.rst  Sfax-GNN integration notes for the SoC
.. ----------------------------------------------------------------------------

###########################
Sfax-GNN integration notes
###########################

``gnn_top`` is delivered as one hard macro that contains the sixteen
``gnn_tile`` copies and the 34 SRAMs. The SoC sees only the ports of
``gnn_top`` (Sfax-GNN interface, section 1), its supply pins and its views.
These notes give what the SoC must provide and what it can rely on. Figures
marked as an estimate rest on the typical-only SRAM model or on a layout that
has not passed sign-off. No view of the top has passed sign-off yet.

1 Views
=======

Every view is built by the Makefile from a clean checkout. The table gives
each view and the target that writes it.

===========  =============================================  =============
View         Files in ``build/gnn_top/views/``              Target
===========  =============================================  =============
Layout       ``gnn_top.gds``                                ``top-views``
Abstract     ``gnn_top.lef``                                ``top-views``
Timing       ``gnn_top_slow.lib``, ``_typical``, ``_fast``  ``top-views``
Netlist      ``gnn_top.v``                                  ``top-views``
Parasitics   ``gnn_top.spef``                               ``top-views``
Constraints  ``gnn_top.sdc``                                ``top-views``
===========  =============================================  =============

The tile's own views (``gnn_tile.lef`` and one Liberty view a corner) are
written by ``tile-views`` into ``build/gnn_tile/abstract/``, and its layout
is ``build/gnn_tile/11_final.gds``.

Each Liberty view is written in an OpenROAD session that loads only its own
corner, from a copy of the SDC without ``set_driving_cell``. With several
corners loaded, the fast view would take the slow corner's clock-to-output
and hide hold misses at the next level up.

The SRAMs are the platform's ``fakeram_256x128`` and ``fakeram7_256x32``
models, which have a typical Liberty view only. Their timing at SS and FF is
the typical view with a 10% derate, so every figure that passes through an
SRAM is an estimate.

2 Clocks
========

``core_clk`` (1.0 GHz) and ``fabric_clk`` (500 MHz) are asynchronous and enter
on the west edge. Both run at 100 MHz in scan shift. The macro contains its
own balanced trees. The port budgets of the Sfax-GNN specification, section
8.2, count from the mean clock arrival at the top's own registers, so the SoC
must time the ports against that arrival, which is the insertion delay below,
and not against the clock pin.

=====================  =========================  ============================
Item                   Value                      Source
=====================  =========================  ============================
Tile insertion delay   352 ps SS, 245 ps TT,      routed tile (run T7),
                       184 ps FF                  extracted
Tile skew              41.7 ps SS                 routed tile (run T7)
Top register           974.1 ps SS mean, 266.9    tree stage of run P13
insertion delay        ps spread between          (971.7 ps in P12)
                       registers
=====================  =========================  ============================

The top's insertion delay follows from the floorplan. The far tiles lie about
1,170 um from the west-edge clock pin, and each tile's own tree adds 289 to
354 ps at SS behind its pin. The figure is not final until the top is signed
off.

3 Power
=======

The macro has one ``VDD`` and one ``VSS`` net. The power grid runs to M9, and
the SoC feeds it from bumps on a 50 um grid for each rail, as the IR-drop
analysis assumes. The ``VDD`` bumps stand at (12.5 + 50i, 12.5 + 50j) um and
the ``VSS`` bumps at (37.5 + 50i, 37.5 + 50j) um from the macro's origin, and
each feeds the nearest M9 strap of its rail. The M9 straps are 2.0 um wide at
a 6.0 um pitch for each rail. Static IR drop is shared between the levels: at most 1.0%
of the supply inside a tile and 2.0% in the top's grid, 3% per rail for the
two together. The SRAMs are taken at 1.5 mW per ``fakeram_256x128`` and
0.5 mW per ``fakeram7_256x32`` at full rate.

4 Resets
========

Each reset port is asynchronous and active low, and must be held low for at
least four ``fabric_clk`` cycles. Either can be pulsed alone. Its effects are
in the Sfax-GNN specification, section 7. No port accepts a transfer while the
logic behind it is in reset.

5 Test
======

The macro has 308 scan chains of at most 400 flops, each in one clock domain.
Chain *c* of tile *t* runs from ``scan_in[18t+c]`` to ``scan_out[18t+c]``, and
the top's own chains from ``scan_in[288]`` to ``scan_in[307]``. During scan
test ``test_mode`` is 1, both reset ports are held high, and ``scan_en``
selects shift and makes every clock gate transparent. SDFH flops have only an
inverted output, so each flop inverts the data shifted through it. The eight
reset-synchroniser flops are not on a chain.

The constraints time the scan ports and the test enables on that protocol:
``scan_en`` and ``test_mode`` change only at the 100 MHz test clock, at
least one test period from a capture edge, and the tester reads
``scan_out`` only while shifting. Outside shift mode the scan ports' setup
paths get one test period (ten ``core_clk`` cycles). That ``scan_in`` has
no effect while ``scan_en`` is low is shown by the sign-off equivalence
check, which compares the layouts with ``scan_en`` at 0; the protocol
itself is the tester's, and no check here sees it.
