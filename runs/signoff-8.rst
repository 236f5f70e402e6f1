signoff-8: full sign-off of eco-7
=================================

Run signoff-8 is ``scripts/signoff.sh base`` (six threads, signoff 1.6d) in the work tree of commit 7e5c3db,
judging eco-7 (``runs/eco-7.rst``), without ``RECORD``. It was read only briefly at the end of the session.

.. code-block:: text

   SIGNOFF FAIL ddp (not signed off): 25 passed; failed: antenna, clocks, record; open: slack, electrical;
   not applicable: frozen, rebuilt, levels, faults

DRC (1,704 s), LVS, routing, IR, equivalence, the 24 gate-level items, power and every own script passed (scan
shift, four-state, idle power, floorplan, both clock-tree checks). The figures of report.json are worse than on
eco-5 in timing:

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-6 on eco-5
     - signoff-8 on eco-7
   * - setup, func, ss
     - -1.237 ns
     - -1.719 ns
   * - hold, worst corner
     - -0.157 ns (ss)
     - -0.872 ns (ss), -0.591 ns (tt), -0.367 ns (ff)
   * - port registers from the mean arrival
     - 0.784 ns
     - 2.298 ns
   * - clock skew
     - n/a
     - 2.911 ns
   * - clock-pin slew at tt
     - 179 ps
     - 143.9 ps

The port-register figure of 2.298 ns in the table is the shift mode's, over all 7,547 scan flip-flops against
1.5 ns. In the functional mode the ``clk`` port registers miss by 0.598 ns against 0.5 ns at ss (29 of 122) and
pass at tt and ff.

Cause
-----

Both antenna items and the clock-pin slew pass. They fail only because their pending rows have nothing left to
cover (``nothing fails under the pending row ddp:antenna:nets: remove the row``).

The timing misses come from wires that the round's global routing took far around. The worst setup path runs
through one gate whose output net carries 414.9 fF to a single load:

.. code-block:: text

     1  414.9489    1.8309    1.1095   12.7074 ^ u_label/_25600_/Y (sky130_fd_sc_hd__nand2_4)
     1    2.6514    0.3047    1.0956   13.8030 v u_label/_25601_/Y (sky130_fd_sc_hd__nor2_1)
                                       -1.7192   slack (VIOLATED)

The two pins of that net (``u_label/_20869_``) stand 197 um apart at y = 508.6 um in band B. Its guide climbs
through the feature row's channel on met2 to y = 1,028 um, runs east on met3 in band A to y = 1,145 um, and comes
back down. The worst hold path is the same kind of fault on a clock net. ``clknet_6_16__leaf_label_clk_regs`` grew
from 0.3 to 0.8 pF, so its leaf buffers switch 1.9 ns late, and the scan path from
``u_label/u_area_merge/history2[25]`` to the SCD pin of ``u_label/owner[116]`` misses hold by 0.872 ns at ss:

.. code-block:: text

     7  820.6750    1.0475    0.7628    7.6898 ^ clkbuf_6_16__f_label_clk_regs/X (sky130_fd_sc_hd__clkbuf_16)
    11   44.4818    0.1419    1.8724    9.5621 ^ clkbuf_leaf_74_label_clk_regs/X (sky130_fd_sc_hd__clkbuf_16)

The same leaves hold ``u_label/touched[245]``, the latest sink at 9.118 ns. Comparing the total capacitance of
every net in the SPEF of route-6 (the round's own extraction) with this run's, 152 nets grew by more than 50 fF,
40 by more than 0.1 pF and 13 by more than 0.2 pF, most of them in the labeler and the record queue. Over the whole
block the capacitance rose from 991.5 to 1,022.7 pF.

These nets are the ones that global routing among the kept wires had to route again. In eco-7 it cleared 13,589
kept nets through 3,364 overflowed edges and routed them among the remaining route-6 wires, which left little
room in band B, so the router sent them around. The detailed router then followed those guides exactly.

The mean ``clk`` arrival hardly moved (6.935 ns on route-6 by the round's measurement, 7.011 ns here by
``scripts/clock_tree.tcl``). The slow ``clk_regs`` trunk with its sixteen delay buffers is route-6's own.

Fix
---

The post-route round now clears every signal wire before global routing, routes the block globally afresh with
the grt round's antenna repair, and then routes it in detail along the new guides (commit 0071ac5). On an empty
layout the router gives the unchanged nets nearly the flow's own guides. Run eco-8 tests it on route-6.
