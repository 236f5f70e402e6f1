eco-2: the post-route repair round on route-2
=============================================

Round eco-2 ran the commands of ``make eco`` (``flow/eco.tcl`` of commits 8de98bd and d629e28) on route-2's final
database (RTL beb0778, flow 74c8a0c) at eight threads. The stage chain was not used, because the base's stamps were
out of date after the placement change of place-10. The round was stopped in detailed routing.

The figures before the round are extracted at the three corners, the others are on placement estimates for the
edited nets and extracted parasitics for the rest:

.. list-table::
   :header-rows: 1

   * - step
     - setup ss
     - hold ss / tt / ff
     - slew pins
     - clock pins over 150 ps
   * - route-2, extracted
     - -1.899 ns (297 endpoints)
     - -0.391 / -0.335 / -0.198 ns
     - 6,410 (worst 3.28 ns)
     - 61
   * - slew and load repair (test_mode's case analysis lifted)
     - -1.036 ns
     - -0.423 / -0.335 / -0.198 ns
     - 558
     - 61
   * - clock leaves split (11 nets)
     - -1.036 ns
     - -0.617 / -0.343 / -0.246 ns
     - 521
     - 4
   * - setup repair
     - -0.018 ns
     - unchanged
     - 519
     - 4
   * - hold repair
     - -0.018 ns
     - +0.134 / +0.068 / +0.051 ns
     - 519
     - 4

``aclk`` was already within 0.042 ns of ``clk`` at ss and 0.025 ns at ff, so no delay cell was added. Half of the
setup gap closed in the slew repair alone: the long nets that the placer had strung across the feature row got
repeaters. Detailed placement moved 5,009 new and resized cells, and 12,624 nets changed their pins.

Three problems came up in the routing part:

- The setup repair stopped at once with ``[ERROR GRT-0703] No segment was found in the routing that connects to
  the pin position`` inside ``global_route -start_incremental``. The round then routed the block globally in full
  after the edits (12.5 minutes), which left 6,386 edges over capacity among the kept wires.
- The detailed router stopped with ``[ERROR DRT-1231] Pin ... does not have access point`` five times, each time on
  the reset pin of a flip-flop next to the edits (``u_label/s1_line[2]``, ``u_factor/block[0]``,
  ``u_score/s3_p[44]``, ``u_factor/u_mult1/mask[20]``, ``u_factor/mean_fine[33]``), in iterations 0, 2 and 4. The
  script then takes the wires off the nets around that pin and routes again from the start. Its first lookup of the
  pin dropped the name's escapes and failed; that was fixed in commit d629e28.
- The router keeps the nets that still have wires, also in a new session, so the 12,624 changed nets were routed
  among them. That is slower than routing the block afresh: 153,282, 116,479, 114,161 and 102,524 violations
  after iterations 0 to 3 of the last attempt, against 101,505 after the first iteration of route-3, which routed
  the whole block.

The round was stopped after 2 hours 5 minutes, in its fifth routing attempt, to leave the machine to route-3. The
figures after routing, the antenna and fill steps and the GDS were not reached.

Fix (this commit): the round takes the wires off every signal net and routes the block afresh on the repaired
placement. A round then costs as much as the routing stage, about three hours here.
