.. ----------------------------------------------------------------------------
.. handoff_p12.rst  Hand-off views of run P12's databases
.. ----------------------------------------------------------------------------

####################################
Hand-off views of run P12
####################################

``make handoff`` was run once on copies of P12's final databases
(``11_final`` of tile T11 and ``14_final`` of the top, with their DEF, SPEF,
netlist and GDS, and the tile's KLayout technology file) in an otherwise
empty build folder. P12 was built at commit ``18d955c``, and the flow
scripts have changed since, so the final databases were named old and make
rebuilt nothing behind them::

    make handoff NUM_CORES=4 -o build/gnn_tile/11_final.odb -o build/gnn_top/14_final.odb \
      HANDOFF_SOURCE="run P12 (build at commit 18d955c), copied into this build folder"

A dry run with the same command listed only the views and constraint
sessions, the top's GDS stream and the manifest steps.

1 Course of the run
===================

The first attempt wrote every tile view and the tile's manifest (commit
``97afdd1``, checkout clean) and then stopped at the top's GDS, whose
recipe wrote its log into a folder that only the earlier stages make:

.. code-block:: text

    tail: cannot open 'build/gnn_top/logs/14_gds.log' for reading: No such file or directory
    make: *** [flow/top/top.mk:229: build/gnn_top/14_final.gds] Error 1

Both GDS recipes now make their log folder (commit ``4774f77``). The second
attempt streamed the top's GDS again, because the tile's abstract was
rewritten and the top's KLayout technology file names it, and wrote the
top's views and manifest at that commit with the checkout clean. The two
attempts took 185 s and 404 s at four threads a session, one top session
at a time.

2 Results
=========

The views compared with P12's own equal them after their first line
(``cmp`` on ``gnn_top_slow.lib``, ``gnn_top_fast.lib``, ``gnn_top.lef``,
``gnn_tile_slow.lib`` and ``gnn_tile.lef``). The tile's GDS is P12's file.
The top's GDS was streamed again and has the same length as P12's; its
1,506 differing bytes all lie in the date fields of the library header and
the 250 structure headers. The manifests list 14 files a level. An excerpt
of the top's, with the SHA-256 cut to eight digits and the commit column
left out:

.. code-block:: text

    # Final database: run P12 (build at commit 18d955c), copied into this build folder
    # Views written at commit 4774f771fbe52453d3140be028f245695ba12162, worktree clean
    gnn_top_slow.lib     5e8b8001...  gnn_top  liberty        slow               estimate, SRAM arcs from their typical-only view
    gnn_top_typical.lib  eabd1e9c...  gnn_top  liberty        typical            layout and extraction
    gnn_top.spef         e9c56355...  gnn_top  parasitics     slow,typical,fast  layout and extraction
    gnn_top_func_slow.sdc 9ee6924b... gnn_top  constraints    func/slow          layout and extraction

The resolved functional constraints give ``dma_in_valid`` an input delay of
1,550.1 ps at SS, which is the 650 ps budget plus the mean register arrival
of 900.1 ps that P12's sign-off run reported as ``clock_arrival_core_clk``.
The Liberty model at SS gives the same input a setup of -778.7 ps and a
hold of 818.9 ps against ``core_clk``, so the insertion delay is in its arcs.

Timed at SS on the final database without the constraints'
``set_driving_cell`` on the clock pins, in a session of its own, the means
are 873.3 ps for ``core_clk`` and 176.4 ps for ``fabric_clk``, against
900.1 ps and 239.3 ps with it. The models count from an ideal edge at the
pin, so a ``fabric_clk`` mean above the model's latest arrival (191.7 ps) is
expected. The other corners were not measured so.

3 Not checked
=============

The views were not read back by another tool (no Liberty or LEF parser
beyond OpenROAD's own, no SPEF reader, no KLayout DRC on the streamed GDS).
Sign-off was not run on the hand-off folder. The shift-mode timing of the
top is in its SDC only, as the Liberty models describe the functional mode.
