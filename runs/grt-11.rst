grt-11: repair on global-route parasitics before detailed routing
==================================================================

Round eco-4 showed that the post-route round cannot route 2,826 changed nets among route-4's wires. The repairs
that moved most nets (slew, load and hold) now run before detailed routing, on the global router's parasitics,
where new cells cost no routing. ``make grt`` runs the flow's global routing with its antenna diodes and then
``flow/eco.tcl`` as its grt stage (``ECO_STAGE=grt``). The stage routes the input globally again for its
parasitics, repairs slew and load, splits slow signal nets, repairs setup and hold at ss, tt and ff with placement
estimates on the edited nets, places the new and resized cells with every other cell locked, routes the whole
block globally again, adds diodes and measures. All four tries below started from the rebuilt base's global
routing (run grt-10's database, RTL beb0778) at 11 threads and took 10 to 13 minutes each.

Tries
-----

1. Slow clock nets above the leaves got a clock buffer in series at the centre of their slow loads, and slow
   leaves were split as in the post-route round. Hold then missed by 0.49 ns at tt once routed. The worst path
   runs through one of the new buffers, which drove 14 leaves 1.17 ns after its input:

   .. code-block:: text

      3    0.522    0.353    0.332    3.096 ^ clkbuf_5_9_0_label_clk_regs/X (sky130_fd_sc_hd__clkbuf_16)
     14    0.212    0.362    1.170    4.266 ^ slow_net_257565/X (sky130_fd_sc_hd__clkbuf_8)
     ...
                                    -0.491   slack (VIOLATED)   u_label/ending[211]$_DFF_PN0_/SCD, tt

2. Copies of the clock driver at the centres of the far loads, fed from the driver's input net. On estimates
   setup and hold were met, but once routed the mean ``clk`` arrival moved from 6.04 to 6.46 ns and hold missed
   by 1.45 ns at ss.
3. A second repair pass on the new global routes stopped with EST-0104 (inconsistent parasitics state) when the
   parasitics source was switched back to placement estimates. Its figures before that pass, with the split
   leaves but no clock buffer above them, still showed hold 0.93 ns short at ss.
4. Clock nets are left alone before detailed routing: no leaf split and nothing above the leaves. This is the
   flow of commit e4718c1.

Figures
-------

Global-route parasitics, three corners, 5% OCV, func mode with the hold exemption of ``rst_n`` and ``aresetn``
lifted.

.. list-table::
   :header-rows: 1

   * - database
     - setup ss
     - hold ss / tt / ff
     - slew pins (ss)
     - cap pins
     - clock pins over 150 ps (tt)
     - ``clk`` - ``aclk`` (ss / ff)
   * - input, flow's global routing
     - -0.578 ns (83 endpoints)
     - -0.105 / -0.192 / -0.186 ns
     - 773 (worst 3.011 ns at ``ANTENNA_11``)
     - 13
     - 43 on 9 nets
     - -0.111 / +0.047 ns
   * - try 1
     - -0.533 ns (95)
     - -0.442 / -0.491 / -0.444 ns
     - 230
     - 9
     - 9
     - -0.036 / +0.080 ns
   * - try 2
     - -0.566 ns (82)
     - -1.446 / -0.828 / -0.576 ns
     - 375
     - 10
     - 3
     - +0.314 / +0.222 ns
   * - try 4, on estimates before global routing
     - +0.005 ns
     - +0.317 / +0.153 / +0.054 ns
     - 273
     - 10
     - 43
     - n/a
   * - try 4, routed globally (kept)
     - -0.368 ns (43, TNS -5.363 ns)
     - +0.369 / +0.133 / +0.046 ns
     - 446 (worst 1.231 ns at ``u_queue_lo`` ``clk0``)
     - 7
     - 43 on 9 nets (worst 786 ps)
     - -0.093 / +0.058 ns

Try 4 resized 1,507 cells, added 48 buffers in slew repair, 13 buffers on slow signal nets and the hold buffers,
and placed 1,671 cells. Global routing of the result had no overflow. Antenna repair then added 973 diodes and 201
jumpers. Setup lost 0.37 ns against the estimates, and the diodes brought slew back from 273 to 446 pins.

What is left for the post-route round: setup on 43 endpoints, slew at the diodes, the SRAM read-data loads, the
clock leaves and the clock nets above them. The leaf split stays in the post-route round, where its buffers' nets
are extracted. The clock nets above the leaves (a clock buffer driving up to 25 leaf buffers over about 950 um)
need a tree built with a slew limit. On the tree's database with the calibrated placement estimate, 592 load pins
of 45 clock nets exceed 0.45 ns at ss, mostly ``clkbuf_16`` cells driving 10 to 24 leaf buffers of the labeler,
score and moment branches. A scratch tree with ``-distance_between_buffers 200`` left 549 pins on 42 nets, and
``repair_clock_nets`` with a wire limit of 300 or 600 um (81 and 22 nets buffered) left 590. The fanout of the
upper tree levels, not wire length alone, sets these slews. That is not fixed.
