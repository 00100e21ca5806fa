.. ----------------------------------------------------------------------------
.. tile_second_pass.rst  Tile second pass and sign-off, run T8
.. ----------------------------------------------------------------------------

###########################################
Tile second pass and sign-off (T8)
###########################################

Run T8 took the tile from global placement to GDS and views again, with the
netlist, floorplan and scripts of run T7 and one change to the constraints,
and then through two full runs of the sign-off command. Every stage ran at
eight threads (``make tile-gds tile-views NUM_CORES=8``), and the sign-off
runs at six (``signoff run signoff/gnn_tile.toml -j 6``).

1 Cause and fix
===============

T7 failed its sign-off on shift-mode hold only, by 34.3 ps at SS on 55 to 60
paths from ``op_vec`` straight into the lane weight delay registers. Shift mode
lets every input change 0 ps after the mean clock arrival, while the flow's
own mode, which repairs hold for both modes in one pass, took the functional
100 ps for ``op_vec`` and 20 ps for the control inputs. The repair therefore
never saw the shift-mode paths, and the ECO that T7 used to mend them after
routing did not finish its detailed route.

The flow's mode now takes the earlier of the two bounds, 0 ps, for every
data, control and scan input (``flow/constraints/gnn_tile.sdc``). Hold repair
at the clock tree added 3,391 buffers (T7: 2,798) and 205 at global routing,
and the ECO stage found nothing to mend::

    setup WNS 7.7 ps, TNS 0.0 ps (slow); hold WNS 7.1 ps (fast)
    shift mode: hold WNS 1.1 ps (slow and fast)
    eco: timing met, no change

2 Results
=========

The table compares the two runs at their final databases. Timing is from the
sign-off command's extracted timing at each mode's worst corner.

===============================  ==================  ==================
Figure                           T7                  T8
===============================  ==================  ==================
Cells (placed)                   31,205              31,824
Cell area                        5,172.2 um2         5,221.3 um2
Utilisation (own check)          61.5%               61.7%
Detailed route                   96 min, 0 markers   92 min, 0 markers
Functional setup (SS)            +0.4 ps             +7.8 ps
Functional hold (FF)             +7.9 ps             +10.8 ps
Shift-mode hold (worst corner)   -34.3 ps (SS)       +7.0 ps (FF)
Clock insertion, skew (SS)       352 ps, 41.7 ps     360.8 ps, 52.6 ps
Port registers from the mean     -12.8 to +17.5 ps   -18.1 to +19.1 ps
IR drop, sign-off (TT)           0.20%               0.21%
IR drop, own check (SS)          0.69% / 0.72%       0.72% / 0.70%
SLVT share                       18.3%               17.9%
Sign-off                         FAIL (slack)        see section 3
===============================  ==================  ==================

The detailed route converged in seven iterations (12,384, 1,858, 1,453, 70, 5,
5 and 0 markers). The abstract is unchanged from T7's. The slow view's clock
tree paths are 257.3 ps and 325.4 ps (T7: 258.0 ps and 316.6 ps), so the
top's tile pins need about 4 ps less lead than they were balanced for in
run P9, which read T7's views. The scan shift simulation of the final
netlist passes through all 18 chains (``SCAN SHIFT PASS``, 57 s).

3 Sign-off
==========

The first run (``--out build/signoff/gnn_tile_t8``) passed every check but
two, each failing only on a row of ``signoff/pending`` that no longer had a
failure under it (``gnn_tile:slack`` and ``gnn_tile:record``). Both rows
were removed. The second run, with ``--record``, wrote the tile's figures to
``runs/signoff.csv``; it ended in ``SIGNOFF PASS gnn_tile: 26 passed`` (15 minutes at six threads).

4 Not checked
=============

Flat timing of the tile inside the top needs a final top and has not run on
T8. The tile's ``drc`` check compares against a stock block's classes of
marker, as for T7.
