eco-10: one light round on route-7, routing only the nets it changed
=====================================================================

Route-7's final database (RTL beb0778, flow c98cc05) measures better on hold and slew than either round that
routed the block afresh after its repairs. Its figures, taken by ``flow/eco.tcl`` with OpenRCX at three corners at
the start of every round on it:

.. code-block:: text

   SUMMARY 6_final setup ss WNS -0.308 ns TNS -1.002 ns failing endpoints 9
   SUMMARY 6_final hold ss WNS -0.172 ns failing endpoints 6
   SUMMARY 6_final hold tt WNS -0.194 ns failing endpoints 8
   SUMMARY 6_final hold ff WNS -0.129 ns failing endpoints 9
   SUMMARY 6_final slew ss 637 pins over the limit, worst 2.481 ns at ANTENNA_2087/DIODE
   SUMMARY 6_final capacitance ss 5 pins over the limit, worst 144.300 fF at u_record_queue/u_queue_lo/u_macro/dout0[29]
   SUMMARY 6_final clock_slew tt 10 clock pins over 150 ps on 5 nets, worst 943 ps at u_record_queue/u_queue_lo/u_macro/clk0

Eco-9's round on the same layout (route-6, identical to route-7) had ended at setup -0.436 ns, hold -0.604 ns at ss
and 940 slew pins. The first round of the two-round ``make eco`` of commit fb9dbb7 was started again on route-7 at
the start of this session and stopped at the start of its detailed routing, since it repeats eco-9.

The 637 slew pins lie on 174 nets (a scratch script grouped ``report_check_types -max_slew -violators`` at ss by
net). 156 are signal nets: repair buffers driving 200 to 1,000 um across the feature row (``u_label/net56646``,
``buf_8`` at y = 1,072 um to a ``buf_4`` at y = 590 um with six diodes at its end, 2.481 ns), and slow gate
outputs. 18 are clock nets of the tree's upper levels, 138 pins, for example
``clknet_6_24__leaf_label_clk_regs``, whose ``clkbuf_16`` at y = 590 um drives seven leaf buffers at y = 1,064 to
1,142 um, across the feature row.

Commit cbe6456 makes ``make eco`` one round on the final database: the usual repairs at a 10% slew and load
margin (``ECO_DESIGN_MARGIN``, 20% before), on the extracted wires, with the global router started incrementally
before the first edit; only the nets that changed their pins and the kept nets whose low-layer wires come within
0.5 um of a new or moved cell lose their wires; the changed nets get new guides from the incremental global
routing, and the round fails rather than routing afresh.

First start (stopped)
---------------------

The repairs placed 610 cells, and the round cleared 795 changed and 2,326 crossing nets. But the input's antenna
repair, which ran after the incremental start, had routed every net globally again on an empty grid:

