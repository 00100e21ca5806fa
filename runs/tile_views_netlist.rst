.. ----------------------------------------------------------------------------
.. tile_views_netlist.rst  Tile views against the netlist
.. ----------------------------------------------------------------------------

#################################
Tile views against the netlist
#################################

The top reads the tile as a Liberty view, one a corner, and so does the
top's sign-off. Run P12's flat timing read hold into the tile pins 40 to
48 ps worse at SS, and 20 to 24 ps worse at FF, than the top's own timing
through the views, and no cause had been found (record Edges at the tile
inputs). This record measures the views of run T13 against the tile's own
routed netlist and gives the correction that the views carry from commit
f322649 on.

1 Measurement
=============

``scripts/view_accuracy.tcl`` times the tile alone at one corner in two
ways: from its final netlist and SPEF (``VIEW=netlist``), and from a wrapper
that holds one instance of the Liberty view (``VIEW=view``, wrapper written
by ``scripts/tile_wrapper.py``). Both get the same constraints: the
functional clock, its uncertainty, the 5% derates, every signal input at a
delay of 0 from the clock port, and 68 ps (SS) or 30 ps (FF) of input
transition on every input and on the clock. The script writes the worst
setup and hold slack from each of the 113 timed inputs. The runs read
T13's ``11_final.v``, ``11_final.spef`` and ``abstract/gnn_tile_*.lib``.

View minus netlist, over the 113 inputs:

=======  ==========================  ==========================
Corner   Setup (ps)                  Hold (ps)
=======  ==========================  ==========================
SS       +2.9 mean, -3.4 to +11.0    +24.4 mean, +19.2 to +33.3
FF       +6.7 mean, +2.8 to +10.6    +10.3 mean, +7.9 to +14.9
=======  ==========================  ==========================

A positive figure means the view reads better than the netlist. Hold
through the view is optimistic at every input.

2 Cause
=======

The netlist session was varied one setting at a time at SS, on three
inputs (hold slack in ps):

==========================================  ==========  ==========  ==========
Netlist conditions                          ctl_bank    core_rst_n  ctl_close
==========================================  ==========  ==========  ==========
derates, clock edge 68 ps, data edge 68 ps  -195.9      -203.1      -216.4
derates, clock edge 0, data edge 68 ps      -172.7      -177.5      -190.8
derates, clock edge 0, data edge 0          -193.8      -193.9      -206.9
no derates, clock edge 0, data edge 0       -174.1      -172.9      -186.4
the view                                    -174.1      -172.9      -186.4
==========================================  ==========  ==========  ==========

