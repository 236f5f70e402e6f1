signoff-5: timing checks on route-4
===================================

Run signoff-5 ran ``signoff run signoff/ddp.toml --only timing`` (signoff 1.6d, eight workers) on route-4's final
database (RTL beb0778, flow 95986f9), the first routed database with the clock trees of commit 9468749. No ECO
round had run on it. Only the timing checks ran: logic, layout, DRC, LVS, power and the gate-level runs did not.

.. code-block:: text

   OPEN  slack        45 of 48 items passed
        fail setup/func/ss_100C_1v60: -0.55429 ns (at least 0), u_label/feature_addr[2]$_DFF_PN0_/Q to
             u_label/feature_select$_DFF_PN0_/D; 20 of 22895 endpoints miss, by 2.389 ns in all
        fail hold/shift/tt_025C_1v80: -0.064402 ns, rst_n to u_core_reset/first_stage$_DFF_P_/D
        fail hold/shift/ff_n40C_1v95: -0.084358 ns, rst_n to u_core_reset/first_stage$_DFF_P_/D
   OPEN  electrical   7 of 19 items passed
        fail slew/func/ss_100C_1v60: 1242 pins over; worst ANTENNA_11/DIODE 2.911 ns (at most 0.5)
        fail capacitance/func/ss_100C_1v60: 4 pins over; worst _20_/Y 186.5 fF (at most 93.39)
   FAIL  clocks       14 of 18 items passed
        fail pending/port_skew/shift/ss_100C_1v60/clk: nothing fails under the pending row ...: remove the row
        fail pending/port_skew/func/ss_100C_1v60/aclk: nothing fails under the pending row ...: remove the row
        fail slew/func/tt_025C_1v80: 593.67 ps (at most 150), u_regs/ar_full$_SDFF_PN0_/CLK; 29 of 10076 pins over
   PASS  parasitics, corners, exceptions, constrained, sdc

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-4 on route-3
     - signoff-5 on route-4
   * - setup, func, ss
     - -1.131 ns, 10 endpoints
     - -0.554 ns, 20 endpoints (TNS -2.389 ns)
   * - hold
     - func met; shift -0.341 ns at ss on ``rst_n``
     - func met; shift met at ss, -0.064 ns at tt and -0.084 ns at ff on ``rst_n``
   * - ``aclk`` port skew, func
     - 1.187 ns against 0.75 ns
     - met
   * - clock-pin slew at tt
     - 761 ps on 28 pins
     - 594 ps on 29 pins
   * - slew over 0.5 ns at ss
     - 1,247 pins
     - 1,242 pins
   * - capacitance at ss
     - 7 pins
     - 4 pins

The balanced free registers of commit 9468749 cleared the ``aclk`` port skew and the shift-mode port skew, so
their two pending rows were removed. The hold miss at the reset synchronizer fell from 0.341 to 0.084 ns. Setup
is still missed inside the labeler, whose cells sit on both sides of the feature row, and the slew misses are the
antenna diodes on long nets. All of these are the ECO round's work, which has not run on route-4.

Idle power
----------

``scripts/idle_power.sh`` on route-4's netlist and the flow's SPEF, with the workload's activity, gave 2.210 mW
of standard-cell power in the idle window against 106.837 mW in the load window, a ratio of 2.1% against the limit
of 15%:

.. code-block:: text

   idle window: 412606.250 to 462606.250 ns, 50000.000 ns, 4000 clk cycles, 2000 aclk cycles
     clock network                     2213     2.026
     sequential                       10076     0.184
     combinational                   111233     0.000
     standard cells                  123522     2.210
     ungated trunk                      106     2.007
     clk_pin          clk                                  8000      8000      8000 clock
     aclk_pin         aclk                                 4000      4000      4000 clock
     unit gates running: 0 of 9
   IDLE POWER PASS ratio=0.021

Both clocks toggle through the idle window, no unit gate runs, and the ungated trunk takes 2.007 mW of it.
