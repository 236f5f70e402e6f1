eco-8: the post-route round routes the block afresh
====================================================

Run eco-8 is ``make VARIANT=base NUM_CORES=14 eco`` on route-6's final database (RTL beb0778, flow of commit
0071ac5). It differs from eco-7 in its routing only. Every signal wire is cleared before global routing, the block
is routed globally afresh with the grt round's antenna repair, and the detailed router follows the new guides.
Eco-7 had routed 13,614 nets again among the kept wires of route-6, and those guides went far around
(``runs/signoff-8.rst``).

The measurement and the repairs are eco-7's, to the same figures (setup +0.051 ns and hold +0.050 ns at ff on
the estimates of the edited nets, 140 hold buffers, 70 buffers and 814 resized cells for slew and load).

Routing
-------

.. code-block:: text

   2931 nets changed their pins
   routing afresh: 123249 nets lost their wires
   global routing of the repaired netlist: 0 edges over capacity
   [INFO GRT-0015] Inserted 627 diodes.   (then 75, 11, 5 and 1)
   antennas after the repair: 0 nets over the ratio
   STEP global_route: setup ss -1.216 ns, hold ss/tt/ff -0.110/-0.136/-0.145 ns, slew 534, capacitance 17, clock pins over 150 ps 3, 855 s
   detailed routing done with 0 violations after 5146 s
   [INFO ANT-0002] Found 144 net violations.   [INFO GRT-0015] Inserted 482 diodes.
   [INFO ANT-0002] Found 8 net violations.     [INFO GRT-0015] Inserted 24 diodes.
   [INFO ANT-0002] Found 1 net violations.     [INFO GRT-0015] Inserted 11 diodes.
   [INFO ANT-0002] Found 1 net violations.
   written build/eco/base/ddp_eco.odb after 8687 s

Detailed routing started from 76,693 violations and reached 0. Each of the three antenna rounds was routed to 0
as well, but one net still breaks the antenna rule at the end. The round took 2 hours 25 minutes, against 3 hours
43 minutes for eco-7.

On global-route parasitics setup came to -1.216 ns. A probe of the same round, stopped after global routing,
showed the cause: the output of the inverter ``u_label/_21793_`` in band B drives two buffers in band A across the
feature row, and its guide went around for 0.568 pF (196 guide boxes, against 27 on route-6, whose guide ran
straight through the gap at x = 538 um). The extracted figures below are much better than that estimate, and the
path is not among the worst five after detailed routing.

Extracted figures
-----------------

The round's own measurement with OpenRCX parasitics at three corners (``ddp_eco.summary.log``):

.. list-table::
   :header-rows: 1

   * - figure
     - route-6 (input)
     - eco-7
     - eco-8
   * - setup, ss
     - -0.308 ns, 9 endpoints
     - -1.719 ns, 383 endpoints
     - -0.314 ns, 56 endpoints (TNS -6.04 ns)
   * - hold, ss / tt / ff
     - -0.172 / -0.194 / -0.129 ns
     - -0.872 / -0.591 / -0.367 ns
     - -0.499 / -0.272 / -0.162 ns
   * - slew over the limit at ss
     - 637 pins
     - 1,202 pins
     - 926 pins
   * - capacitance over the limit at ss
     - 5 pins
     - 5 pins
     - 8 pins (``u_queue_lo`` read data, 107.2 fF)
   * - clock pins over 150 ps at tt
     - 10
     - 3
     - 3 (454 ps at ``u_feat_area`` clk0)
   * - mean ``clk`` against ``aclk``, ss
     - 0.007 ns
     - 0.158 ns
     - -0.005 ns

The worst setup paths start at ``u_label/allocated`` and end in the labeler's ``recent_valid`` and ``ending``
registers. The worst hold path runs from ``u_label/u_area_merge/wr_select`` into the ``u_feat_area`` SRAM, whose
clock pin has the slowest slew of the block (454 ps).

Next
----

- The global routing of the next round gives the 30% of nets of worst slack preference (commit 394aa1f, run
  eco-9), so that a critical net is not the one sent around.
- Sign-off of eco-8: run signoff-9.
