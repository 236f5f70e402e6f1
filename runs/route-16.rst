route-16: the base of de2fca0 from synthesis
============================================

Route-16 lays out the base with the RTL of commit de2fca0, whose record data flops have no reset, on the flow of
route-15, in a build folder of its own (``make grt NUM_CORES=4`` from a work tree of de2fca0), beside route-15's
grt round. It shows whether route-15's overflow at the south row's pin edge comes back with another placement of
nearly the same netlist.

Synthesis gives 106,377 cells and 788,090 um² of standard cells with the scan flops, which the frozen outline holds at
42.03% starting utilization (``flow/utilization.tcl``). Global placement took 3,593 s and its timing-driven
repair added 153,904 um² (+17.74%) in its first round, close to route-15's 155,380 um². The chains after placement
hold 1,291 flip-flops in chain 0 and 1,292 in each other chain, with nine lockup latches, as in route-15.

.. code-block:: text

   worst slack max -0.55                      (after the placement repair; route-15 -1.32, route-14 -0.66)
   clock balancing: 38 delay cells, branch means within 0.652 ns
   Took 845 seconds: repair_timing -setup_margin 0.05 -hold_margin 0.1 -repair_tns 100 ...
   worst slack max -0.66                      (route-15 -1.30, route-14 -0.82)
   worst slack min 0.10
   tns max -4.25                              (route-15 -11.23, route-14 -9.33)

The sign-off logic checks ran on the placed database through a scratch configuration (the project's, with the
netlist and database paths changed), from the work tree of de2fca0:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 62 s
   PASS  equiv        6 of 6 items passed, 83 s
   PASS  crossings    4 of 4 items passed, 93 s
   PASS  rtl          7 of 7 items passed, 1324 s
         note: not a full proof: 368 of 31715 compare points rest on 20000 random cycles

Global routing
--------------

The flow's global routing ended without overflow, unlike route-15's (94 edges):

.. code-block:: text

   Total          1708140        655549           38.38%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 6436044 um

The grt round
-------------

The grt round routed its input and the repaired netlist without overflow. Its legalization moved cells up to
154.9 um (route-15 471.9 um, route-14 162.6 um), and setup went from -0.070 ns on the repair's estimates to -0.511 ns
on global-route parasitics.

.. list-table::
   :header-rows: 1

   * - after the grt round
     - route-16 (de2fca0)
     - route-15 (287c6fb)
     - route-14 (ff3eafe)
   * - global routing
     - 0 edges over
     - 66
     - 0
   * - setup, ss
     - -0.511 ns, 81 endpoints, TNS -9.10 ns
     - -1.327 ns, 247 endpoints
     - -0.654 ns, 98 endpoints
   * - hold, ss / tt / ff
     - 0.382 / 0.155 / 0.058 ns
     - 0.209 / -0.131 / -0.208 ns
     - 0.157 / 0.082 / 0.021 ns
   * - slew over the limit, ss
     - 221 pins, worst 0.914 ns
     - 406 pins
     - 315 pins
   * - capacitance over the limit, ss
     - 5 pins, worst 96.3 fF (``u_queue_lo`` read data)
     - 31 pins
     - 11 pins
   * - clock pins over 150 ps, tt
     - 53, worst 625 ps
     - 51, worst 1,223 ps
     - 51, worst 710 ps
   * - mean clk less mean aclk, ss / ff
     - 0.040 / 0.105 ns
     - 0.089 / 0.118 ns
     - 0.049 / 0.096 ns

``scripts/clear_timing.tcl`` on this database (placement parasitics) finds the record port within its budget
(``rec_valid`` +1.038 ns, ``pix_ready`` +0.342 ns) and 89 settings and command flops of ``u_regs`` late through the
MIN_AREA wait, worst -0.705 ns at ``core_min_area[9]``:

.. code-block:: text

   clear timing: 139 endpoints behind a clear, worst slack -0.705 ns at u_regs/core_min_area[9]$_SDFFCE_PN0P_/D, 89 violated

Route-15's overflow did not come back, so it came from that run's placement rather than from the netlist, and the
flow's outcome at the south row's pin edge still varies from run to run. Detailed routing of this database was not
started in this session, since it takes about three hours and the session ends before it would. The database is
kept in ``/var/cache/ddp-build16`` for the next attempt. The layout after the grt round is in
``runs/route-16_grt.png``.

