route-10: the base of ff3eafe through global routing
====================================================

Run route-10 is ``make VARIANT=base NUM_CORES=8 grt`` on the flow of commit 1994d16, unchanged through e71e5aa (RTL ff3eafe, outline sized from its
netlist, placement as in route-8: default Nesterov step and both timing-driven repairs). It started at 06:57 UTC
and stopped in global routing at 07:54.

.. image:: route-10_placed.png
   :alt: cells after the placement repair, run route-10

Placement diverged as in every run with the default step (``runs/place-12.rst``) and came back to iteration 459 at
an overflow of 0.189, with 22.83% of area from the two repairs. The placement repair left -0.375 ns on 8 endpoints
on its own estimate (``u_label/free_after``), and the placement check's report read +0.660 ns with no failing
endpoint. After the clock tree the flow's repair reported -0.66 ns setup and +0.10 ns hold.

Global routing failed after its 30 extra iterations:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            454705        268490           59.05%             3 /  1 / 810
   met2            523500        280084           53.50%             1 /  2 / 2003
   met3            404058        190139           47.06%             4 /  0 / 1188
   met4            253658         57960           22.85%             1 /  2 / 1296
   Total          1635921        796673           48.70%             9 /  5 / 5297
   [ERROR GRT-0116] Global routing finished with congestion.

The congestion report after 10 extra iterations lists 2,199 edges, 1,760 of them horizontal. 1,571 lie at x = 700
to 900 um, and 1,855 at y = 900 to 1,500 um: band A over ``u_feat_bbox``, where the diverged placement leaves the
labeler's per-label block, and the feature row's top beneath it. Route-8's placement of the old netlist in the old
outline, with the same recipe and the same split of the labeler, had routed without overflow after 27 extra
iterations, so the base is at the edge of routability in either outline.

.. list-table::
   :header-rows: 1

   * - figure
     - route-8 (fdb5637, old outline)
     - route-10 (ff3eafe, new outline)
   * - placement
     - diverged, overflow 0.190
     - diverged, overflow 0.189
   * - setup after the tree, flow's repair
     - n/a
     - -0.66 ns
   * - global routing overflow
     - 0 edges (27 extra iterations)
     - 5,297 edges, failed

Together with probe-15, where the converged placement puts the whole labeler into band B and global routing
overflows there instead, this says that the labeler lacks room wherever it goes. Band B takes what band A leaves,
and band A is sized from its own logic at 42%.

Band trials
-----------

Two runs sized band A at 46% (``BAND_A_UTILIZATION=0.46`` with ``flow/floorplan.tcl`` of commit bb9af14), which
gives band B 41 um more height (465.6 to 649.7 um, feature row 679.70 to 1,077.20 um, band A 1,107.2 to 1,564.0
um), in scratch work trees of e71e5aa, ``make VARIANT=base NUM_CORES=7 grt`` each, side by side from 08:00 UTC:

.. list-table::
   :header-rows: 1

   * - figure
     - band-1: route-10's placement
     - band-2: step bound 1.02, repairs at 0.64 and 0.40
   * - global placement
     - diverged, overflow 0.192, +22.26% area
     - converged, overflow 0.1009, +18.15% area
   * - setup after the placement repair, its estimate
     - n/a
     - -1.830 ns, 8 endpoints (``u_label/ahead``)
   * - setup after the tree, flow's repair
     - -1.02 ns
     - -1.65 ns
   * - global routing overflow (met1, met2, met3, met4)
     - 8,263 (1,858, 3,909, 1,179, 1,317), failed
     - 950 (196, 329, 265, 160), failed

With the converged placement the taller band B cut the overflow from 7,675 edges in the report after 20 extra
iterations of probe-15 (one repair, stopped) to 950 at the end, and the
overflow left sits in one spot: 297 of the 500 edges of the congestion report after 10 extra iterations lie at x =
600 to 700 um and 273 at y = 400 to 500 um, at the north-east corner of ``u_line_labels`` where band B meets the
west gap and the line memory's port-0 pins. The diverged placement gains nothing from the taller band, because it
keeps the per-label block in band A. The setup miss of the converged placement is the x+2 code lookup of
``runs/place-12.rst``.

Two more runs followed from 09:27 with the converged placement (step bound 1.02, repairs at 0.64 and 0.40):
band-3 with band A at 48% (band B 465.6 to 670.4 um, 204.8 um high) and the target density at 0.60, and band-4
with band A at 46% and the target density at 0.55.

.. list-table::
   :header-rows: 1

   * - figure
     - band-2 (46%, 0.60)
     - band-3 (48%, 0.60)
     - band-4 (46%, 0.55)
   * - setup after the tree, flow's repair
     - -1.65 ns
     - -1.09 ns
     - -2.05 ns
   * - global routing overflow
     - 950 edges
     - 506 edges
     - 497 edges
   * - of which met1, met2, met3, met4
     - 196, 329, 265, 160
     - 97, 106, 167, 136
     - 83, 104, 220, 90

Each step of room halves the overflow, and what is left still gathers at the north-east corner of
``u_line_labels`` (x = 500 to 700 um, y = 400 to 600 um in the congestion reports). None of these runs routed, so
neither the step bound nor the band sizing is committed as a setting. The next trials are a band B sized for the
labeler at the utilization that routes, with its traffic to the line memory spread along that memory's whole port-0
edge, and then detailed routing of the first placement that routes globally.
