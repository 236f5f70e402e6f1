route-5: detailed routing of the repaired global routing
=========================================================

Route-5 is the detailed routing of run grt-11's database (RTL beb0778, flow of commit e4718c1, ``make
VARIANT=base NUM_CORES=11 route``), with one antenna round after it in place of route-4's three.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 112515.      first iteration
   [INFO DRT-0199]   Number of violations = 74721.
   [INFO DRT-0199]   Number of violations = 9329.        fifth
   [INFO DRT-0199]   Number of violations = 52.          21st
   [INFO DRT-0199]   Number of violations = 0.           40th
   Took 5682 seconds: detailed_route ...
   [INFO GRT-0012] Found 148 antenna violations.
   [INFO GRT-0015] Inserted 270 diodes.
   [INFO DRT-0199]   Number of violations = 8543.        first iteration of the antenna round

Detailed routing reached no violation after its 40th iteration in 1 hour 35 minutes at eleven threads (route-4
needed 35 iterations and 3.5 hours on the slower machine at the same count). One violation stayed from the 27th
to the 39th iteration. The first four iterations took about 10 minutes each and the later ones 1 to 2 minutes.

The antenna round routed its 270 diodes to no violation, and 11 nets (15 pins) stay over the antenna ratio for the
ECO round. The routing stage took 2 hours 15 minutes in all. The flow's final steps wrote the database and its GDS.

The ECO round (``make eco``, flow e4718c1) measured the final database before its repairs, with parasitics
extracted at three corners by OpenRCX from the kit's rules. These are not sign-off figures.

.. list-table::
   :header-rows: 1

   * - figure
     - route-4 (eco-4's input)
     - route-5
   * - setup ss
     - -0.554 ns, 20 endpoints
     - -0.622 ns, 15 endpoints (TNS -2.513 ns)
   * - hold ss / tt / ff
     - +0.259 / +0.057 / +0.010 ns
     - +0.080 / -0.052 / -0.042 ns (1 and 2 endpoints)
   * - slew pins over the limit (ss)
     - 1,238
     - 826, worst 1.615 ns at ``u_core_reset/second_stage`` ``CLK``
   * - capacitance pins over the limit (ss)
     - 4
     - 2
   * - clock pins over 150 ps (tt)
     - 34
     - 33 on 9 nets, worst 1,103 ps
   * - ``clk`` - ``aclk`` mean arrival, ss / ff
     - -0.005 / +0.053 ns
     - -0.032 / +0.042 ns

The repairs before detailed routing halved the slew misses and the setup endpoints, but setup is still 0.62 ns
short, and hold at tt and ff now misses on three endpoints.

The ECO round on this database (flow e4718c1) reached, on its estimates for the edited nets, setup +0.056 ns,
hold +0.195 / +0.095 / +0.051 ns, 366 slew pins and 5 clock pins over 150 ps (13 leaf buffers), and then stopped
in placement:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 2 instances:
   [INFO DPL-0035]  u_label/eq\[251\]\[1\]$_DFFE_PP_
   [INFO DPL-0035]  u_label/eq\[33\]\[1\]$_DFFE_PP_
   [ERROR DPL-0036] Detailed placement failed.

Two resized flip-flops found no room among their locked neighbours. A retry that let the cells within 20 um move
did not find those cells among the placement check's failures and stopped in the same way, so it was not kept.
The round wrote no database.

.. image:: route-5_routed.png
   :alt: cells of route-5
