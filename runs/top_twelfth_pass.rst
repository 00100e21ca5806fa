.. ----------------------------------------------------------------------------
.. top_twelfth_pass.rst  Run P19: both levels from an empty folder
.. ----------------------------------------------------------------------------

##############################
Top twelfth pass to GDS (P19)
##############################

Run P19 rebuilds both levels from an empty build folder with ``make
signoff`` alone, at ``a6204a0``. It follows P18, whose build folder was
lost with its machine before its top sign-off run gave a verdict. The
commit differs from P18's flow only by the ECO route's clearing step of
``0c59943``, which P18 applied by hand, and its pending list carries the
record row alone for the top. The run was started at 21:48 in a second
checkout of that commit, whose ``build`` is a folder of its own, so that
documents could be committed in the first checkout while it ran. The
Makefile's thread counts were kept (tile 14, top 8, tile sign-off 6, top
sign-off 10).

1 Sequence
==========

The table gives the steps as the log reported them.

======  =================================================================
Time    Step
======  =================================================================
21:48   ``make signoff`` starts: tile synthesis
======  =================================================================