.. code-block:: text

   [INFO GRT-0012] Found 120 antenna violations.
   [INFO GRT-0015] Inserted 168 diodes.
   Total          3639052         19098            0.52%             0 /  0 /  0
   [INFO GRT-0014] Routed nets: 123565
   [INFO DRT-0199]   Number of violations = 124391.     (iteration 0; route-7's own: 114,273)

So every net had lost its guides. The run was stopped in the second iteration of detailed routing (86,425
violations). Commit 56aa346 leaves the input's diodes to the antenna rounds after detailed routing when only the
changed nets are routed, and stops the round when the incremental global routing routes more nets than changed
(``tests/eco/run.sh`` shows the guard passing on 737 of 795 routed nets and stopping on 123,565; ``make ci``
runs it).

Second start
------------

``make VARIANT=base NUM_CORES=10 eco`` on commit 56aa346. The grt round ran again, since ``flow/eco.tcl`` changed,
and wrote a ``5_1_grt.odb`` with the same SHA-256 as before (``beb5a6df...``), so detailed routing and the final
stage did not run again.

.. code-block:: text

   antennas of the input: 4 nets over the ratio
   antennas of the input: left to the antenna rounds after detailed routing
   [INFO RSZ-0039] Resized 243 instances.     [INFO RSZ-0038] Inserted 9 buffers in 212 nets.
   STEP repair_design: setup ss -0.003 ns, hold ss/tt/ff -0.172/-0.194/-0.129 ns, slew 232, capacitance 5, clock pins over 150 ps 10, 244 s
   clock leaves: 0 drivers upsized, 6 buffers inserted
   STEP clock_leaves: setup ss -0.003 ns, hold ss/tt/ff -0.611/-0.342/-0.228 ns, slew 239, capacitance 5, clock pins over 150 ps 4, 247 s
   slow nets: 57 nets, 41 buffers on signal nets
   STEP slow_nets: setup ss -0.003 ns, hold ss/tt/ff -0.611/-0.342/-0.228 ns, slew 125, capacitance 5, clock pins over 150 ps 4, 251 s
   STEP repair_setup: setup ss 0.049 ns, hold ss/tt/ff -0.611/-0.342/-0.228 ns, slew 125, capacitance 5, clock pins over 150 ps 4, 270 s
   [INFO RSZ-0046] Found 131 endpoints with hold violations.   [INFO RSZ-0032] Inserted 138 hold buffers.
   STEP repair_hold: setup ss 0.049 ns, hold ss/tt/ff 0.197/0.098/0.050 ns, slew 125, capacitance 5, clock pins over 150 ps 4, 291 s
   placement done after 295 s, 441 cells placed
   routing the changed nets: 802 nets lost their wires
   kept wires over the 441 new, resized or moved cells: 1752 nets lost their wires
   [INFO GRT-0014] Routed nets: 729
   incremental global routing: 729 of 996 changed nets routed

The clock-leaf buffers ahead of the SRAM clock pins moved those clocks and opened hold into the SRAMs (-0.611 ns at
ss), which the hold repair closed with 138 buffers. The 125 slew pins left on estimates are the clock nets, which
the round leaves as they are.

The detailed router did not keep the wires that were left: its first iteration again counted 27,046 violations
at 30% of the block, as in the first start, so in a session that reads the routed database it routes every net
again, now along the kept guides of route-7 for the unchanged nets and the new guides for the changed ones.

.. code-block:: text

   iteration      0        1       2       3       4      ...   16     17     ...   22    23    24
   eco-10     123,602  84,949  83,071  33,853  16,405   ...  1,054  2,981  ...  666   666   629
   route-7    114,273  76,140  73,028  25,777  10,179   ...  (0 at the end of the stage, 8,078 s at eight threads)

Each iteration takes 4 to 5 minutes at ten threads. The router converges more slowly than route-7's own
detailed routing, probably on the changed nets, whose new guides come from a grid that held no other net. At
landing (08:30 UTC) it was in iteration 26, started at 05:00 UTC; the antenna rounds, the measurement on
extracted wires and the GDS were not reached, and no sign-off run has judged the round. The round keeps running
and its figures go into the next record.

Findings
--------

- In a session that reads a routed database, the detailed router routes every net again, along the guides it
  finds, also when most nets keep their wires (eco-1 had said as much). Clearing only the changed nets saves
  nothing in detailed routing; what the round keeps is route-7's global routing for the unchanged nets.
- A repair that calls the global router after ``global_route -start_incremental`` (here ``repair_antennas``)
  routes every net again on an empty grid. The guard in ``flow/eco_reroute.tcl`` now stops such a round.
- The repairs are small on route-7: 243 resized cells, 50 slew buffers, 6 clock-leaf buffers, 4 setup resizes
  and 138 hold buffers. The slew pins left are on the clock tree's upper-level nets across the feature row,
  which the round does not touch (about 125 pins on estimates).

Addendum, 10:23 UTC: after 38 iterations the detailed router stood at 372 violations (451, 422, 787, 659, 449 and
372 over the last six), still without an end. The round is not converging as route-7's own routing did, which
reached 0 with the same guides for all but the 729 changed nets. Before another attempt, the changed nets' guides
should come from a grid that holds the other nets' usage (for example the emptied-copy guides of reroute-2 for the
changed nets only), and the region of the stubborn violations should be read from the router's report.
