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
00:10   top placed: setup +2.0 ps on ideal clocks (P20: +3.8 ps)
00:30   tree stage: setup -6.0 ps (SS), hold +2.8 ps (FF) after its
        repairs; mean insertion 707.3 ps at SS with 218.5 ps of skew over
        7,299 registers; of 567 port registers, 27 lie over 30 ps from the
        mean at SS (-56.3 to +87.4 ps) and 3 at FF
01:19   global route ends with 61 overflows in 28 gcells (10 rounds of
        overflow removal) and the stage stops on them (section 3)
01:22   placement starts again at ``184607d``, with the sequencer spread
        over the height of the centre window
01:55   placed: setup +1.9 ps on ideal clocks, but the sequencer's cells
        lie at 130 to 160 um in the window; stopped in the tree stage
01:58   placement starts again at ``b65d08a``, the sequencer's cells spread
        evenly by rank in y
02:29   placed: setup +1.1 ps on ideal clocks
02:42   tree stage: setup +2.4 ps (SS), hold +2.7 ps (FF) after its
        repairs; mean insertion 705.0 ps at SS with 212.5 ps of skew; of
        568 port registers, 30 lie over 30 ps from the mean at SS (-57.9
        to +83.4 ps)
02:49   global route with no overflow (setup -124.7 ps at SS before its
        repair)
03:02   repair on the global routes: setup +15.1 ps (SS), hold +2.7 ps
        (FF), no overflow; 86 endpoints stay under the 25 ps hold margin;
        detailed route starts at fourteen threads
03:38   detailed route's first round: 17,131 markers (P20: 16,938)
======  =================================================================

2 Placement and tree
====================

The worst paths at placement are new. They run from the sequencer to the
columns' issue registers at both ends of the band: the node counter
(``u_sequencer/issue_activation_row``) through the early-fetch check and
``transform_issue`` to ``u_col7/activation_read_q`` (+2.0 ps) and to
``u_col0/activation_on_half`` through column 0's copy check (+2.6 ps), and
the launch queue's count through the queue's output multiplexer to
``u_col7/weight_row_q`` (+9.9 ps). All are met on ideal clocks.

The clock report now counts the port registers as sign-off counts them
(567 at ``core_clk``, the scan ports' registers included). The tree stage
balances the port registers on the ungated register tree (83 of 93 moved
there), but 27 of the 567 still lie over the specification's 30 ps at SS,
the worst ``u_col1/feature_read_q`` (+87.4 ps) and
``u_col2/write_out_marker`` (+80.7 ps), and three registers of the egress
at -32.5 ps. Which of them the tree stage could not move, and why, was not
read. The ECO rounds'
port-register balance now aims at 28 ps (``c8af354``), where it aimed at
45 ps for sign-off's 50.

3 Global route
==============

The first global route of P22 ended with congestion, and the stage stopped
before its repair::

    Total         16443127       2832269           17.22%             3 /  3 / 61
    [WARNING GRT-0115] Global routing finished with congestion.
    groute: 28 gcells over capacity

Every gcell over capacity lay at the band centre, between x = 593 and
620 um and y = 148 and 167 um, each over by one track: at the top of the
centre window that holds the sequencer and over the west edge of the edge
SRAMs next to it. The cell area of the sequencer and the edge store in
the placed database, in 10 x 10 um bins, shows why: the window's rows
between y = 110 and 150 um were full (68.4 um2 of sequencer cells in one
bin, with the edge store's cells beside them), and the rows from 70 to
110 um held almost nothing. The placement stage moves the sequencer into
the window in x only, scaled so that its order is kept, and the placer
had put it in the band's upper half. With the launch queue the sequencer
has 1,914 cells.

The first fix (``184607d``) scaled the middle 96% of the sequencer's
spread in y into the height of the edge SRAMs' stack (75.4 to 156.4 um)
and clamped the rest to it. Its placed database still had the cells at
130 to 160 um: the spread at global placement ran from 91.8 to 136.3 um,
but most cells lay in a narrow range at its top, which the linear scale
mapped to the top of the window. The tree stage was stopped. The second
fix (``b65d08a``) spreads the cells evenly by rank in y over the same
height, in their order. The sequencer's and the edge store's cell area in
the window (x = 580 to 620 um) by 10 um of height after placement:

==========  =====  =====  =====  =====  =====  =====  =====  =====  =====
y (um)      70     80     90     100    110    120    130    140    150
==========  =====  =====  =====  =====  =====  =====  =====  =====  =====
um2         19.5   40.4   34.4   39.6   38.2   87.0   112.4  65.3   26.3
==========  =====  =====  =====  =====  =====  =====  =====  =====  =====

The rows at 120 to 140 um also hold the edge store, which stays where the
placer puts it.

The placed top at ``b65d08a`` (``runs/top_placed_p22.png``, written by
``make top-image``) shows the sequencer in red over the full height of
the centre window, between column 3's SRAMs and the edge SRAMs.

.. image:: top_placed_p22.png
   :width: 100%

4 Not run yet
=============

At the time of writing, P22's detailed route runs. Its ECO rounds (three
since ``17e34ef``, with the port-register aim of 28 ps of ``c8af354``),
the final stage, the GDS and views, the own checks and the top's sign-off
run have not run, so nothing in this record yet shows whether the slew
pin and the port register that P20 missed are mended.
