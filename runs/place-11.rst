place-11: the base placed at a target density of 0.66
=====================================================

Run place-11 is ``make VARIANT=base NUM_CORES=14 grt`` on commit 5d8cbc8 (RTL fdb5637), which raised the placer's
target density from 0.60 to 0.66. It tested the reading of run route-9 that band B had no room for its own logic at
0.60, so that the labeler's per-label state was pushed into band A and global placement could not spread. The
floorplan was route-8's (same SHA-256), so the run started at global placement at 03:05 UTC and stopped in global
routing at 04:00.

Global placement diverged again, about 15 iterations after its second timing-driven repair, as in route-8:

.. code-block:: text

   [INFO GPL-0101]    Iter: 446, overflow: 0.193, keep resizer changes at: 1, HPWL: 3793983234
   [WARNING GPL-0323] Divergence detected between consecutive iterations
   [WARNING GPL-0999] Revert to iter:  454 overflow: 0.198 HPWL: 3536821557
   [INFO GPL-1014] Final placement area: 1055132.73 (+21.48%)

The overflow fell to 0.171 at iteration 460 and the wirelength then tripled within 20 iterations, so the
divergence is the placer's own numerics after the repair changed its cells, not a lack of room. Global routing
failed after its 30 extra iterations:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            445541        235880           52.94%             1 /  1 / 29
   met2            514371        235176           45.72%             1 /  2 / 41
   met3            396718        190602           48.04%             2 /  1 / 287
   met4            249222         51855           20.81%             1 /  1 / 27
   [ERROR GRT-0116] Global routing finished with congestion.

.. list-table::
   :header-rows: 1

   * - figure
     - route-8 (0.60)
     - place-11 (0.66)
   * - global placement
     - diverged, back to overflow 0.190
     - diverged, back to overflow 0.198
   * - per-label state flops in band A (of 1,027)
     - 1,017 (after the tree)
     - 1,017 (after the placement repair)
   * - densest 150 x 100 um window, cells by origin
     - 0.82 in band B (grt round's database)
     - 0.79 in band B (placement repair's database)
   * - setup after the placement repair, estimates
     - n/a
     - -0.051 ns, 4 endpoints
   * - global routing overflow
     - 0 edges (27 extra iterations)
     - 384 edges, failed

Before the tree band B between the rows held its cells at 0.59, the west gap at 0.34 and the east bay at 0.12
(scratch count on the placement repair's database). The state flops stay just north of the feature row, next to
their own logic (``u_label/ending[100]`` at x = 259 um, y = 1,088 um, most of its inputs and loads within 15 um), so the
placer keeps the whole per-label block in band A by its connections, whatever the target. The overflow lies at
x = 700 to 800 um over band A's south half and in band B at x = 1,300 to 1,400 um.

The reading of route-9 is not borne out, and the target goes back to 0.60. The causes left open are the
placer's divergence after its second timing-driven repair, probed below, and the per-label block north of the
feature row, which was not tried.

Probe: a smaller placement step
-------------------------------

A probe ran global placement alone on the same floorplan with the Nesterov step bound ``MAX_PLACE_STEP_COEF`` at
1.02 instead of the flow's default of 1.05 (the flow's placement targets run on the command line in a scratch work
folder, commit d520b0a, target density 0.60). It needed 1,695 iterations against about 550, took 37 minutes, and
reached an overflow of 0.0999 without a divergence warning. The wirelength still jumped right after the second
timing-driven repair, as in place-11:

.. code-block:: text

   iteration    1170       1190       1230       1390       1550       1695
   overflow     0.1971     0.2076     0.2439     0.2046     0.1589     0.0999
   HPWL         3.58e+06   4.18e+06   1.34e+07   1.54e+07   2.76e+07   2.74e+07

So the jump follows the second timing-driven repair (2,595 buffers here, 2,248 in place-11, inserted at
an overflow of about 0.19), whatever the step, and the finished placement has 7.7 times the wirelength it had before that repair. The
probe's placement was not taken further. The next placement should keep the second repair's changes out of the
placer (virtual repair at that point) rather than change the step.
