pad-1 to pad-4: cell padding against the fill that the repairs leave
=====================================================================

Route-13 left every violation of the detailed router in windows whose cells fill 74 to 80% of their area, and the
fill grows by 7 to 13 points in the repairs after global placement (route-13's and band-6's records). The machine
that held ``build/`` had been replaced, so these runs started from synthesis of ff3eafe on a clean checkout (commit
0f0e655, synthesis, floorplan and its checks in about four minutes at eight threads). Four trials padded cells by one
site on either side, which the flow had never done (``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT`` and
``CELL_PAD_IN_SITES_DETAIL_PLACEMENT`` at the platform's 0):

.. list-table::
   :header-rows: 1

   * - run
     - global placement
     - legalizations
     - where
   * - pad-1
     - padded
     - padded (the flow's and ``flow/repair.tcl``)
     - commit 381422d, main build, 6 threads, tree at 8
   * - pad-2
     - not padded
     - padded
     - scratch work tree, 4 threads
   * - pad-3
     - padded, routability-driven
     - padded
     - scratch work tree, 4 threads
   * - pad-4
     - pad-1's
     - not padded
     - scratch work tree, 4 threads

Results
-------

Window fill is the cell area (taps excluded) of 100 x 100 um windows, by the probe script of route-13's record.
Setup is the flow's estimate at ss in the ``flow`` mode unless noted.

.. list-table::
   :header-rows: 1

   * - figure
     - pad-1
     - pad-2
     - route-13's placement
   * - placer's repair (``GPL-0107``)
     - +20.65%, then +4.72%
     - +16.68%, then +1.24%
     - +16.7%
   * - placer's final target (``GPL-0110``)
     - 0.765 (of padded area)
     - 0.686
     - 0.686
   * - fill after global placement (labeler 600,500 / 400,600 / factor 1,100,1,400, densest)
     - 0.58 / 0.58 / 0.50, 0.69
     - 0.63 / 0.62 / 0.64, 0.70
     - 0.63 / 0.61 / 0.63, 0.70
   * - flow's legalization, max displacement and HPWL
     - 470.6 um, +10%
     - 459.1 um, +18%
     - n/a
   * - setup repair on the legal placement
     - 1,492 endpoints, ends at -1.828 ns
     - 548 endpoints, ends at -0.738 ns
     - n/a
   * - legalization after that repair
     - max displacement 246.5 um, -2.86 ns
     - failed (``DPL-0036``, two ``u_label/read_group`` flip-flops)
     - n/a
   * - fill after the placement repair, windows over 70%
     - 0.68 / 0.65 / 0.51, 0.71, 4
     - n/a
     - 0.73 / 0.70 / 0.71, 0.75, 128
   * - setup, func mode, calibrated estimate (``flow/report.tcl``)
     - -0.972 ns, TNS -24.52 ns, 130 endpoints
     - n/a
     - -0.71 ns
   * - setup after the tree and its repair
     - -5.04 ns, TNS -1,468.95 ns
     - n/a
     - -0.41 ns (band-5)
   * - fill after the tree, windows over 70%
     - 0.70 / 0.68 / 0.54, 0.76, 160
     - n/a
     - 0.76 / 0.73 / 0.74, 0.82, 631

Pad-3 (routability-driven global placement on top of pad-1's padding) ran its placer for 2,271 s to the same
target as pad-1 and then failed the same way as pad-2 in the legalization after the setup repair, on ``u_score``
cells. Pad-4 took pad-1's global placement and legalized without padding (max displacement 454.3 um, HPWL +6%); its
setup repair found 1,394 failing endpoints, and it was stopped when pad-1's tree showed the outcome.

Cause
-----

Padding in global placement does what it should for the fill: the windows on the critical paths stay at 0.50 to
0.68 through the placement repair, against 0.70 to 0.73. But the placer spreads the whole netlist, including band B
east of x = 2,000 um, which route-13 left nearly empty, and the labeler's paths lengthen with it. The tree's repair
started at -3.958 ns on 1,792 endpoints. Its worst path runs from ``u_label/feature_addr[1]`` to
``u_label/old_min_area[8]`` through 15.1 ns of logic, with a ``nor2_1`` at 1.196 ns of slew on the way:

.. code-block:: text

   2  0.037  0.890  0.843  10.996 v u_label/_23789_/Y (sky130_fd_sc_hd__nand3_1)
   2  0.040  1.196  1.312  12.308 ^ u_label/_23790_/Y (sky130_fd_sc_hd__nor2_1)
   ...
   -3.958   slack (VIOLATED)

The repair took 1,388 s and its final legalization moved cells up to 114 um, so setup ended at -5.04 ns. The clock
tree itself was sound: branch means within 0.148 ns with 25 delay cells, insertion about 7.9 ns.

Padding only in the legalizations keeps the placement compact, but the flow's legalization then moves cells up to
459 um and adds 18% of wire length, and the tighter legalization after the setup repair found no room for some
cells at all.

Result: padding every cell trades the routing windows for about 4.6 ns of setup and is taken out of the flow
(commit 4933368). What the trials show is that the crowding is local: a handful of windows on the labeler's and
the factor's paths, not the bands. The next trial pads only the cells of crowded windows at each legalization after
a repair (run spread-1). Nothing of these runs was routed.
