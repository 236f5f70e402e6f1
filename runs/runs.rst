Runs of ddp
===========

One row per run that decided something. Slack is at ss (1.60 V, 100 C) with 5% OCV and 375 ps of setup
uncertainty; "cells" and "area" count the standard cells of the netlist (synthesis) or of the database the stage
left (taps and fill excluded), macros excluded.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - cells
     - area (mm²)
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - record
   * - synth-1
     - 050b179
     - synthesis (Kogge-Stone adders, ABC area script)
     - 131,645
     - 0.829
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `synthesis`_
   * - synth-2
     - 3bd2fb7 with the labeler of 1b35727 in progress
     - synthesis (Booth operators)
     - 114,740
     - 0.751
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `synthesis`_
   * - synth-3
     - beb0778
     - synthesis (hand carry-save Booth in the factor, smaller labeler)
     - 94,254
     - 0.667
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `synthesis`_
   * - place-3
     - beb0778 (flow c0d0dc5)
     - global placement
     - 94,254
     - 0.731
     - -5.127
     - -987.8
     - not run
     - not run
     - n/a
     - `place-3`_
   * - place-4
     - beb0778 (flow e561d53, repair 86a3dc7)
     - placement, slew repair, legalization, setup repair
     - 121,944
     - 0.977
     - -0.567
     - -1.07
     - not run
     - not run
     - n/a
     - `place-4`_
   * - place-5
     - beb0778 (flow 211f48f)
     - placement, slew repair, legalization, setup repair, from ``make place``
     - 121,944
     - 0.977
     - -0.567
     - -1.07
     - not run
     - not run
     - n/a
     - `place-5`_
   * - place-6
     - beb0778 (flow 347be7d)
     - placement, slew repair, legalization, setup repair, from ``make place``
     - 121,864
     - 0.972
     - +0.060
     - 0.00
     - not run
     - not run
     - n/a
     - `place-6`_
   * - cts-8
     - beb0778 (flow 0fcac57, placement of place-5)
     - clock tree, branch balancing, repair at ss and ff
     - 124,906
     - 1.028
     - -0.04
     - -0.04
     - +0.10
     - not run
     - n/a
     - `cts`_
   * - cts-9
     - beb0778 (flow 27a823b)
     - clock tree, branch balancing, repair at ss and ff
     - 124,804
     - 1.023
     - +0.09
     - 0.00
     - +0.10
     - not run
     - n/a
     - `cts`_
   * - grt-1
     - beb0778 (database of cts-8)
     - global routing, 50/30/20/30% reserved, stopped
     - 124,906
     - 1.028
     - not run
     - not run
     - not run
     - 6,793 after 20 iterations
     - n/a
     - `route`_
   * - grt-2
     - beb0778 (database of cts-8)
     - global routing, 30/15/15/15% reserved
     - 124,906
     - 1.028
     - not run
     - not run
     - not run
     - 0
     - n/a
     - `route`_
   * - grt-4
     - beb0778 (flow 5ae5a2b, database of cts-9)
     - global routing, antenna repair, no timing repair
     - 128,124
     - 1.031
     - -2.43 (global-route estimate)
     - -337.2
     - not run
     - 0
     - n/a
     - `route`_
   * - route-1
     - beb0778 (flow 5ae5a2b, database of grt-4)
     - detailed routing, antenna repair, filler cells, extraction, GDS
     - 128,328
     - 1.032
     - not measured by the flow
     - not measured by the flow
     - not measured by the flow
     - 0
     - 0 router violations
     - `route`_
   * - signoff-1
     - beb0778 (database of route-1)
     - full sign-off run and the project's scripts
     - 128,328
     - 1.032
     - -3.577
     - -407.1
     - -0.379 (ss), -0.222 (ff)
     - 0
     - see the record
     - `signoff-1`_
   * - diagnosis-route-1
     - beb0778 (databases of route-1)
     - timing of the placed, globally routed and extracted databases, path by path
     - 128,328
     - 1.032
     - -3.577 (extracted), -2.255 (global route), +0.089 (placement)
     - -407.1
     - n/a
     - n/a
     - n/a
     - `diagnosis-route-1`_
   * - cts-10
     - beb0778 (placement of place-6)
     - eleven scratch clock trees, placement parasitics
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `cts-10`_
   * - place-7
     - beb0778 (flow 3768dc9)
     - placement of the band floorplan
     - 122,343
     - n/a
     - +0.036 (ideal clocks)
     - 0
     - n/a
     - n/a
     - n/a
     - `place-7`_
   * - cts-11
     - beb0778 (flow 6918238, database of place-7)
     - clock tree, branch balancing, repair at both corners
     - n/a
     - n/a
     - +0.02 (placement parasitics)
     - 0
     - +0.10
     - n/a
     - n/a
     - `grt-5`_
   * - grt-5
     - beb0778 (database of cts-11)
     - global routing, stopped on congestion
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 516
     - n/a
     - `grt-5`_
   * - grt-6
     - beb0778 (flow 24564f4, database of cts-11)
     - global routing with less capacity held back; the flow's repair on its parasitics stopped (DRT-9419)
     - n/a
     - n/a
     - -2.757 (global route, before repair), -0.679 (repair, when it stopped)
     - -160.1
     - +0.30
     - 0
     - n/a
     - `grt-6`_
   * - place-8
     - beb0778 (flow 24564f4)
     - placement in the placer's routability mode
     - n/a
     - n/a
     - -1.168 (ideal clocks)
     - -8.8
     - n/a
     - n/a
     - n/a
     - `grt-6`_
   * - place-9
     - beb0778 (flow 24564f4 with an exclusive region for the labeler)
     - placement, stopped in legalization after 25 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `grt-6`_
   * - idle-power-route-1
     - beb0778 (database of route-1)
     - idle-power ratio with its breakdown and the clock toggles of each window
     - 128,328
     - 1.032
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `idle-power-route-1`_
   * - grt-7
     - beb0778 (flow 74c8a0c, placement place-7 after the calibrated setup repair, tree cts-12)
     - global routing and antenna repair
     - n/a
     - n/a
     - -1.133 (global route)
     - -97.5
     - +0.238
     - 0
     - n/a
     - `route-2`_
   * - route-2
     - beb0778 (flow 74c8a0c, database of grt-7)
     - detailed routing, three antenna rounds, filler cells, extraction, GDS
     - 129,482
     - 1.033
     - see signoff-3
     - see signoff-3
     - see signoff-3
     - 0
     - 0 router violations
     - `route-2`_
   * - signoff-3
     - beb0778 (database of route-2)
     - sign-off of logic, layout, LVS and timing; the project's scripts
     - 129,482
     - 1.033
     - -1.899
     - -134.7
     - -0.391 (ss), -0.198 (ff)
     - 0
     - not run
     - `signoff-3`_
   * - eco-1
     - beb0778 (database of route-1)
     - post-route repair round, stopped in detailed routing
     - n/a
     - n/a
     - +0.013 (estimates, before routing)
     - n/a
     - +0.050 (ff, estimates)
     - n/a
     - n/a
     - `eco-1`_
   * - strip-1
     - beb0778 (flow 74c8a0c, placed database of place-7)
     - reduced outline: placement, tree, global routing stopped on congestion
     - n/a
     - n/a
     - +0.10 (after the tree, placement estimates)
     - n/a
     - +0.10
     - 3,685
     - n/a
     - `strip-1`_
   * - strip-2
     - beb0778 (flow b44b42d with the placer's routability mode)
     - reduced outline: placement, tree, global routing stopped on congestion
     - n/a
     - n/a
     - -0.77 (after the tree, placement estimates)
     - n/a
     - +0.10
     - 60,502
     - n/a
     - `strip-1`_
   * - eco-2
     - beb0778 (flow d629e28, on route-2)
     - ECO repairs done, stopped in detailed routing among the kept wires
     - n/a
     - n/a
     - -0.018 (estimates on edited nets)
     - n/a
     - +0.051 (ff, estimates)
     - n/a
     - 102,524 after iteration 3
     - `eco-2`_
   * - place-10, cts-13, grt-8
     - beb0778 (flow 37d2e3f, density 0.60)
     - global routing
     - n/a
     - n/a
     - -0.606 (global-route parasitics)
     - -17.0
     - +0.104
     - 0
     - n/a
     - `place-10`_
   * - strip-3
     - beb0778 (flow 37d2e3f, density 0.66)
     - reduced outline: global routing stopped on congestion
     - n/a
     - n/a
     - -0.69 (after the tree, estimates)
     - -7.1
     - +0.10
     - 6,856
     - n/a
     - `strip-3`_
   * - strip-4
     - beb0778 (flow f11d99e, the base's buffers removed)
     - reduced outline: global routing stopped on congestion
     - n/a
     - n/a
     - -1.10 (after the tree, estimates)
     - -159.2
     - +0.10
     - 6,911
     - n/a
     - `strip-3`_
   * - route-3, signoff-4
     - beb0778 (flow 37d2e3f)
     - routed, antennas clean; timing checks of the sign-off command
     - n/a
     - n/a
     - -1.131 (extracted)
     - -3.3
     - -0.341 (shift mode, reset pin)
     - 0
     - 0 (router)
     - `place-10`_
   * - eco-3
     - beb0778 (flow d178ec9, on route-3)
     - ECO repairs and global routing done, stopped in detailed routing by a machine shutdown
     - n/a
     - n/a
     - +0.054 (estimates on edited nets)
     - n/a
     - +0.051 (ff, estimates)
     - 0
     - n/a
     - `eco-3`_
   * - cts-14, grt-9, route-4
     - beb0778 (flow 9468749, place-10's placement)
     - final database: detailed routing clean after 35 iterations, three antenna rounds (378 diodes), no antenna violation left
     - n/a
     - n/a
     - -0.12 (after the tree, estimates)
     - n/a
     - +0.10
     - 0
     - 0 (router)
     - `cts-14`_
   * - eco-4
     - beb0778 (flow 0e9eb71, on route-4)
     - ECO repairs done; detailed routing among kept wires stuck at 22,847 violations, the fresh route in the same session did not restart; stopped
     - n/a
     - n/a
     - +0.059 (estimates on edited nets)
     - n/a
     - +0.051 (ff, estimates)
     - 1,129 (among kept wires)
     - 22,847 (router)
     - `eco-4`_
   * - strip-5
     - beb0778 (flow 7365f2b, feature row spread with 159 um gaps)
     - reduced outline: global routing stopped on congestion
     - n/a
     - n/a
     - -0.114 (after the tree, estimates)
     - n/a
     - +0.100
     - 2,510
     - n/a
     - `strip-5`_
   * - strip-6
     - beb0778 (flow bb72189, placer repairs virtual only)
     - reduced outline: stopped in the placement repair
     - n/a
     - 0.929 (after detailed placement)
     - -2.284 (placement repair, second pass)
     - n/a
     - n/a
     - n/a
     - n/a
     - `strip-6`_
   * - signoff-5
     - beb0778 (flow 95986f9, on route-4)
     - timing checks only
     - n/a
     - n/a
     - -0.554
     - -2.389
     - -0.084 (ff, shift mode)
     - n/a
     - n/a
     - `signoff-5`_
   * - grt-10
     - beb0778 (flow cc7ef80, rebuilt clock-tree database)
     - global routing with three sets of reserves, no repair
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (flow's reserves), 3,593 (0.45 / 0.20 / 0.15 / 0.10)
     - n/a
     - `grt-10`_
   * - grt-11
     - beb0778 (flow e4718c1)
     - global routing, repair on its parasitics, global routing again and antenna repair
     - 126,541
     - 1.033
     - -0.368 (global-route estimate)
     - -5.363
     - +0.046 (ff)
     - 0
     - n/a
     - `grt-11`_
   * - strip-7
     - beb0778 (flow e4718c1, base global placement)
     - global routing with congestion, antenna repair not finished
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,510
     - n/a
     - `strip-7`_
   * - route-5
     - beb0778 (flow e4718c1, database of grt-11)
     - detailed routing, one antenna round (270 diodes, 11 nets left), final database and GDS
     - n/a
     - n/a
     - -0.622 (OpenRCX, ECO round's measurement)
     - -2.513
     - -0.052 (tt), -0.042 (ff)
     - 0
     - 0 router violations
     - `route-5`_
   * - cts-15
     - beb0778 (flow e4718c1, base placement, scratch trees)
     - clock trees with a fanout limit, not routed; the limit of 8 with clustered free registers went into flow 9b19f0d
     - n/a
     - n/a
     - -0.01 (after the tree, estimates)
     - n/a
     - -0.09 (removal, estimates)
     - n/a
     - n/a
     - `cts-15`_
   * - grt-12
     - beb0778 (flow 9b19f0d, fanout-limited tree)
     - global routing, repair on its parasitics, global routing again and antenna repair
     - n/a
     - n/a
     - -0.426 (global-route estimate)
     - -5.228
     - -0.080 (ff)
     - 0
     - n/a
     - `grt-12`_
   * - eco-5
     - beb0778 (flow c50ef4b, on route-5)
     - post-route round: repairs, routing afresh after overflow among kept wires, three antenna rounds, final database and GDS
     - 123,910
     - n/a
     - -1.237 (OpenRCX)
     - -13.040
     - -0.157 (ss)
     - 3,732 among kept wires, 0 afresh
     - 0 router violations
     - `eco-5`_
   * - signoff-6
     - beb0778 (checkout 77467fb, on eco-5)
     - full sign-off: LVS, DRC, routing, gate-level runs and own scripts pass; SIGNOFF FAIL
     - 123,910
     - n/a
     - -1.237
     - -13.04
     - -0.157 (ss)
     - n/a
     - DRC passes
     - `signoff-6`_
   * - signoff-7
     - beb0778 (commit 6b19c30, on eco-5)
     - signoff-6 repeated with the record and the new pending rows; SIGNOFF OPEN, every miss listed
     - 123,910
     - n/a
     - -1.237
     - -13.04
     - -0.157 (ss)
     - n/a
     - DRC passes
     - `signoff-6`_
   * - strip-8
     - beb0778 (flow 479c0df with eco/ changes, route-5 netlist)
     - reduced outline: merge stages in band B, four feature-row gaps; global placement fell back, stopped before the tree
     - n/a
     - n/a
     - -0.953 (placement repair, func)
     - n/a
     - n/a
     - n/a
     - n/a
     - `strip-8`_
   * - strip-9
     - beb0778 (as strip-8)
     - reduced outline: exclusive region for band A; placer at negative target density, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `strip-9`_
   * - strip-10
     - beb0778 (as strip-8)
     - reduced outline: each band placed on its own; GPL-0301, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `strip-10`_
   * - strip-11
     - beb0778 (as strip-8)
     - reduced outline: each band started in its own band; global routing
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 14,075
     - n/a
     - `strip-11`_
   * - strip-12
     - beb0778 (as strip-8)
     - reduced outline: feature row flush east, 298 um west bay; global routing
     - n/a
     - n/a
     - -0.24 (after the tree, estimates)
     - n/a
     - +0.100
     - 240
     - n/a
     - `strip-12`_
   * - route-6
     - beb0778 (flow 9b19f0d, database of grt-12)
     - detailed routing, one antenna round (255 diodes, 4 nets left), final database and GDS
     - n/a
     - n/a
     - -0.308 (OpenRCX, ECO round's measurement)
     - n/a
     - -0.194 (tt)
     - 0
     - n/a
     - `route-6`_
   * - eco-6
     - beb0778 (flow d4b9063, on route-6)
     - post-route round: repairs met on estimates, global routing among kept wires without overflow after clearing; detailed routing restarted after DRT-1231 and stalled at 39,602 violations; stopped
     - n/a
     - n/a
     - +0.051 (estimates on edited nets)
     - n/a
     - +0.050 (ff, estimates)
     - 3,957, 384, then 0 among kept wires
     - n/a
     - `eco-6`_
   * - strip-13
     - beb0778 (tree database of strip-12)
     - reduced outline: four global routing probes (60 iterations, no met3/met4 reserve, grid origin, CUGR)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 362, 190, 190 and 155,123 (CUGR)
     - n/a
     - `strip-13`_
   * - strip-14
     - beb0778 (flow b4a2405, netlist of route-6)
     - reduced outline on whole rows, 89.76 um (48.07%); global routing
     - n/a
     - n/a
     - -0.37 (after the tree, estimates)
     - n/a
     - +0.10
     - 183
     - n/a
     - `strip-14`_
   * - eco-7
     - beb0778 (flow 734b635, on route-6)
     - post-route round with detailed routing of every net along its guide: 0 violations, three antenna rounds (979 diodes), no antenna violation left, final database and GDS
     - n/a
     - n/a
     - +0.051 (estimates on edited nets)
     - n/a
     - +0.050 (ff, estimates)
     - 3,957, 384, then 0 among kept wires
     - 0
     - `eco-7`_
   * - signoff-8
     - beb0778 (work tree of 7e5c3db, on eco-7)
     - full sign-off: DRC, LVS, routing, IR, gate-level runs, antennas, clock-pin slew and own scripts pass; SIGNOFF FAIL on detoured guides
     - n/a
     - n/a
     - -1.719
     - -155.96
     - -0.872 (ss)
     - n/a
     - DRC passes
     - `signoff-8`_
   * - strip-15
     - beb0778 (commit e2af4d4, strip-14's tree database)
     - reduced outline: global routing probes on the horizontal layers (met1 reserve 60%, signals on met2 to met4)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 280 (reference), 25,268, 140,120
     - n/a
     - `strip-15`_
   * - eco-8
     - beb0778 (flow 0071ac5, on route-6)
     - post-route round routing the block afresh after the repairs: 0 detailed-routing violations, three antenna rounds (517 diodes), 1 antenna net left, final database and GDS
     - n/a
     - n/a
     - -0.314 (extracted)
     - -6.04
     - -0.499 (ss, extracted)
     - 0 afresh
     - 0
     - `eco-8`_
   * - signoff-9
     - beb0778 (work tree of 394aa1f, on eco-8)
     - full sign-off: DRC, LVS, routing, IR, equivalence, gate-level runs, clocks and own scripts pass; SIGNOFF FAIL only on two pending rows left empty
     - n/a
     - n/a
     - -0.314
     - -6.04
     - -0.499 (ss)
     - n/a
     - DRC passes
     - `signoff-9`_
   * - signoff-10
     - beb0778 (commit 2c08171, on eco-8)
     - signoff-9 repeated without the two empty pending rows; SIGNOFF OPEN, every miss listed
     - n/a
     - n/a
     - -0.314
     - -6.04
     - -0.499 (ss)
     - n/a
     - DRC passes
     - `signoff-10`_
   * - strip-16
     - beb0778 (commit 2ab49a2, eco-8 netlist)
     - reduced outline with band B over u_queue_lo at half density: detailed placement fails on 1,191 cells
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `strip-16`_
   * - eco-9
     - beb0778 (flow 394aa1f, on route-6)
     - post-route round with the nets of worst slack first in global routing: 0 detailed-routing violations, no antenna net left; not signed off
     - n/a
     - n/a
     - -0.436 (extracted)
     - -2.74
     - -0.604 (ss, extracted)
     - 0 afresh
     - 0
     - `eco-9`_
   * - strip-17
     - beb0778 (flow c98cc05, rebuilt base's placement netlist)
     - reduced outline with band B at the base's height and the west bay: global routing overflows
     - n/a
     - n/a
     - -0.97 (after the tree, estimates)
     - n/a
     - n/a
     - 287
     - n/a
     - `strip-17`_
   * - strip-17b
     - beb0778 (flow c98cc05, as strip-17)
     - as strip-17 with the feature row flush west: global routing overflows
     - n/a
     - n/a
     - -0.87 (after the tree, estimates)
     - n/a
     - n/a
     - 5,011
     - n/a
     - `strip-17`_
   * - strip-17c
     - beb0778 (flow c98cc05, as strip-17)
     - control: strip-14's floorplan on strip-17's netlist: global routing overflows
     - n/a
     - n/a
     - -0.22 (after the tree, estimates)
     - n/a
     - n/a
     - 316
     - n/a
     - `strip-17`_
   * - route-7
     - beb0778 (flow c98cc05, clean checkout)
     - the base rebuilt from synthesis to the final GDS with ``make final``: route-6's figures throughout
     - n/a
     - n/a
     - -0.308 (OpenRCX, ECO round's measurement)
     - -1.002
     - -0.194 (tt)
     - 0
     - n/a
     - `route-7`_
   * - reroute-1
     - beb0778 (flow fb9dbb7, on route-7)
     - second-round routing of the changed nets among kept wires: global routing overflows by 3,821 edges, falls back to routing afresh, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,821
     - n/a
     - `reroute-1`_
   * - reroute-2
     - beb0778 (flow fb9dbb7 with guides from an emptied copy, on route-7)
     - second-round detailed routing among kept wires: diverges (59,981 then 101,923 violations), stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 101,923
     - `reroute-1`_
   * - eco-10
     - beb0778 (flow 56aa346, on route-7)
     - one light round on route-7's extracted wires: 441 cells placed, 729 changed nets with new guides; setup +0.049 ns and hold +0.050 ns (ff) on estimates; detailed routing of the whole block along the kept guides not converging (372 violations after iteration 38, 10:23 UTC)
     - n/a
     - n/a
     - +0.049 (estimates)
     - n/a
     - +0.050 (ff, estimates)
     - 0
     - 372 (not converged)
     - `eco-10`_
   * - strip-18
     - beb0778 (flow 4ab0ee0 with the met1 reserve of 7365835, scratch clone, route-7's netlist)
     - reduced outline with a 20% met1 reserve: global routing without overflow; grt round setup -0.701 ns; detailed routing at five threads converging (7,804 violations after iteration 9, 10:23 UTC), not finished
     - n/a
     - n/a
     - -0.701 (global route)
     - -14.27
     - -0.161 (ff, global route)
     - 0
     - 7,804 (not finished)
     - `strip-18`_
   * - bench-1
     - beb0778, df67b4e, fdb5637
     - testbench with the trials of line acceptance, swath restarts, swath-ending bins and MIN_AREA at close line ends: every trial fails on beb0778, 10 of 12 runs pass on df67b4e, 12 of 12 on fdb5637 with the events run redrawn (line_cycles 2,048); function checks pass (run func-1)
     - n/a
     - 0.788 (synthesis)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `bench-1`_
   * - route-8
     - fdb5637 (flow ab58bb1)
     - base laid out again with the repaired RTL: global placement diverged and fell back (overflow 0.19), global routing without overflow, grt round setup -0.737 ns on 266 endpoints; detailed routing at fourteen threads from 20:35, 498 violations after iteration 15 at 22:58, not finished
     - about 106,800 (synthesis)
     - 0.788 (synthesis)
     - -0.737 (global route)
     - -58.04
     - -0.389 (tt, global route)
     - 0
     - 498 (not finished)
     - `route-8`_
   * - route-9
     - fdb5637 (commit 169295d, route-8's global routing)
     - detailed routing of route-8 at fourteen threads: repeated route-8, then stalled at 302 violations for four iterations, all in one 125 x 60 um cluster of the factor's operand selects at 74% cell density; stopped in iteration 27
     - n/a
     - n/a
     - -0.737 (global route)
     - -58.04
     - -0.389 (tt, global route)
     - 0
     - 302 (stopped)
     - `route-9`_
   * - place-11
     - fdb5637 (commit 5d8cbc8, placement target 0.66)
     - placement to global routing at a target density of 0.66: placement diverged again (overflow 0.198), the labeler's state stayed in band A, global routing failed with 384 edges over; the target went back to 0.60
     - n/a
     - 1.055 (global placement)
     - -0.051 (placement estimate)
     - n/a
     - n/a
     - 384 edges
     - n/a
     - `place-11`_
   * - bench-2
     - fdb5637, e81428f, ff3eafe
     - testbench with full lines behind short lines that close defects, one-pixel lines back to back, a MIN_AREA write during record reads, an AXI reset during them and STATUS[16] around a five-pixel swath: gaps fails on fdb5637 (line_cycles 2,285), all 12 runs pass on ff3eafe with line_cycles 2,048; function checks pass (runs tbh-full-3, tbi-3)
     - n/a
     - 0.787 (synthesis)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `bench-2`_
   * - place-12
     - fdb5637 on the new outline (scratch work folder)
     - global placement with every timing-driven repair virtual: stopped after 19 minutes in the first repair, which takes 36 minutes when kept (place-13)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `place-12`_
   * - place-13
     - ff3eafe (commit 1994d16, one timing-driven repair)
     - placement with one timing-driven repair on the outline sized from ff3eafe: diverged anyway (overflow 0.195), setup worse without the second repair; the flow keeps two
     - n/a
     - 1.071 (global placement)
     - -1.824 (placement check)
     - -10.52
     - n/a
     - n/a
     - n/a
     - `place-12`_
   * - route-10
     - ff3eafe (commit e71e5aa)
     - placement as in route-8 on the new outline, clock tree, global routing: placement diverged (overflow 0.189), setup -0.66 ns after the tree, global routing failed with 5,297 edges over, most in band A over u_feat_bbox
     - n/a
     - 1.065 (global placement)
     - -0.66 (after the tree, flow's repair)
     - n/a
     - +0.10 (flow's repair)
     - 5,297 edges
     - n/a
     - `route-10`_
   * - band-1
     - ff3eafe (bb9af14, band A at 46%)
     - route-10's placement with band B 41 um taller: diverged, global routing failed
     - n/a
     - 1.060 (global placement)
     - -1.02 (after the tree, flow's repair)
     - n/a
     - +0.10 (flow's repair)
     - 8,263 edges
     - n/a
     - `route-10`_
   * - band-2
     - ff3eafe (bb9af14, band A at 46%, step 1.02)
     - converged placement, repairs at 0.64 and 0.40: global routing failed at the line memory's corner
     - n/a
     - 1.025 (global placement)
     - -1.65 (after the tree, flow's repair)
     - n/a
     - +0.10 (flow's repair)
     - 950 edges
     - n/a
     - `route-10`_
   * - band-3
     - ff3eafe (bb9af14, band A at 48%, step 1.02)
     - as band-2 with band B 204.8 um high
     - n/a
     - 1.024 (global placement)
     - -1.09 (after the tree, flow's repair)
     - n/a
     - +0.10 (flow's repair)
     - 506 edges
     - n/a
     - `route-10`_
   * - band-4
     - ff3eafe (bb9af14, band A at 46%, step 1.02, density 0.55)
     - as band-2 at a target density of 0.55
     - n/a
     - 1.027 (global placement)
     - -2.05 (after the tree, flow's repair)
     - n/a
     - +0.10 (flow's repair)
     - 497 edges
     - n/a
     - `route-10`_
   * - band-3m1
     - ff3eafe (bb9af14, band A at 48%, step 1.02)
     - band-3's tree routed globally again with met1 keeping 20% of its tracks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 124 edges
     - n/a
     - `route-11`_
   * - band-4m1
     - ff3eafe (bb9af14, band A at 46%, step 1.02, density 0.55)
     - band-4's tree routed globally again with met1 keeping 20% of its tracks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 93 edges
     - n/a
     - `route-11`_
   * - route-11
     - ff3eafe (05aa2ce to 6b8194b)
     - band-3's tree through the grt round, stopped in its third start for band-5
     - n/a
     - n/a
     - -0.117 (grt round, on its estimates)
     - n/a
     - +0.050 (grt round, ff)
     - 122 edges
     - n/a
     - `route-11`_
   * - band-5
     - ff3eafe (061ebfe, band A at 52%, step 1.02, met1 reserve 20%)
     - global routing
     - n/a
     - 1.024 (global placement)
     - -0.41 (after the tree, flow's repair)
     - -1.50
     - +0.10 (flow's repair)
     - 52 edges
     - n/a
     - `route-11`_
   * - route-12
     - ff3eafe (d8b3e52)
     - band-5's tree through the grt round, then detailed routing (stopped with the machine in iteration 24, no database)
     - n/a
     - n/a
     - -1.289 (grt round, after its legalization)
     - -32.31
     - -0.017 (grt round, ff)
     - 0 edges (grt round)
     - 395 (iteration 23)
     - `route-11`_
   * - route-13
     - ff3eafe (f2d71a5)
     - route-12's grt round, detailed routing to iteration 23, final database (no post-route round)
     - 129,763
     - 1.069
     - -1.942 (signoff-11)
     - -92.38
     - -0.112 (ss)
     - 0 edges (grt round)
     - 395 (router), 115 (KLayout)
     - `route-13`_
   * - signoff-11
     - ff3eafe (2369ffe, on route-13)
     - full sign-off run; SIGNOFF FAIL (drc, lvs, clocks), open routing, antenna, slack, electrical
     - 129,763
     - 1.069
     - -1.942
     - -92.38
     - -0.112 (ss)
     - n/a
     - 115, LVS 61 shorts
     - `route-13`_
   * - strip-19
     - ff3eafe (2369ffe, scratch work tree)
     - reduced outline with both bands raised by 48/42, through the grt round, from route-12's grt-round netlist
     - n/a
     - n/a
     - -2.541 (grt round)
     - -330.8
     - 0.068 (ff, grt round)
     - 128 edges (grt round)
     - n/a
     - `strip-19`_
   * - band-6
     - ff3eafe (6889c13 with target density 0.55, scratch work tree)
     - clock tree, stopped in the flow's global route with the machine
     - n/a
     - n/a
     - -0.82 (after the tree, flow's estimate)
     - -9.33
     - n/a
     - n/a
     - n/a
     - `band-6`_
   * - pad-1
     - ff3eafe (381422d, clean checkout, every cell padded)
     - clock tree
     - n/a
     - n/a
     - -5.04 (after the tree, flow's estimate)
     - -1,468.95
     - +0.08 (flow's estimate)
     - n/a
     - n/a
     - `pad-1`_
   * - pad-2, pad-3, pad-4
     - ff3eafe (381422d variants, scratch work trees)
     - placement repair (pad-2 and pad-3 failed legalization, pad-4 stopped)
     - n/a
     - n/a
     - -0.738 (pad-2, repair's estimate before legalization)
     - n/a
     - n/a
     - n/a
     - n/a
     - `pad-1`_
   * - spread-1
     - ff3eafe (24a1b7b and 05b81a1 in scratch work trees, pad-2's global placement)
     - w2: clock tree and the flow's global route (stopped on congestion); w1 and w3: placement repair and tree
     - n/a
     - n/a
     - -0.65 (w2, after the tree, flow's estimate)
     - -35.36
     - n/a
     - 4,704 (w2, total)
     - n/a
     - `spread-1`_
   * - route-14
     - ff3eafe (5c3cd01, clean checkout, target density 0.55)
     - grt round, then detailed routing (not finished at landing)
     - n/a
     - n/a
     - -0.654 (grt round, global-route parasitics)
     - -16.29
     - +0.021 (ff, grt round)
     - 0 edges
     - n/a
     - `route-14`_
   * - c8
     - ff3eafe (5c3cd01 with clkbuf_8 leaf buffers, scratch work tree)
     - grt round, on route-14's placement
     - n/a
     - n/a
     - -0.648 (grt round, global-route parasitics)
     - -14.25
     - +0.011 (ff, grt round)
     - 0 edges
     - n/a
     - `route-14`_
   * - rd
     - ff3eafe (5c3cd01 with the placer's routability mode, scratch work tree)
     - placement repair, stopped in the tree
     - n/a
     - n/a
     - -3.53 (placement repair's estimate)
     - -295.7
     - n/a
     - n/a
     - n/a
     - `route-14`_
   * - eco-11
     - none (four-cell test block, ``tests/cases/eco_chain.v``)
     - setup repair of the post-route round with the router started incrementally; GRT-0703 reproduced on the test
       block and fixed; probes of the round's path on the base's globally routed databases (commit 794f1ce) did not
       meet it
     - 4
     - n/a
     - -0.471 (test block, from -0.702)
     - n/a
     - n/a
     - n/a
     - n/a
     - `eco-11`_
   * - bench-3
     - ff3eafe, 287c6fb
     - testbench with 24 core resets across the cycle under a pixel in every cycle and a swath flag behind 6,000
       one-pixel lines: core_reset and swaths fail on ff3eafe (pixels taken at the third edge; STATUS[16] 5,255
       edges late), all 12 runs pass on 287c6fb; function checks pass (runs tbj-1, tbj-2)
     - 106,227
     - 0.788 (synthesis)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `bench-3`_
   * - route-15
     - 287c6fb
     - grt round of the base from synthesis on route-14's flow: 66 edges over along the south row's pin edge,
       legalization moved cells up to 471.9 um; not routed
     - 106,227
     - 0.788 (synthesis)
     - -1.327
     - -68.20
     - -0.208 (ff)
     - 66 edges
     - n/a
     - `route-15`_
   * - route-16
     - de2fca0
     - grt round of the base from synthesis on route-15's flow (4 threads): no overflow, legalization moved cells up
       to 154.9 um; not yet routed
     - 106,377
     - 0.788 (synthesis)
     - -0.511
     - -9.10
     - 0.058 (ff)
     - 0
     - n/a
     - `route-16`_
   * - bench-4
     - de2fca0, e22fa77, 10dd317
     - testbench with the swath flag behind a ten-pixel last line and 3,000 one-pixel lines: swaths fails on
       de2fca0 (STATUS[16] 120 edges after the last record is queued), all 12 runs pass on e22fa77 and 10dd317;
       function checks on 10dd317 pass (runs tbk-1 to tbk-4)
     - 107,264 (e22fa77)
     - 0.799 (synthesis)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `bench-4`_
   * - route-17
     - e22fa77
     - placement of the base from synthesis (11 threads), stopped in the clock-tree stage: -1.94 ns after the
       placement repair in the label bookkeeping (route-16 -0.55 ns)
     - 107,264
     - 0.799 (synthesis)
     - -1.94
     - n/a
     - n/a
     - n/a
     - n/a
     - `route-17`_
   * - route-18
     - 10dd317
     - base from synthesis (11 threads) through the flow's global routing: no overflow; setup far from met in the
       label bookkeeping, whose slices spread 0.7 to 1.9 mm from the decision stage; not routed in detail
     - 107,491
     - 0.800 (synthesis)
     - -1.139
     - -288.65
     - -0.028 (ff)
     - 0
     - n/a
     - `route-18`_

.. _synthesis: synthesis.rst
.. _place-3: place-3.rst
.. _place-4: place-4.rst
.. _place-5: place-5.rst
.. _place-6: place-6.rst
.. _cts: cts.rst
.. _route: route.rst
.. _signoff-1: signoff-1.rst
.. _diagnosis-route-1: diagnosis-route-1.rst
.. _cts-10: cts-10.rst
.. _place-7: place-7.rst
.. _grt-5: grt-5.rst
.. _grt-6: grt-6.rst
.. _idle-power-route-1: idle-power-route-1.rst
.. _route-2: route-2.rst
.. _signoff-3: signoff-3.rst
.. _eco-1: eco-1.rst
.. _strip-1: strip-1.rst
.. _strip-3: strip-3.rst
.. _eco-2: eco-2.rst
.. _place-10: place-10.rst
.. _eco-3: eco-3.rst
.. _cts-14: cts-14.rst
.. _strip-5: strip-5.rst
.. _strip-6: strip-6.rst
.. _signoff-5: signoff-5.rst
.. _eco-4: eco-4.rst
.. _grt-10: grt-10.rst
.. _grt-11: grt-11.rst
.. _strip-7: strip-7.rst
.. _route-5: route-5.rst
.. _cts-15: cts-15.rst
.. _grt-12: grt-12.rst
.. _eco-5: eco-5.rst
.. _signoff-6: signoff-6.rst
.. _strip-8: strip-8.rst
.. _strip-9: strip-9.rst
.. _strip-10: strip-10.rst
.. _strip-11: strip-11.rst
.. _strip-12: strip-12.rst
.. _route-6: route-6.rst
.. _eco-6: eco-6.rst
.. _strip-13: strip-13.rst
.. _strip-14: strip-14.rst
.. _eco-7: eco-7.rst
.. _signoff-8: signoff-8.rst
.. _strip-15: strip-15.rst
.. _eco-8: eco-8.rst
.. _signoff-9: signoff-9.rst
.. _signoff-10: signoff-10.rst
.. _strip-16: strip-16.rst
.. _eco-9: eco-9.rst
.. _strip-17: strip-17.rst
.. _route-7: route-7.rst
.. _reroute-1: reroute-1.rst
.. _eco-10: eco-10.rst
.. _strip-18: strip-18.rst
.. _bench-1: bench-1.rst
.. _route-8: route-8.rst
.. _route-9: route-9.rst
.. _place-11: place-11.rst
.. _bench-2: bench-2.rst
.. _place-12: place-12.rst
.. _route-10: route-10.rst
.. _route-11: route-11.rst
.. _route-13: route-13.rst
.. _strip-19: strip-19.rst
.. _band-6: band-6.rst
.. _pad-1: pad-1.rst
.. _spread-1: spread-1.rst
.. _route-14: route-14.rst
.. _eco-11: eco-11.rst
.. _bench-3: bench-3.rst
.. _route-15: route-15.rst
.. _route-16: route-16.rst
.. _bench-4: bench-4.rst
.. _route-17: route-17.rst
.. _route-18: route-18.rst
