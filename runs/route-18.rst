route-18: the base of 10dd317 through global routing
====================================================

Route-18 lays out the base with the frozen RTL, commit 10dd317, whose labeler marks the ended swath's labels from
the registered owner flags (route-17 had loaded them from the decision cone). It ran ``make grt NUM_CORES=11`` from a
clean build folder, from a work tree of 10dd317, on the flow of route-16. From synthesis to the end of the flow's
global routing it took about 2 hours at 11 threads (global placement 49 minutes, the clock-tree stage with its repair
27 minutes).

Synthesis gives 107,491 cells and, with the scan flops, 800,336 um² of standard cells, 42.68% of the frozen outline.
The chains hold 1,323 flip-flops in chain 0 and 1,324 in each other chain, with nine lockup latches.

.. code-block:: text

   utilization: 42.68%
   [INFO GPL-0107] Timing-driven: repair_design delta area: 161589.094 um^2 (+18.35%)
   max displacement          460.4 u                      (detailed placement)
   [INFO RSZ-0094] Found 1067 endpoints with setup violations.
       final | ... |   -1.402 |     -180.6 |     -414.3 |    926 | u_label/ending\[114\]$_DFF_PN0_/D
   worst slack max -1.53                                  (placement repair; route-17 -1.94, route-16 -0.55)
   clock balancing: 32 delay cells, branch means within 0.179 ns
   worst slack max -1.35                                  (clock-tree stage; route-16 -0.66)
   tns max -467.27                                        (route-16 -4.25)
   Total          1706094        674614           39.54%             0 /  0 /  0
   SUMMARY 5_1_grt_unrepaired setup ss WNS -1.139 ns TNS -288.651 ns failing endpoints 777

Taking the marks off the decision cone gained 0.4 ns after the placement repair, but the frozen RTL still places
far worse than de2fca0. After the clock tree, 677 of the 1,042 endpoints that fail at ss with propagated clocks and
placement parasitics are the ``ending``, ``touched`` and ``owner`` flags of the label bookkeeping (254, 231 and 192).
Their paths start at the pixel decision (``window2``) and end in one of the 256 label slices. The decision stage sits
at x 149 to 210 um beside the line memory in the south-west, while the slices spread along band B from x 859 to
2,044 um (y 468 to 699 um), so every decision crosses 0.7 to 1.9 mm through placement buffers before its slice
logic. Route-17's placement of e22fa77 had the same shape (decision at x 252 to 383 um, slices from x 914 to
2,136 um). The 256 marks of the swath done repair sit in the same slices (x 890 to 1,994 um) and lengthen that strip.

After the flow's global routing, without overflow, the grt round's figures of its input on global-route
parasitics are:

.. list-table::
   :header-rows: 1

   * - before the grt round's repairs
     - route-18 (10dd317)
     - route-16 (de2fca0), after its round
   * - setup, ss
     - -1.139 ns, 777 endpoints, TNS -288.65 ns
     - -0.511 ns, 81 endpoints, TNS -9.10 ns
   * - hold, ss / tt / ff
     - 0.293 / 0.051 / -0.028 ns (2 endpoints at ff)
     - 0.382 / 0.155 / 0.058 ns
   * - slew over the limit, ss
     - 613 pins, worst 2.803 ns (an antenna diode's pin)
     - 221 pins
   * - capacitance over the limit, ss
     - 15 pins, worst 631.2 fF
     - 5 pins
   * - clock pins over 150 ps, tt
     - 48, worst 583 ps
     - 53
   * - mean clk less mean aclk, ss / ff
     - 0.187 / 0.154 ns
     - 0.040 / 0.105 ns

``scripts/clear_timing.tcl`` on the same database (placement parasitics) finds 4 of 139 endpoints late:

.. code-block:: text

   violated   -0.720 ns  rec_valid
   violated   -0.536 ns  u_regs/irq$_SDFF_PN0_/D
   violated   -0.068 ns  u_regs/reg_excl_threshold[20]$_SDFFE_PN0P_/D
   violated   -0.006 ns  u_regs/reg_excl_threshold[22]$_SDFFE_PN0P_/D

The clear leaves the synchronizer at 6.41 ns of clock insertion on the register block's branch and crosses about
4 ns of placement buffers to ``rec_valid``. Route-16 had ``rec_valid`` 1.038 ns inside its budget and 89 settings flops
late instead, so this class moves with the placement.

The grt round's slew and load repair left 123 slew pins and 11 capacitance pins over at ss. Its setup repair then
printed no progress past its first iteration in 50 minutes, with 756 endpoints at -1.135 ns, so we stopped the run.
It has no grt-round database.

.. code-block:: text

   STEP repair_design: setup ss -1.135 ns, hold ss/tt/ff 0.293/0.051/-0.028 ns, slew 123, capacitance 11, clock pins over 150 ps 48, 211 s
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -1.135 |      -69.6 |     -248.9 |    756 | u_factor/u_mult1/product_sum\[24\]$_DFF_PN0_/D

We did not start detailed routing, since setup is far from met. The next layout needs the label bookkeeping kept
beside the decision stage, by a placement region in band B's west part or by moving the decision next to the
slices, or an RTL stage between the decision and the slice updates. Either changes the flow or the RTL, so it is
left to the next run with its own record.

Not run: detailed routing, the final stage, the post-route round, the reduced outline, the sign-off run. The logic
checks and the gate-level runs passed on this run's placed netlist through a scratch configuration (README,
Targets and results).
