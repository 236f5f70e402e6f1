route-13 and signoff-11: the first routed base of the repaired RTL
====================================================================

Route-12's detailed routing stopped with the machine during iteration 24 and left no database. Route-13 takes its
grt round's database as it was (band-5's placement and tree, band A at 52%, placement at 6 threads) and routes it
again at 14 threads with the flow of commit f2d71a5, in which two settings of ``flow/route.mk`` changed:

- Detailed routing ends with iteration 23 (``DETAILED_ROUTE_END_ITERATION``). Route-12 had stalled at 396 and 395
  from iteration 22 on, and iteration 23 alone took 30 minutes.
- No antenna round right after detailed routing (``SKIP_ANTENNA_REPAIR_POST_DRT``). The flow's round calls the
  router again with the same schedule, and with violations left it would have run every iteration a second time.
  The post-route round repairs antennas with its routing of the changed nets.

Then ``make ECO_ROUND=0 eco`` handed the final database on without the post-route round, which takes two to three
hours on this block, and signoff-11 judged it (``RECORD=1 NUM_CORES=4 scripts/signoff.sh base``, signoff 1.6d, on
the work tree of commit 2369ffe, whose changes after f2d71a5 touch only the reduced outline).

Detailed routing
----------------

The router repeated route-12 exactly, iteration for iteration, as the same database at the same thread count
should:

.. code-block:: text

   133762 94920 91568 33710 15080 9022 6670 5408 4121 3627 2240 1806 1379 1271 1167 1051 1027 2759 973 764 636 467 396 395
   [INFO DRT-0267] cpu time = 14:06:40, elapsed time = 02:47:12, memory = 7070.22 (MB), peak = 8584.01 (MB)

The 395 violations are 265 shorts and 130 spacing violations, in the same windows as route-12's report after
iteration 20:

.. list-table::
   :header-rows: 1

   * - window (x, y in um)
     - violations
     - logic
   * - 600-700, 500-600
     - 149
     - labeler
   * - 1,100-1,200, 1,400-1,500
     - 70
     - factor
   * - 400-500, 600-700
     - 69
     - labeler
   * - 600-700, 600-700
     - 52
     - labeler
   * - others
     - 55
     - labeler and factor next to the windows above

The flow's antenna check after routing found 161 nets (201 pins) over the ratio. Filler cells, the final report and
the GDS followed without error (``make final``).

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL ddp (not signed off): 22 passed; failed: drc, lvs, clocks; open: routing, antenna, slack,
   electrical; not applicable: frozen, rebuilt, levels, faults, record

Passed: lock, design, bench, size, coverage, grid, structure, crossings, placement, equivalence (6 of 6, with
``scan_en`` and ``test_mode`` at 0), macros, parasitics, corners, the 24 gate-level items, exceptions, constrained,
SDC, power, mutants, static IR drop (0.57% on VDD and 0.54% on VSS against 3%), RTL and goals. Of the project's own
scripts the scan shift simulation (10,333 flip-flops in 8 chains), the four-state reset check, the idle power (2.755
mW against 112.687 mW of standard cells, 2.4%) and the floorplan check passed.

What failed, each now a row of ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - item
     - signoff-11 (route-13, no post-route round)
     - route-12's grt round (global-route parasitics)
   * - setup, func, ss
     - -1.942 ns, 249 endpoints, TNS -92.38 ns
     - -1.289 ns, 176 endpoints, TNS -32.31 ns
   * - hold (ss, tt, ff)
     - -0.112, -0.083, -0.064 ns
     - 0.037, -0.017, -0.017 ns
   * - slew over 0.5 ns at ss
     - 821 pins, worst 1.928 ns
     - 488 pins, worst 1.693 ns
   * - capacitance at ss
     - 6 pins, line memory read data, worst 185.5 fF
     - 16 pins, worst 177.8 fF
   * - clock pins over 150 ps at tt
     - 43, worst 918 ps
     - 47, worst 642 ps
   * - mean clk less mean aclk (ss, ff)
     - 0.213, 0.175 ns
     - 0.006, 0.094 ns
   * - antenna
     - 161 nets
     - 0 nets (global routes)
   * - routing check
     - 355 (met1 spacing 108, met2 spacing 19, shorts 170 on met1, 54 on met2, 4 on met4)
     - n/a
   * - DRC (KLayout)
     - 115 (m1.2 100, m2.2 12, m1.1 2, m1.7 1)
     - n/a
   * - LVS
     - 61 shorts
     - n/a

The worst setup path runs inside the labeler (``u_label/allocated`` to ``u_label/ending[242]``), and the worst hold
path at ss and tt ends at the line memory's ``din0[19]``. Every DRC error and LVS short lies in the router's
windows. The timing, slew, clock and antenna misses are those of a database that no repair has seen since global
routing: the post-route round repairs each of them, and on the old RTL it took setup from -1.237 ns to -0.314 ns
(eco-5 and eco-8). The nets behind the worst slew pins were not traced.

Hand-off views were written from this database (``make ECO_ROUND=0 views``) for integration trials only.

Cause and next step
-------------------

Everything that fails in DRC and LVS follows from local cell fill. To find where the fill grows, the cell area
(taps and filler excluded) of 100 x 100 um windows was measured on each saved database of this layout with a probe
script that is not part of the flow:

.. list-table::
   :header-rows: 1

   * - database
     - labeler (600, 500)
     - labeler (400, 600)
     - factor (1,100, 1,400)
     - densest window
     - windows over 70%
   * - global placement
     - 0.63
     - 0.61
     - 0.63
     - 0.70
     - 0
   * - legalized
     - 0.63
     - 0.63
     - 0.66
     - 0.70
     - 2
   * - placement repair (``flow/repair.tcl``)
     - 0.73
     - 0.70
     - 0.71
     - 0.75
     - 128
   * - clock tree and its repair
     - 0.76
     - 0.73
     - 0.74
     - 0.82
     - 631
   * - grt round
     - 0.77
     - 0.74
     - 0.74
     - 0.83
     - 785

Windows are given by their lower left corner in um and step by 25 um for the count. The global placer itself
already works at more than its target of 0.60: its timing-driven repair added 144,621 um² (+16.7%) and raised the
target to 0.679 and then 0.686 (``GPL-0110``). The setup repair on the legal placement then adds 7 to 10 points in
the windows where the critical paths run, and the tree's repair 3 more, with only legalization to place the new
area. The next base layout must bound the fill that these repairs leave. One probe in this session, an incremental
global placement after the placement repair, did nothing (``GPL-0156``, the placer skips it when every cell is
placed), and a global placement restarted from the repaired positions spread from scratch, so it was stopped.
Run band-6 starts from a target of 0.55, which the placer's first repair raised to 0.633 (+17.65% of area). The post-route round on
this database was not run in this session, so the figures above are the routed database before any post-route
repair.

The layout picture of the README shows this database's cells.
