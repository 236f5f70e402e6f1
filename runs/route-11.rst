route-11: the base of ff3eafe routed from band-3's placement
==========================================================

Global routing first
--------------------

Band-3 (``runs/route-10.rst``) left 506 edges over after its 30 extra iterations, 167 of them on met3 and 97 on
met1, with band B holding the labeler at about 72% of its area after the placer's repairs (x = 100 to 2,000 um)
and band A at about 65%. The met1 reserve of 30% moves the labeler's short connections off met1 onto met2 and
met3, which the reduced outline had already shown (run strip-18). Band-3's and band-4's trees were routed globally
again with met1 keeping 20% of its tracks (``make VARIANT=base NUM_CORES=4 grt`` in their work trees, from 11:20
UTC, nothing else changed):

.. code-block:: text

   band-3m1
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            527619        255325           48.39%             0 /  0 /  0
   met2            523500        208379           39.80%             0 /  1 /  9
   met3            404339        167068           41.32%             2 /  0 / 114
   met4            253783         32466           12.79%             0 /  1 /  1
   Total          1709241        663238           38.80%             2 /  2 / 124

.. list-table::
   :header-rows: 1

   * - global routing overflow
     - met1 reserve 30%
     - met1 reserve 20%
   * - band-3 (band A at 48%, density 0.60)
     - 506 edges
     - 124 edges
   * - band-4 (band A at 46%, density 0.55)
     - 497 edges
     - 93 edges

The congestion reports after 25 and 30 extra iterations list under ten spots each, all at y = 400 to 500 um and x
= 0 to 700 um, which is the port-0 edge of ``u_line_labels`` with its met4 pins. The overflow left is the pin
access of the line memory, which the detailed router resolves with the pin shapes in view, so the flow now passes
global routing's overflow on (``-allow_congestion`` in ``flow/route.mk``, ``ALLOW_OVERFLOW=1`` for the grt round)
and judges the layout by the detailed router's violations.

Band-3 has the better timing of the two (-1.09 ns against -2.05 ns after the tree), so its placement is the one
routed: the flow's settings are now band A at 48% (``BAND_A_UTILIZATION`` in ``flow/floorplan.mk``), the step bound
of 1.02 with repairs at overflows of 0.64 and 0.40 (``flow/place.mk``) and the met1 reserve of 20%
(``flow/global_route.tcl``). Placement and the tree were made at seven threads, routing at 14.

The first start stopped in the flow's global-routing stage after 10 minutes: the routing with congestion allowed
ended with 124 edges over as in band-3m1, but the stage's later incremental routing (after its power recovery) takes
no such flag and failed with ``GRT-0116``. The stage now writes its database right after the first routing when
congestion is left (``GENERATE_ARTIFACTS_ON_FAILURE``), and the grt round does the rest; the second start followed
at 11:52 UTC.

The second start reached the grt round, whose repairs took setup on global-route parasitics from -1.119 ns (158
endpoints) to -0.117 ns on their estimates; its legalization moved one cell by 463.5 um, and global routing of the
repaired netlist left 122 edges over. The antenna repair's own incremental routing then stopped on the congestion
(``GRT-0232``) in its second iteration. The round now passes ``-allow_congestion`` to the antenna repair when the
outline goes on with its overflow, and the third start, at 12:33 UTC, repeats the round.
