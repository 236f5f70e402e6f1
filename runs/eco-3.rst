eco-3: the post-route repair round on route-3
=============================================

Round eco-3 ran ``flow/eco.tcl`` of commit d178ec9 (the round that routes the block afresh after its edits) on
route-3's final database (RTL beb0778, flow 37d2e3f) at six threads. It was the first round to pass the repair steps
and global routing. The machine was shut down in the first iteration of detailed routing, so no repaired database
and no sign-off figure came from it.

The first row is extracted at three corners. The others are on placement estimates for the edited nets and on the
extracted parasitics for the rest.

.. list-table::
   :header-rows: 1

   * - step
     - setup ss
     - hold ss / tt / ff
     - slew pins
     - cap pins
     - clock pins over 150 ps
     - ``aclk`` against ``clk`` (ss / ff)
   * - route-3, extracted
     - -1.131 ns (10 endpoints)
     - +0.092 / +0.025 / +0.004 ns
     - 1,243 (worst 2.841 ns, an antenna diode)
     - 7 (``u_queue_lo`` dout0[31], 120.3 fF)
     - 33 on 9 nets (worst 1,004 ps, ``u_queue_lo`` clk0)
     - -0.929 / -0.268 ns
   * - slew and load repair
     - -0.313 ns
     - unchanged
     - 406
     - 6
     - 33
     - unchanged
   * - clock leaves split
     - -0.313 ns
     - -0.668 / -0.365 / -0.249 ns
     - 406
     - 6
     - 5
     - unchanged
   * - ``aclk`` matched
     - -0.313 ns
     - as above
     - 406
     - 6
     - 5
     - -0.015 / +0.071 ns
   * - setup repair
     - +0.054 ns
     - as above
     - 406
     - 6
     - 5
     - as above
   * - hold repair
     - +0.054 ns
     - +0.192 / +0.095 / +0.051 ns
     - 406
     - 6
     - 5
     - as above

The hold figures here are func mode only. Splitting the slow clock leaves moved the hold slack down by up to
0.76 ns, and the hold repair recovered it. A leaf that gets a buffer captures later than its driver's other loads,
which is the likely cause; the paths were not read one by one.

Detailed placement legalized 1,137 new and resized cells with every pin accessible. 2,546 nets changed their pins,
and the wires of all 122,862 routed nets were taken off. Global routing of the repaired placement ended without
overflow at 41.21% of the resources, after 1,021 s of the round.

Not explained: 403 to 406 pins stay over the slew limit after the slew repair. The round did not print which they
are. Route-3's worst were antenna diodes on long nets and the SRAM read-data pins. The figure after routing will
tell whether the repair missed them or only the estimate did.

The SPEF reader warned ``STA-1650 net clone_1_u_pixel_in_gate/u_cell not found`` for a net that the setup repair
of route-3 had cloned. The name holds a hierarchy separator without being in a hierarchy, which is the likely
reason the lookup failed. That net's wire is then estimated; whether other cloned nets are affected was not checked.