The view equals the netlist without derates and with ideal edges at every
digit. ``write_timing_model`` sets the SDC's derates aside and times the
clock port with an ideal edge (the views' SDC has no transition on the
clock), and its check arcs are scalars, so the top cannot bring either
back. The derates alone are worth about 20 ps of hold at SS (5% of the
tile's 322 ps of clock insertion and of the data path), and a 68 ps clock
edge another 23 ps, since it delays the tile's first clock buffer. At the
top the data edges at the tile pins are sharp (the pin drivers give at
most 35.5 ps, run P14's tree stage), so the view's error there is close to
the sum, which is the 40 to 48 ps that P12's flat timing found.

3 Correction
============

``flow/common/handoff.tcl`` now measures, in the same session that writes a
view and from the same netlist, each input's constraint as the Liberty
arc counts it (relative to the clock pin, from the worst path of each data
edge, whatever the port's input delay): once under the model's conditions
(no derates, ideal clock edge) and once under the worst that the next
level may bring within the view's limits (the derates on, the clock edge at
the corner's limit for hold and ideal for setup, the data edge ideal for
hold and at the limit for setup). The difference is added to the input's
``hold_rising`` and ``setup_rising`` values, every one of which must be
found, and the clock pin gets the same ``max_transition`` as the signal
inputs (68, 44 and 30 ps at SS, TT and FF), so that the top's sign-off
holds the clock edge to the one that the arcs assume. The amounts are
written beside each view (``abstract/gnn_tile_CORNER_check_corrections.txt``).

On T13's database, ps added over the 113 inputs (hold and setup, rise and
fall data edges):

=======  ====================  ====================  ====================  ====================
Corner   Hold, rise            Hold, fall            Setup, rise           Setup, fall
=======  ====================  ====================  ====================  ====================
SS       +43.9 (40.1 to 47.2)  +44.4 (40.5 to 48.0)  +23.7 (17.6 to 32.2)  +24.2 (17.7 to 31.6)
TT       +27.7 (25.1 to 30.1)  +27.9 (25.3 to 30.5)  +16.7 (12.8 to 22.4)  +17.2 (12.7 to 22.1)
FF       +18.1 (16.3 to 20.6)  +18.2 (16.4 to 20.9)  +12.7 (9.8 to 16.4)   +13.1 (9.7 to 16.7)
=======  ====================  ====================  ====================  ====================

Mean and range. The hold amounts match the flat-timing gap that P12 found
at SS (40 to 48 ps) and at FF (20 to 24 ps). The views' output arcs
(clock to ``drn_data``) were not changed: the top derates them as cells,
but they are timed with an ideal clock edge and indexed by load only, so
a later edge at the tile's clock pin makes the tile's outputs later than
the view says. That is optimistic for setup from the tile outputs and
pessimistic for hold; it is not measured here. The early-start views that
``flow/top/tile_views.tcl`` writes from an unfinished tile (``TILE_SOURCE``)
carry no correction.

4 Corrected views, measured
===========================

``make view-accuracy`` repeats the measurement of section 1 on the
corrected views of run P17's tile (T14, written at ``3186bb0``), with the
same constraints: every input and the clock at the corner's limit of
68 ps (SS) or 30 ps (FF). View minus netlist, over the 113 inputs
(``build/checks/view_accuracy``, 24 December):

=======  ==========================  ==========================
Corner   Setup (ps)                  Hold (ps)
=======  ==========================  ==========================
SS       -21.4 mean, -23.3 to -21.2  -19.9 mean, -21.4 to -12.4
FF       -6.3 mean, -8.1 to -6.1     -7.9 mean, -8.6 to -3.9
=======  ==========================  ==========================

The views now read worse than the netlist at every input, for setup and
hold. That is the margin that the correction keeps by design: it adds the
worst case over the edges the view allows (hold with an ideal data edge,
setup with an ideal clock edge), and this measurement puts both edges at
the limit, where the netlist's hold is about 20 ps better at SS than with
a sharp data edge (section 2, ``ctl_bank``: -172.7 against -193.8 ps) and
its setup gains from the later clock. At the top the data edges at the
tile pins are sharp, so the hold figure there should lie near zero; the
flat-timing check measures it on the routed top.

5 Commands
==========

``make view-accuracy`` writes the wrapper and runs the four sessions
below, then prints the differences with ``scripts/view_accuracy_summary.py``
(which stops on an unparsed line or a port missing from one side). By
hand:

::

    python3 scripts/tile_wrapper.py build/gnn_tile/11_final.v WRAP.v
    VIEW=netlist CORNER=slow TILE_NETLIST=build/gnn_tile/11_final.v \
      TILE_SPEF=build/gnn_tile/11_final.spef OUT=netlist_slow.txt \
      sta -no_init -exit scripts/view_accuracy.tcl
    VIEW=view CORNER=slow TILE_LIB=build/gnn_tile/abstract/gnn_tile_slow.lib \
      WRAPPER=WRAP.v OUT=view_slow.txt sta -no_init -exit scripts/view_accuracy.tcl

and the same with ``CORNER=fast``. Section 1's measurement read run T13's views,
written at commit adcc6e8 without the correction. The corrected slow and
fast views above were written by ``flow/tile/views.tcl`` at commit f322649
in a scratch folder from T13's database; run P15 writes them again in its
own build, from the same database and with the same amounts at SS and FF;
its TT row is from that run.
