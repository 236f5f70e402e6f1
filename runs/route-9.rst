route-9: detailed routing of route-8's global routing
=====================================================

Run route-9 is ``make VARIANT=base NUM_CORES=14 route`` on commit 169295d, on route-8's databases (RTL fdb5637),
whose detailed routing had died with the session that started it. The floorplan stage ran first, because comments
in ``flow/pdn.tcl`` had changed, and wrote a ``2_floorplan.odb`` with the same SHA-256 (``1590c609...``), so
placement, the tree, global routing and the grt round did not run again. Detailed routing started from route-8's
``5_1_grt.odb`` (``edd80445...``) at 23:14 UTC.

At the same thread count the router repeated route-8 exactly, then stalled:

.. code-block:: text

   iteration   0       1      2      3      4      5     6     7     8     9    10   11   12   13   14   15
             130568  89347  86103  35189  16433  9631  6628  4952  3640  2755  1475  947  793  569  538  498
   iteration  16   17    18   19   20   21   22   23   24   25   26
             474  1740  932  603  465  318  307  306  302  302  302

We stopped it at 03:04 UTC in iteration 27, after 3 hours 50 minutes, since it had not moved for four
iterations. No routed database exists.

Cause
-----

Every violation left after iteration 25 (302: 203 shorts and 97 spacing violations on met1 and met2, 2 cut
spacings) lies in one box of 125 x 60 um in band A, x = 1,112 to 1,238 um and y = 1,334 to 1,394 um. The nets are
the factor's operand selects and their buffers (``u_factor/m0_b_select[4]``, ``u_factor/_10221_`` and repair
buffers of ``u_factor``). A scratch count on the grt round's database gives the window x = 1,100 to 1,250 um,
y = 1,300 to 1,400 um 1,379 cells (983 of them in ``u_factor``), 11,171 um² of cells in 15,000 um² (74%) and 8,948
pins, where the placer's target is 0.60.

That cluster is what global placement left when it diverged and fell back to an overflow of 0.19
(``runs/route-8.rst``). A count of the clock tree's database by band (same scratch script, cells by their origin)
shows why it could not spread:

.. list-table::
   :header-rows: 1

   * - after the tree, route-8
     - band A (1,052 to 1,556 um)
     - band B, west gap and east bay
   * - cell area
     - 785,500 um² in 1,238,000 um² (0.63)
     - 306,900 um² in 595,600 um² (0.52)
   * - labeler, merge stages excluded
     - 129,000 um², with 1,017 of the 1,027 per-label state flops (``owner``, ``touched``, ``ending``, ``old``)
     - 202,000 um²
   * - scoring
     - 229,600 um²
     - 30,500 um² in the east bay

Counting the labeler's state in band A with band B, band B's own logic comes to 360,000 um² after the tree
(410,000 um² with the top-level buffers placed there), 0.61 to 0.69 of its area, about the placer's target of
0.60. The 82 failing endpoints of route-8 in the labeler's
``ending`` and ``touched`` flops belong to the state in band A.

Follow-up
---------

The first reading was that band B had no room for its own logic at the target of 0.60, so that the placer pushed
the labeler's state into band A and could not spread. Run place-11 raised the target to 0.66 on commit 5d8cbc8 and
did not bear this out (``runs/place-11.rst``): the state stayed in band A and global placement diverged again.
