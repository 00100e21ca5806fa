.. ----------------------------------------------------------------------------
.. top_fourteenth_pass.rst  Run P22: both levels for the RTL of 1070d8a
.. ----------------------------------------------------------------------------

################################
Top fourteenth pass (P22)
################################

Run P22 lays out the RTL of ``1070d8a``, in which a transform job behind an
aggregation job launches its first input in the cycle after the
aggregation's last edge (run record *RTL changes after the freeze*, section
3). The tile's RTL is unchanged, but the machine had been replaced since
P20 and the build folder was empty, so the tile was built again as run
T17. Both levels are built with the Makefile's stage targets and thread
counts (tile 14 threads; top 12 threads beside the tile's 3-thread
sign-off run), with the flow of ``17e34ef``: three ECO rounds, a port
register moved to a parent clock net only where that net's slew is low,
and a clock report that counts sign-off's port registers.

1 Sequence
==========

The table gives the steps as the logs reported them.

======  =================================================================
Time    Step
======  =================================================================
22:14   ``make tile-gds top-tile-views`` starts (fourteen threads) at the
        commit before ``1070d8a``; the tile's inputs are the same there
23:13   tile detailed route ends with no marker (46 minutes)
23:22   tile views written; the tile's ECO stage reads setup +13.0 ps
        (SS) and hold +9.6 ps (FF)
23:23   the tile's sign-off run (three threads, ``--record``) and
        ``make top-gds top-views`` (twelve threads) start
23:53   ``SIGNOFF PASS gnn_tile: 27 passed`` (run T17); 16 figures written
        to ``runs/signoff.csv``
======  =================================================================
