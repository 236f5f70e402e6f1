spread-1: padding only the cells of crowded windows
===================================================

Pad-1 showed that padding every cell keeps the critical windows empty but spreads the labeler and costs setup. In
spread-1 the legalization after a repair pads only the cells that lie in a crowded window, a 100 x 100 um window
whose cells fill more than a limit of its area (``legalize_spread`` in ``flow/spread.tcl``). A cell that finds no
room with its padding is legalized without it. Global placement is pad-2's, which is the flow's placement without
padding (run at 4 threads), and the flow's own legalization after it runs without padding. Two limits were tried
in scratch work trees at 7 threads, w1 at 64% and w2 at 68%, on the flow of commit 24a1b7b (w2 differs from it only
by a comment).

Placement repair
----------------

The setup repair on the legal placement is the same in both, since it runs before the new legalization: 252 failing
endpoints, ending at -0.540 ns on its estimate with 10 endpoints left (worst ``u_label/ahead[5]``).

.. list-table::
   :header-rows: 1

   * - figure
     - w1 (64%)
     - w2 (68%)
     - route-13's placement
   * - crowded windows, padded cells
     - 1,046, 94,405
     - 340, 46,766
     - n/a
   * - max displacement
     - 232.2 um
     - 232.2 um
     - n/a
   * - setup, func, calibrated estimate
     - -1.368 ns, TNS -32.92 ns, 77 endpoints
     - -0.557 ns, TNS -1.68 ns, 9 endpoints
     - -0.71 ns
   * - fill, labeler 600,500 / 400,600 / factor 1,100,1,400
     - 0.70 / 0.67 / 0.68
     - 0.70 / 0.67 / 0.68
     - 0.73 / 0.70 / 0.71
   * - densest window, windows over 70%
     - 0.73, 80
     - 0.73, 68
     - 0.75, 128

At 64% almost every cell of the bands is padded, so nothing has room to spread into and setup suffers. At 68% the
crowded windows lose about 3 points and setup is better than route-13's, so ``flow/repair.tcl`` takes 68%.

Clock tree
----------

W2 first ran the same spreading after the tree's repair (commit 24a1b7b). After the tree and its repair 920
windows were over 68%, the legalizer padded 86,926 cells and moved cells up to 404 um, and setup fell to -13.61 ns
(TNS -7,381 ns). That stage was taken out again (commit 05b81a1), and w2's tree was built again with a plain
legalization:

.. code-block:: text

   clock balancing: 31 delay cells, branch means within 0.183 ns
   Took 406 seconds: repair_timing -setup_margin 0.05 -hold_margin 0.1 -repair_tns 100 ...
   worst slack max -0.65
   tns max -35.36

After the tree the windows are back at 0.76, 0.72 and 0.72, the densest at 0.81 and 661 windows over 70%, the
same as route-13's tree (0.76, 0.73, 0.74, 0.82 and 631). The tree and its repair add what the spreading removed.
In the labeler's window at (600, 500) the tree stage adds 350 um² of ``clkbuf_16`` leaf buffers, 82 um² of
``buf_16`` and 68 um² of ``buf_6``, and upsizes gates by about 90 um², about 6 points in all. Flip-flops take 16%
of that window and buffers of the repairs before the tree about 20%.

Global routing
--------------

The flow's global routing of w2's tree (plain legalization after the tree) stopped on congestion:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion.
   total overflow 4704 (max H 6, max V 9), wirelength 7,226,756 um

Band-5's tree, on route-13's placement without spreading, left 52 edges over in the same stage (route-11's record).
The grt round started from the congested routes with global-route parasitics and found setup at -6.337 ns (TNS
-605.6 ns, 795 endpoints), hold at ss -1.526 ns, 1,470 pins over the slew limit (worst 7.353 ns), 49 over the
capacitance limit (worst 842.8 fF) and 53 clock pins over 150 ps (worst 3,954 ps). Its result was lost with the
machine.

Clock tree with clkbuf_8 leaves
-------------------------------

W3 built w2's tree again with ``-sink_clustering_buffer sky130_fd_sc_hd__clkbuf_8`` and spread the windows over 72%
after the tree's repair with a bound of 20 um on the moves. The tree took the leaf buffer (CTS-0051), balancing
placed 31 delay cells within 0.165 ns and the repair took 605 s. The spreading found 462 windows over 72% and
padded 56,008 cells; 1,035 cells found no place within 20 um, and after their padding was dropped the legalizer
still failed on 592 cells, so the stage stopped. A second try with a bound of 50 um was lost with the machine
before it ended.

Result
------

Spreading after the placement repair empties the crowded windows by about 3 points and improves setup at that
stage, but the tree's stage fills them again, and the moved cells lengthen the nets so much that global routing
overflows where the plain flow did not. Spreading is taken out of the flow (commit 5c3cd01), and the placement
target goes to 0.55, which band-6 showed keeps the labeler's windows emptier through the tree.
