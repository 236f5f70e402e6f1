strip-5: the reduced outline with the feature row spread over the core
======================================================================

In strip-3 and strip-4 the overflow sat in a column over the 60 um gap west of ``u_feat_peak``, where the labeler's
traffic between band B and band A crossed the feature row. Run strip-5 (flow of commit 7365f2b, four threads)
spreads the feature row over the core instead (``eco/strip_floorplan.tcl``): flush west, its east end 60 um short
of the core's east edge so that the record pins keep their way in, and three equal gaps of 159.25 um between the
macros. The soft blockages of the old gaps are removed, so the gaps take logic.

No final base database existed in this session, so the run started from the base's global placement (the database
``3_3_place_gp.odb`` of the base run of the same commit, RTL beb0778). ``eco/strip.tcl`` removes the same classes
of cells from it as from a final database. Only the gate sizes that the base's later repairs would have chosen
differ, and the reduced outline repairs its own placement anyway. Equivalence with the base netlist was not checked
on this run.

.. code-block:: text

   strip: 24518 filler, tap and diode cells removed
   strip: 20421 buffers removed, 131216 um2
   strip: depth 94.52 um, netlist area 768478 um2
   floorplan: at 0.48, band B 560.8 to 661.4, feature row 691.42 to 1088.92, band A 1118.9 to 1555.8
   strip floorplan: feature row gaps 159.25 um, east end 2406.98 um
   global_placement -density 0.66 ... -timing_driven      Took 1728 seconds
   placement repair: setup -0.281 ns on the calibrated estimate, worst u_label/free_after[6]
   clock balancing: 26 delay cells, branch means within 0.163 ns
   after the tree and its repair: setup -0.114 ns (worst u_label/ahead[3]), hold +0.100 ns

The outline check (``make outline`` on the floorplans of this run and of the base build of the same commit) passed:
204 north, east and west pins in place, 23 south pins in order, a strip of 94.52 um and a starting utilization of
48.06%.

Setup after the tree is the best of the reduced outline's runs (-1.10 ns in strip-4). Global routing still
overflowed:

.. code-block:: text

   met1            395505        247720           62.63%             2 /  1 / 447
   met2            459000        260826           56.82%             1 /  2 / 694
   met3            355494        194555           54.73%             4 /  1 / 979
   met4            221727         58561           26.41%             2 /  2 / 390
   Total          1431726        761662           53.20%             9 /  6 / 2510
   [INFO GRT-0018] Total wirelength: 7516804 um
   [ERROR GRT-0116] Global routing finished with congestion.

The base outline of the same commit routed 6,441,067 um without overflow at 40.94% of its resources (grt-9 repeated
in this session). The reduced outline needs 17% more wire on 11% fewer resources.

Where the overflow is (``congestion.rpt`` of the run, summed by 200 x 100 um window):

- 1,256 edges of overflow lie on edges without capacity over ``u_feat_area`` and ``u_feat_bbox``. With the gaps
  full, the router took nets straight over those macros.
- The rest lies in band A over its whole height, at x = 400 to 800 um and 1,000 to 1,200 um, north of the two
  western gaps. Of the nets on those edges, 6,326 belong to the labeler, 5,514 to the factorization unit and 2,940
  to the top level.

Placement (``scripts/unit_boxes.tcl`` on the repaired placement):

.. list-table::
   :header-rows: 1

   * - figure
     - strip-4
     - strip-5
   * - density of band A / band B
     - 0.719 / 0.760
     - 0.666 / 0.659
   * - labeler cells in band A / band B / gaps and the channel between the south macros
     - 16,798 in band A
     - 12,581 / 12,066 / 11,741
   * - factorization unit
     - band A
     - band A, but 2,598 cells of the reciprocal unit in the gap between ``u_feat_bbox`` and ``u_feat_peak``
   * - global routing overflow, use
     - 6,911, 60.77%
     - 2,510, 53.20%

.. image:: strip-5_rudy.png
   :alt: wire density estimate (RUDY) of strip-5 after the tree

The wide gaps took the merge stages and a third of the labeler, and overflow fell to 2,510 edges, but the labeler
still puts a third of its cells in band A. There it shares the western half with the factorization unit, and the
wire estimate shows the two densest areas of the block there. The south part of the channel
between ``u_line_labels`` and ``u_queue_lo`` stayed almost empty. At 48% the cells, the repair buffers included,
fill the block at about the placer's target everywhere, so there is no free area to move the labeler into, and
the block needs 17% more wire than the base.

Result: the fifth attempt (after strip-1 at density 0.50, strip-2 in the routability mode, strip-3 at 0.66 and
strip-4 without the base's buffers) also fails global routing. The reduced outline stays open with this run's
figure, and ``signoff/pending`` lists it.

Going on with the congestion
----------------------------

After strip-6 (``runs/strip-6.rst``) the reduced outline's flow takes this placement on to detailed routing with
its congestion (commit b38a977, ``GLOBAL_ROUTE_ARGS`` with ``-allow_congestion`` in ``eco/strip.mk``). The
repeat at four threads from the floorplan on gave the same placement and the same global routing, 2,510 edges
over capacity and 7,516,804 um of wire. The stage still stopped:

.. code-block:: text

   global_route -start_incremental
   global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
   [ERROR GRT-0116] Global routing finished with congestion.

The flow's incremental calls after its repairs take no arguments from ``GLOBAL_ROUTE_ARGS``. Since commit 58d1adb
the reduced outline's hook (``eco/strip_global_route.tcl``) adds ``-allow_congestion`` to every call of
``global_route``.
