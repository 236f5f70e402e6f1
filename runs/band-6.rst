band-6: target density 0.55 against the fill that the repairs leave
=====================================================================

Route-13's routing windows fill from about 0.62 after global placement to 0.77 after the grt round
(route-13's record). The global placer's own timing-driven repair raised its target from 0.60 to 0.686, so the
bands were placed at nearly 0.69 before the placement repair and the tree's repair added their area. Band-6 starts
the placer at 0.55, so that it ends near 0.63 after its own repair, and changes nothing else: route-13's floorplan
(band A at 52%), the flow of commit 6889c13 with ``PLACE_DENSITY = 0.55`` in a scratch work tree, placement at 8
threads.

.. code-block:: text

   [INFO GPL-0107] Timing-driven: repair_design delta area: 153100.766 um^2 (+17.65%)
   [INFO GPL-0110] Timing-driven: new target density: 0.63348913
   [INFO GPL-0107] Timing-driven: repair_design delta area: 7408.639 um^2 (+0.73%)
   [INFO GPL-0110] Timing-driven: new target density: 0.6375293
   Took 1880 seconds: global_placement -density 0.55 ...

Cell fill of the same 100 x 100 um windows as in route-13's record (probe script, not part of the flow):

.. list-table::
   :header-rows: 1

   * - database
     - labeler (600, 500)
     - labeler (400, 600)
     - factor (1,100, 1,400)
     - densest window
     - windows over 70%
   * - global placement, band-6 (route-13)
     - 0.54 (0.63)
     - 0.58 (0.61)
     - 0.58 (0.63)
     - 0.66 (0.70)
     - 0 (0)
   * - legalized
     - 0.56 (0.63)
     - 0.60 (0.63)
     - 0.59 (0.66)
     - 0.68 (0.70)
     - 0 (2)
   * - placement repair
     - 0.66 (0.73)
     - 0.70 (0.70)
     - 0.63 (0.71)
     - 0.75 (0.75)
     - 33 (128)

Setup after the placement repair is -0.66 ns on the calibrated estimate, against -0.71 ns for route-13's placement,
so the lower target cost no timing at this stage.

The clock tree's setup repair, which took 371 s on route-13's placement and ended at -0.225 ns, held at -0.592 ns on
288 endpoints (worst ``u_label/ahead[0]``) for most of its 2,066 s on this placement and ended at -0.572 ns on 17
endpoints. After the tree's stage the flow's estimate gives -0.82 ns (TNS -9.33 ns), against -0.41 ns for route-13's
placement (run band-5), and the windows hold 0.68, 0.73 and 0.67 (route-13 0.76, 0.73 and 0.74), with 270 windows
over 70% against 631 and the densest still at 0.82.

Result: a lower target keeps the labeler's and the factor's windows up to 8 points emptier through the tree, but
setup after the tree is 0.41 ns worse, as in run band-4 on a lower band B. A lower target alone trades the routing
windows for timing, so ``flow/place.mk`` keeps 0.60. What band-6 shows is where the area comes from: the repairs
after legalization add 8 to 13 points in the windows on the labeler's and the factor's critical paths, so a bound on
that area where it lands is the next change to try, not a global target.

The run was in the flow's global route when its machine was shut down, so it has no global-route figure and its
databases were lost with the machine.
