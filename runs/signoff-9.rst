signoff-9: full sign-off of eco-8
=================================

Run signoff-9 is ``RECORD=1 NUM_CORES=6 scripts/signoff.sh base`` (signoff 1.6d) on the work tree of commit
394aa1f, judging eco-8 (route-6 after the post-route round of flow 0071ac5, ``runs/eco-8.rst``). It renewed
``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF FAIL ddp (not signed off): 25 passed; failed: clocks; open: antenna, slack, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

The clocks item failed only on two pending rows with nothing left under them: the clock-pin slew at tt (145.5 ps
against 150 ps on the worst of 10,076 pins) and the ``clk`` port registers in the functional mode at ss (0.350 ns
against 0.5 ns). Both rows were removed (commit 2c08171), and signoff-10 repeats the run with them gone.

Passed
------

DRC (236 KLayout rules, 2,120 s), LVS (307,629 instances, 124,759 nets, 1,295 s), the routing checks, static IR
drop (0.516% on VDD, 0.507% on VSS against 3%), equivalence with the synthesized netlist (every output, register
and macro input proved), the 24 gate-level items, power and the project's own scripts:

.. code-block:: text

   SCAN chains hold 10067 flip-flops, the netlist 10067, a chain 1258.4 on average, skew 12.5 ns
   XCHECK PASS
   IDLE POWER PASS ratio=0.027
   floorplan check: pass
   clk       9918     6.410     6.844     9.079     2.670   (ss)
   aclk       169     6.708     6.868     7.026     0.318   (ss, mean clk - mean aclk -0.024 ns)
   clk       9918     2.415     2.689     3.550     1.135   (ff)
   aclk       169     2.561     2.594     2.717     0.156   (ff, mean clk - mean aclk 0.096 ns)

Idle power is 2.978 mW of standard cells in the idle window against 111.518 mW in the load window (2.7%) at tt
with the round's SPEF. Both clocks toggle through the idle window (4,000 ``clk`` and 2,000 ``aclk`` cycles), no
unit gate runs, and the ungated trunk takes 2.775 mW of it.

Open
----

.. list-table::
   :header-rows: 1

   * - item
     - signoff-8 on eco-7
     - signoff-9 on eco-8
   * - setup, func, ss
     - -1.719 ns, 383 endpoints
     - -0.314 ns, 56 endpoints (TNS -6.04 ns)
   * - hold, func, ss / tt / ff
     - -0.872 / -0.591 / -0.367 ns
     - -0.499 / -0.272 / -0.162 ns
   * - ``clk`` port registers, func, ss
     - 0.598 ns (29 of 122 over)
     - 0.350 ns, met
   * - port registers, shift, ss
     - 2.298 ns against 1.5 ns
     - 1.163 ns, met
   * - clock-pin slew at tt
     - 143.9 ps
     - 145.5 ps
   * - slew over 0.5 ns at ss / tt / ff
     - 1,206 / 200 / 91 pins
     - 930 / 185 / 80 pins
   * - capacitance at ss
     - 5 pins
     - 8 pins
   * - antennas
     - none
     - 1 net (ratio 797 against 400)

The worst setup paths start at ``u_label/allocated`` and end in the labeler's ``recent_valid`` and ``ending``
registers. The worst hold path runs from ``u_label/u_area_merge/wr_select`` into the ``csb0`` pin of the
``u_feat_area`` SRAM, whose timing view is typical only. The worst slew pins are antenna diodes that the antenna
rounds after detailed routing added to long nets, and the capacitance misses are the record queue's SRAM read
data, whose wires detour at the south row's pin edge.

Not run: ``signoff run --release`` and the reduced outline, which has no routed database.
