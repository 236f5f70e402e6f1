strip-3 and strip-4: the reduced outline at a placement density of 0.66
======================================================================

Run strip-3 built the reduced outline from route-2's final database (RTL beb0778, flow of commit 37d2e3f) with the
placer's target density raised to 0.66, since at 48% the bands hold their logic at about 0.62 once the placer's
repair buffers are in. It failed in global routing with more overflow than strip-1 at 0.50:

.. code-block:: text

   met1            395840        270206           68.26%             3 /  1 / 2484
   met2            459505        302847           65.91%             2 /  3 / 1905
   met3            355846        216629           60.88%             4 /  1 / 1848
   met4            222565         75688           34.01%             1 /  2 / 619
   Total          1433756        865370           60.36%            10 /  7 / 6856
   [ERROR GRT-0116] Global routing finished with congestion.

The overflow sat in a column from x = 1,000 to 1,600 um over the whole height, over ``u_feat_peak``, the gap west of
it and ``u_queue_lo``. The bands came out at 0.712 (band A) and 0.813 (band B), above the target, with the labeler
across both again (16,761 cells in band A).

The wire demand explains more of it than the density. Global routing needed 865,000 track lengths against 659,000
for the base outline in run grt-8, on 7% less area. Summed half-perimeters of the nets, by unit, after the tree:

.. list-table::
   :header-rows: 1

   * - nets
     - strip-3
     - place-10 (base outline)
   * - top level (between units and repair buffers)
     - 15,885 nets, 1.28 m
     - 10,131 nets, 0.85 m
   * - ``u_label``
     - 34,363 nets, 1.30 m
     - 35,353 nets, 1.29 m
   * - ``u_factor``
     - 32,413 nets, 0.83 m
     - 32,846 nets, 0.85 m

The units' own wire is the same in both outlines. The extra half million micrometres are top-level nets, most of
them through the 23,810 repair, hold and SRAM pin buffers that ``eco/strip.tcl`` carried over from route-2. Those
buffers were placed for the base's layout and string the reduced outline's nets along the base's paths.

Fix (commit d6cc6ca): ``eco/strip.tcl`` removes those buffers together with the clock tree, keeping any buffer that
drives a port, and the reduced outline buffers its own placement. The logic and the chains are unchanged, so the
equivalence and pin-order checks of the ``[frozen]`` table still apply.

Run strip-4 (flow of commit f11d99e) removed them, 163,776 um² in all, and failed the same way:

.. code-block:: text

   strip: 23810 buffers removed, 163776 um2
   repair_design  final |  +1.8% | 5010 resized | 2401 buffers | 2394 nets repaired
   after the tree (calibrated estimate): setup -1.10 ns, TNS -159.2 ns, hold +0.10 ns
   clock balancing: 16 delay cells, branch means within 1.327 ns
   Total          1433355        871058           60.77%             9 /  7 / 6911

The top-level nets came back to 15,375 with 1.28 m of half-perimeter: the reduced outline's own repair puts in as
many buffers between units as the ones removed, because its units stand further apart than in the base outline.
Band A came to 0.719 and band B to 0.760, the labeler again across both (16,798 cells in band A), and setup after the
tree was 1.10 ns short on the estimate against 0.12 ns in the base outline. The removal stays, since buffers placed
for the base have no place in the reduced outline, but it is not the cause.

What is left is the floorplan itself. At 48% the band between the macro rows is 100 um high and the labeler, which
needs about twice that area, sits on both sides of the feature row, so its traffic crosses the row through three
60 um gaps and met4. A different arrangement of the feature memories for the reduced outline (for example a 2 by 2
block beside the east bay, with the labeler in one region west of it) is the next step and was not tried in this
session. The reduced outline is not routed and not signed off.
