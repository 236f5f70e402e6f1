route-17: the base of e22fa77, stopped after placement
======================================================

Route-17 lays out the base with the RTL of commit e22fa77, whose labeler marks the ended swath's labels so that the
swath done event waits for no record of the next swath (review rows H4 and J1 to J4). It ran ``make grt
NUM_CORES=11`` from a clean build folder on the flow of route-16.

Synthesis gives 107,264 cells (route-16 106,377) and, with the scan flops, 799,119 um² of standard cells, 42.62% of
the frozen outline (``flow/utilization.tcl``). The chains hold 10,591 flip-flops, 1,324 in each chain but one, with
nine lockup latches.

.. code-block:: text

   utilization: netlist 799119 um2, core 2471.12 x 1544.96 um, SRAMs and halos 1942752 um2, free 1875030 um2
   utilization: 42.62%
   [INFO GPL-0107] Timing-driven: repair_design delta area: 161177.438 um^2 (+18.33%)
   max displacement          446.6 u                (detailed placement)
   [INFO RSZ-0094] Found 1160 endpoints with setup violations.
          0* | ... |   -2.405 |     -206.5 |     -630.7 |   1160 | u_label/ending\[232\]$_DFF_PN0_/D
      final | ... |   -1.760 |     -178.2 |     -110.9 |    485 | u_label/free_after\[5\]$_DFF_PN0_/D
   worst slack max -1.94                            (route-16 -0.55)

The placement repair left -1.94 ns, against -0.55 ns for route-16, and the clock-tree stage's repair stalled at
-1.65 ns, so we stopped the run there. Every endpoint among the worst thirty lies in the label bookkeeping
(``ending``, ``free_after``, ``touched``, ``owner``, ``old_min_area``, ``op_old``, ``op_engine``) or in the new marks
(``swath_labels``). The worst path runs from ``window2`` through the decision to ``ending[232]``, with 2.45 ns of
placement buffers and wire buffers on long nets before the repair.

The marks of e22fa77 were loaded from ``owner_next``, the decision's next-state cone, through 256 multiplexers
selected by ``boundary && d_eos``, which is itself formed from the decision. That adds 256 loads on each of those
nets in the one cycle that already sets the label paths. Commit 10dd317 takes the marks from the registered
``owner`` in the cycle after the swath end, selected by the registered ``ev_swath_end``. ``owner`` holds exactly what
``owner_next`` gave, so the ports behave as before (the bench passes 16 of 16 items on both), and route-18 runs that
RTL. The 256 flops still add to the bookkeeping's area, and route-15 (-1.32 ns) shows how much the placement alone
can move these paths, so route-18 is the measure of the change.

Not run: the clock-tree stage to its end, the grt round, and everything after.
