route-15: the base of 287c6fb through the grt round
====================================================

Route-15 lays out the base with the RTL of commit 287c6fb, whose ``clk`` domain clears its port flops with the unit
logic and whose swath done event no longer waits for the next swath's line ends (review rows E4 and E5). It runs
``make grt NUM_CORES=8`` from synthesis on the flow of route-14 (target density 0.55, commit 5c3cd01 and the ECO
guards of 794f1ce), in a build folder that held route-14's stages of ff3eafe, which the new RTL's content made the
flow build again from synthesis.

Synthesis and outline
---------------------

The netlist has 106,227 cells after synthesis and 788,161 um² of standard cells with the scan flops (ff3eafe
787,137 um²). The frozen outline of ff3eafe holds it at 42.03% starting utilization (``flow/utilization.tcl``), and
``flow/outline.tcl`` would size a core three sites wider for it (2,472.50 against 2,471.12 um), so the outline stays.
The scan stage maps 10,382 flops, and the chains after placement hold 10,335 flip-flops, 1,291 in chain 0 and
1,292 in the others, with nine lockup latches.

Placement and tree
------------------

.. code-block:: text

   [INFO GPL-0107] Timing-driven: repair_design delta area: 155379.875 um^2 (+17.92%)
   [INFO GPL-0110] Timing-driven: new target density: 0.63473195
   Took 3636 seconds: global_placement -density 0.55 ...
   worst slack max -1.32                      (after the placement repair; route-14 -0.66)
   clock balancing: 33 delay cells, branch means within 0.137 ns
   Took 1072 seconds: repair_timing -setup_margin 0.05 -hold_margin 0.1 -repair_tns 100 ...
   worst slack max -1.30                      (route-14 -0.82)
   worst slack min 0.10
   tns max -11.23                             (route-14 -9.33)

The worst endpoints after the tree lie in the labeler (``u_label/ahead``), as in route-14.

Logic checks on the placed netlist
----------------------------------

The sign-off command's logic checks ran on the placed database through a scratch configuration (the project's,
with the database path changed), since no routed database of this RTL exists:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 57 s
   PASS  equiv        6 of 6 items passed, 76 s
   PASS  crossings    4 of 4 items passed, 88 s
   PASS  rtl          7 of 7 items passed, 1117 s
         note: not a full proof: 369 of 31715 compare points rest on 20000 random cycles

So the synchronizer's first stage still drives its second stage alone, and the asynchronous clears of the port
flops pass the crossing check.

Asynchronous clears
-------------------

``scripts/clear_timing.tcl`` on the clock-tree database (placement parasitics, ss) found 79 endpoints whose clear
settles late:

.. code-block:: text

   clear timing: 203 endpoints behind a clear, worst slack -1.085 ns at rec_data[55], 79 violated

.. list-table::
   :header-rows: 1

   * - endpoints
     - slack (ns)
   * - ``rec_data``, 63 of 64 bits
     - -1.085 to about -0.2
   * - ``u_regs`` FORCE_FOLD and EXCL_THRESHOLD bits, 16
     - -0.300 to -0.141
   * - ``rec_valid``
     - +0.155
   * - ``pix_ready``
     - +1.419

The clear leaves the synchronizer at 7.48 ns and crosses ten buffers of the reset tree to the record flops (11.78
ns) before their clear-to-output delay. The record data flops need no reset, since ``rec_valid`` marks them empty,
so the RTL of de2fca0 takes it off them, and route-16 lays that RTL out. The register paths are the MIN_AREA wait
(``closures_pending`` from the labeler's cleared flops and ``line_end_pending``) reaching the write enables of the
settings, the class that ff3eafe already had (-0.519 ns on 100 endpoints after its grt round).

Global routing
--------------

The flow's global routing did not clear its overflow in 30 extra iterations:

.. code-block:: text

   met3            404417        163899           40.53%             2 /  0 / 89
   Total          1708006        673619           39.44%             3 /  2 / 94
   [ERROR GRT-0116] Global routing finished with congestion.

The edges left over lie along the top edge of the south macro row (y = 435 to 442 um), at the line memory's read
pins and over the record queue, the place where band-5 left 52 edges. Route-14 had none there. The macros' port-0
pins sit on met4 along that edge, 73 of them at about 5.5 um pitch, and the gcell row that holds them also holds the
top 0.88 um of the macros. Of the 34 overflowed gcells on that edge after ten iterations, the router's report names
the line memory's read-data nets (``macro_rdata``) in 10, more than any other net group.

The grt round
-------------

The grt round read the same overflow on its own global routing of the input (80 edges) and repaired setup from
-1.486 ns to -0.114 ns on its estimates. Its legalization then moved cells up to 471.9 um (route-14: 162.6 um), and
the repaired netlist routed with 66 edges over capacity, 64 of them on met3 along the same edge.

.. list-table::
   :header-rows: 1

   * - after the grt round
     - route-15 (287c6fb)
     - route-14 (ff3eafe)
   * - global routing
     - 66 edges over
     - 0
   * - setup, ss
     - -1.327 ns, 247 endpoints, TNS -68.20 ns
     - -0.654 ns, 98 endpoints, TNS -16.29 ns
   * - hold, ss / tt / ff
     - 0.209 / -0.131 / -0.208 ns (0, 7 and 9 endpoints)
     - 0.157 / 0.082 / 0.021 ns
   * - slew over the limit, ss
     - 406 pins, worst 1.546 ns
     - 315 pins, worst 1.136 ns
   * - capacitance over the limit, ss
     - 31 pins, worst 241.9 fF (``u_queue_lo`` read data)
     - 11 pins, worst 105.5 fF
   * - clock pins over 150 ps, tt
     - 51, worst 1,223 ps
     - 51, worst 710 ps
   * - mean clk less mean aclk, ss / ff
     - 0.089 / 0.118 ns
     - 0.049 / 0.096 ns
   * - asynchronous clears (placement parasitics)
     - 87 endpoints late, worst -1.031 ns (``rec_data``), ``u_regs`` -0.358 ns, ``rec_valid`` +0.099 ns
     - not run

The flow and the die are route-14's and the netlist differs by about 0.1% of its area, yet the placement came out
different enough to leave overflow and twice the setup miss. With overflow left, this database is no candidate for
sign-off. Its detailed routing was started all the same at 06:07 UTC (``make route NUM_CORES=11`` from a work tree
of commit 7fcf97c, whose flow and RTL are this run's), while the cores were otherwise idle, to see how the router
copes with the pin edge and the dense windows of this flow, which no earlier run of it has shown.
Route-16 lays out de2fca0 on the same flow, so it shows whether this is the placement's spread from run to run or
something that the new netlist brings. Either way the line memory's pin edge and the grt round's legalization are
what the flow must make robust before the base can be routed.

The layout after the grt round is in ``runs/route-15_grt.png`` (cells, SRAMs in green).

Detailed routing, as far as it had gone when this record was written (``make route NUM_CORES=11``):

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 3
     - 6
     - 9
     - 12
   * - route-15
     - 125,635
     - 33,972
     - 6,168
     - 3,024
     - 678
   * - route-13
     - 133,762
     - 33,710
     - 6,670
     - n/a
     - n/a

It ends with the session, so no routed database or final count of this run is recorded.

