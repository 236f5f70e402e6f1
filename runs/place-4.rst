place-4: Booth synthesis without the inner ABC pass, and setup repair on the legal placement
=============================================================================================

Netlist of commit e561d53 (RTL of beb0778 synthesized with ``SYNTH_ARGS = -noabc`` and Booth operators: 103,779
cells, 768,478 um² with scan flip-flops), global placement at six
threads with timing-driven placement, 45 minutes. The flow of that commit gave each merge stage an inclusive region
above its memory's port-0 edge; the placer ignored the regions (its result equalled a run without them to the last
digit of wire length at iteration 304), so the merge stages were placed like any other logic.

.. code-block:: text

   SUMMARY mode func corner ss WNS -5.347 ns TNS -36.515 ns failing endpoints 45
   SUMMARY mode shift corner ss WNS 16.095 ns TNS 0.000 ns failing endpoints 0
   utilization: 41.93%

The merge-stage, moments and scoring paths of run place-3 are gone. What was left were single nets that the placer's
repair had sized while the cells were still spread, for example on the multiplier path:

.. code-block:: text

   1  0.122  2.821  2.305  11.061 v u_factor/u_mult1/_7133_/Y (sky130_fd_sc_hd__nand3_1)
   2  0.152  2.140  1.734  14.326 ^ u_factor/u_mult1/_7149_/Y (sky130_fd_sc_hd__nand2_1)

Fix
---

The flow's slew and load repair and legalization (``3_4_place_resized``, ``3_5_place_dp``: 606 slew violations,
527 cells resized, 555 buffers) followed by a setup repair on the legal placement (``flow/repair.tcl``):

.. list-table::
   :header-rows: 1

   * - step
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
   * - global placement
     - -5.347
     - -36.5
     - 45
   * - slew repair and legalization
     - -1.727
     - -7.3
     - 12
   * - setup repair, 4 passes, 0.05 ns margin
     - -0.789
     - -2.4
     - 7
   * - setup repair, 20 passes, 0.1 ns margin, all failing endpoints (committed)
     - -0.567
     - -1.1
     - 3

The three endpoints left are ``u_factor/u_mult1/product_sum[27]``, ``product_sum[25]`` and ``product_carry[26]``:
the previous product fed back through the factor's operand select into the multiplier's Booth rows, with about
3 ns of wire buffers between the select in the factor and the array in ``ddp_mult``. Shift mode has 19.0 ns of slack.

Where the merge stages went: area and peak lie above their port-0 edges, bbox 35 um south of the feature row and sum
east of it (the floorplan check prints both as open). None of their paths fails.

.. image:: place-4.png

Not run: hold, the clock tree, global routing. This placement used six threads; run place-5 repeats it from the
committed flow at eight, the count that ``make`` and CI use.
