route-14: the base at target density 0.55 through the grt round
=================================================================

Route-13 left 395 detailed-routing violations in three windows whose cells filled 74 to 80% of their area after the
grt round, and band-6 had shown that a placement target of 0.55 keeps those windows emptier through the tree. Route-14
builds the base of RTL ff3eafe from a clean checkout of commit 5c3cd01, whose flow is that of band-6 (commit 6889c13
with ``PLACE_DENSITY = 0.55``), with ``make grt NUM_CORES=8``, and then routes it with ``make route NUM_CORES=14``.
Two trials ran beside it in scratch work trees: c8, the same placement with clkbuf_8 leaf buffers in the tree, and
rd, the global placer's routability mode on top of the new target.

Placement and tree
------------------

The placement repeats band-6's exactly, as the same inputs at the same thread count should:

.. code-block:: text

   [INFO GPL-0107] Timing-driven: repair_design delta area: 153100.766 um^2 (+17.65%)
   [INFO GPL-0110] Timing-driven: new target density: 0.63348913
   Took 4269 seconds: global_placement -density 0.55 ...
   worst slack max -0.66                      (after the placement repair)
   clock balancing: 19 delay cells, branch means within 0.134 ns
   Took 3881 seconds: repair_timing -setup_margin 0.05 -hold_margin 0.1 -repair_tns 100 ...
   worst slack max -0.82
   tns max -9.33

Global placement took 4,269 s here against 1,880 s on band-6's machine, and the tree's repair 3,881 s against 2,066
s, with the same results.

Cell fill of 100 x 100 um windows, taps, decaps, filler and macros excluded. The probe script (not part of the flow)
was written again for this run, since the earlier one was lost with its machine. On band-6's stages, which this run repeats, it reads
within 0.02 of that record's fill and within six of its window counts.

.. list-table::
   :header-rows: 1

   * - database
     - labeler (600, 500)
     - labeler (400, 600)
     - factor (1,100, 1,400)
     - densest window
     - windows over 70%
   * - global placement
     - 0.56
     - 0.60
     - 0.59
     - 0.66
     - 0
   * - legalized
     - 0.57
     - 0.60
     - 0.60
     - 0.67
     - 0
   * - placement repair
     - 0.67
     - 0.70
     - 0.64
     - 0.73
     - 27
   * - clock tree
     - 0.69
     - 0.74
     - 0.67
     - 0.81
     - 268
   * - grt round
     - 0.70
     - 0.74
     - 0.68
     - 0.83
     - 379
   * - grt round, route-13
     - 0.77
     - 0.74
     - 0.74
     - 0.83
     - 785

After the grt round the densest windows are no longer those of route-13's violations. They lie in band A at x = 375
to 525 um, y = 1,175 to 1,300 um (0.78 to 0.83), in band A at x = 1,500 to 1,650 um, y = 1,375 to 1,525 um (0.78 to
0.81), and in band B under the feature row's read pins at x = 125 to 250 um, y = 600 to 700 um (0.78 to 0.79).

Global routing and the grt round
--------------------------------

The flow's global routing ended without overflow (band-5's tree had left 52 edges):

.. code-block:: text

   Total          1708503        668556           39.13%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 6549155 um

The grt round routed its input and the repaired netlist without overflow and left no antenna over the ratio. Its
legalization moved cells up to 162.6 um (route-12 465.1 um) and again undid most of the setup repair, from -0.009 ns
on the repair's estimates to -0.654 ns on global-route parasitics.

.. list-table::
   :header-rows: 1

   * - after the grt round
     - route-14
     - route-12
   * - setup, ss
     - -0.654 ns, 98 endpoints, TNS -16.29 ns
     - -1.289 ns, 176 endpoints, TNS -32.31 ns
   * - hold, ss / tt / ff
     - 0.157 / 0.082 / 0.021 ns
     - 0.037 / -0.017 / -0.017 ns
   * - slew over the limit, ss
     - 315 pins, worst 1.136 ns
     - 488 pins, worst 1.693 ns
   * - capacitance over the limit, ss
     - 11 pins, worst 105.5 fF (line memory read data)
     - 16 pins, worst 177.8 fF
   * - clock pins over 150 ps, tt
     - 51, worst 710 ps (a record-queue SRAM's clock pin)
     - 47, worst 642 ps
   * - mean clk less mean aclk, ss / ff
     - 0.049 / 0.096 ns
     - 0.006 / 0.094 ns

Trials
------

C8 built the tree on route-14's placement with ``-sink_clustering_buffer sky130_fd_sc_hd__clkbuf_8`` (scratch work
tree, 8 threads). Setup after the tree was better (-0.64 ns against -0.82 ns), but the windows did not empty (0.69,
0.75 and 0.67, 295 windows over 70% against 268). Its grt round ended at -0.648 ns (102 endpoints, TNS -14.25 ns)
with the clocks' means 0.117 ns apart at ss against 0.049 ns, and its own routing of the input needed extra
iterations where route-14's did not. The flow keeps the tree builder's choice of leaf buffer.

Rd ran the global placer's routability mode on top of the 0.55 target (scratch work tree, 6 threads). The placer
inflated cells by 15.83% on its first congestion estimate, and the three windows of route-13's violations held 0.40,
0.52 and 0.46 after legalization. After the placement repair they held 0.48, 0.58 and 0.53, but the densest window
reached 0.79, 63 windows were over 70%, and setup was -3.53 ns on 802 endpoints (route-14: -0.66 ns), so the run was
stopped in its tree.

Detailed routing
----------------

Detailed routing started at about 06:10 UTC on the grt round's database (``make route NUM_CORES=14``, flow of commit
5c3cd01). The counts after each iteration, against route-13's:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - route-14
     - 134,903
     - 99,105
     - 93,605
     - 38,268
     - 18,332
     - 10,696
     - 6,846
   * - route-13
     - 133,762
     - 94,920
     - 91,568
     - 33,710
     - 15,080
     - 9,022
     - 6,670

The router stays 1 to 22% above route-13's counts, 3% at iteration 6, so the emptier windows do not show yet in the
early iterations. The run was in iteration 7 when this record was written, and it ends with its session, so no
routed database, violation map, DRC or LVS figure of this flow exists. The grt round's database is kept in the
build folder for the next attempt, which routes it again from the start.

A second grt round on route-14's grt-round database (a probe at one thread, not part of the flow) read -0.715 ns
on its own global routing of that database, repaired it to -0.018 ns on its estimates and moved cells up to
100.9 um in its legalization. It routed the repaired netlist without overflow, but its timing on the new routes was
not out when this record was written, so whether a second round keeps more of the repair is not known.

The layout after the grt round is in ``runs/route-14_grt.png`` (cells, SRAMs in green).
