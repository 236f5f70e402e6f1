route-8: the base laid out again with the repaired RTL
=====================================================

Run route-8 is ``make VARIANT=base NUM_CORES=8 grt`` on commit ab58bb1 (RTL fdb5637) with ``build/`` empty, since
the machine that held the earlier databases was replaced, then ``make VARIANT=base NUM_CORES=14 route``. A first
start on the RTL of df67b4e was stopped in global placement when the bench showed that RTL stalling a full line
behind a short one (``runs/bench-1.rst``).

.. list-table::
   :header-rows: 1

   * - stage
     - finished (UTC)
     - longest step
   * - synthesis, floorplan and its checks
     - 19:08
     - Yosys, about 2 minutes
   * - placement with its repair
     - 19:52
     - timing-driven global placement, 2,266 s at eight threads
   * - clock tree
     - 20:00
     - 491 s
   * - global routing and the grt round
     - 20:34
     - the round, 528 s to its legalization

The repaired netlist is 788,447 um² of standard cells, 20,373 um² more than the first repair's, and the floorplan
sized band B for 268,719 um² of it. Global placement diverged after its second timing-driven repair and fell back,
as strip-8 and strip-11 had in the reduced outline, but not before in the base:

.. code-block:: text

   [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.115857, HPWL increase: 47.0278%.
   [WARNING GPL-0999] Revert to iter:  460 overflow: 0.190 HPWL: 3732884769
   [INFO GPL-1014] Final placement area: 1058098.06 (+21.82%)

Global routing needed 27 extra iterations and ended without overflow (44.78% of the resources). The grt round then
met setup and hold on its estimates, but its legalization moved 1,825 cells, one by 476 um, and the measurement
after the new global routing is worse in setup than its input:

.. code-block:: text

   STEP repair_hold: setup ss 0.051 ns, hold ss/tt/ff 0.196/0.120/0.053 ns, slew 94, capacitance 8, clock pins over 150 ps 7, 525 s
   max displacement          475.9 u
   SUMMARY 5_1_grt_unrepaired setup ss WNS -0.967 ns TNS -33.997 ns failing endpoints 130
   SUMMARY 5_1_grt setup ss WNS -0.737 ns TNS -58.036 ns failing endpoints 266
   SUMMARY 5_1_grt hold tt WNS -0.389 ns failing endpoints 17
   SUMMARY 5_1_grt slew ss 505 pins over the limit, worst 2.520 ns at ANTENNA_3357/DIODE
   SUMMARY 5_1_grt capacitance ss 13 pins over the limit, worst 189.700 fF at u_record_queue/u_queue_lo/u_macro/dout0[13]
   SUMMARY 5_1_grt clock_gap ss mean clk 7.688 ns, mean aclk 7.518 ns, difference 0.171 ns

.. list-table::
   :header-rows: 1

   * - after the grt round
     - route-7 (RTL beb0778)
     - route-8 (RTL fdb5637)
   * - setup WNS, TNS, failing endpoints
     - -0.426 ns, -5.228 ns, 43
     - -0.737 ns, -58.036 ns, 266
   * - mean ``clk`` insertion at ss
     - about 6.9 ns
     - 7.688 ns

The timing is not nearly met, and detailed routing was started against the flow's own rule, because a new
placement could not have been routed within the session and a routed database of the repaired RTL was the next
step either way.

``scripts/path_profile.tcl`` on the grt round's database (global-route parasitics, 300 worst paths, 266 of them
failing) then showed where the endpoints sit:

.. code-block:: text

   SUMMARY 300 paths, worst -0.737 ns, cell share 0.975, wire share 0.025, mean distance 748.6 um
   SUMMARY 112 paths cross the feature row (u_label 109, u_label/u_area_merge 3), 48 of them launch and capture on opposite sides, 15 pass through the east bay
   PATH 1 u_label/ending[158]$_DFF_PN0_/D -0.737 ... distance 1119.6 ... launch 7.574 capture 6.913 skew -0.661 ... from u_label/window2[1]

- 82 failing endpoints are the labeler's label-state flops (``ending`` 62, ``touched`` 20), launched from the
  window registers in band B (y = 396 to 502 um) and captured above the feature row (y up to 1,269 um). The
  labeler's state no longer fits band B and spilled across the row, and the capturing gate's leaves come 0.66 ns
  early.
- 60 are inside the factor's first multiplier, whose cells spread over 900 um of band A, with 0.93 ns of
  negative skew between its launch and capture leaves.
- The rest are scoring products (25), factor coefficients (about 50) and a few moment and labeler registers.

The next placement should keep the labeler's state in band B (band B is sized for 268,719 um² but the label
state and its new flags sit in band A) and look at the multiplier's spread before any global setting changes.

Detailed routing
----------------

``make VARIANT=base NUM_CORES=14 route`` started at 20:35. The violations after each iteration were:

.. code-block:: text

   130568 89347 86103 35189 16433 9631 6628 4952 3640 2755 1475 947 793 569 538 498

The last figure is iteration 15 at 22:58 UTC, at about seven minutes an iteration, and the router was still
running when the work landed; it dies with the session. Its fill, antenna repair, extracted figures and GDS do not
exist, so no sign-off run has judged this layout.

