eco-4: the post-route repair round on route-4
=============================================

Round eco-4 ran ``flow/eco.tcl`` of commit 0e9eb71 (``make VARIANT=base NUM_CORES=14 eco``) on route-4's final
database (RTL beb0778, flow 9468749). The repair steps met setup and hold on their own figures, but routing failed,
so the round wrote no database and no sign-off figure came from it. The run was stopped in its antenna rounds after
5 h 25 min.

The first column is extracted at three corners. The others are on placement estimates for the edited nets and on
the extracted parasitics for the rest. Hold is func mode, with the hold exemption of ``rst_n`` and ``aresetn``
lifted before the hold repair (commit c38b5f5), so that the shift-mode check into the synchronizers' first stages
is repaired as well.

.. list-table::
   :header-rows: 1

   * - step
     - setup ss
     - hold ss / tt / ff
     - slew pins
     - cap pins
     - clock pins over 150 ps (tt)
   * - route-4, extracted
     - -0.554 ns (20 endpoints)
     - +0.259 / +0.057 / +0.010 ns
     - 1,238 (worst 2.911 ns, ``ANTENNA_11``)
     - 4 (``_20_/Y`` 186.5 fF)
     - 34 on 9 nets
   * - slew and load repair
     - -0.554 ns
     - unchanged
     - 453
     - 3
     - 34
   * - clock leaves split
     - -0.554 ns
     - -0.684 / -0.381 / -0.257 ns
     - 442
     - 3
     - 5
   * - setup repair
     - +0.059 ns
     - as above
     - 442
     - 3
     - 5
   * - hold repair (230 buffers)
     - +0.059 ns
     - +0.187 / +0.094 / +0.051 ns
     - 442
     - 3
     - 5

The ``aclk`` match needed no edit (-0.001 ns at ss, +0.055 ns at ff on route-4).

Routing
-------

The edits placed 1,120 new and resized cells. 2,826 nets changed their pins and 2,528 of them lost their wires.
Global routing among the kept wires overflowed on 1,129 edges, at most three over on one edge:

.. code-block:: text

   Total          840896         93484           11.12%             7 /  7 / 1129

With commit 0e9eb71 the round gave the detailed router 20 iterations among the kept wires before routing afresh.
Three pins without an access point (DRT-1231, reset pins of ``$_DFFE_PN0P_`` flip-flops) restarted the router
twice, and each restart ran its own iterations. The count fell from 43,346 in the first iteration to 22,971 in
the ninth and then stayed at 22,847. Most were shorts on met1 (22,703) and met2 (7,685) in the ninth iteration.

The round then took the wires off all 123,153 nets and routed afresh. Global routing of the whole block had no
overflow, but the detailed router in the same session started again from 22,847 violations and kept that count
for 64 iterations (13,956 s into the round). Destroying the wires in the database did not reset the detailed
router's own copy of the routing, so a second ``detailed_route`` in one session is not a fresh route. The antenna
rounds then began on that result and the run was stopped.

Findings
--------

- The repair steps reach setup +0.059 ns and hold +0.051 ns (ff) on their estimates with 9 resized cells for setup
  and 230 hold buffers, so the setup and hold classes of signoff-5 need only a small edit.
- The slew repair leaves 442 pins on the resizer's own view. On route-4 the 225 nets over the limit are clock
  tree nets above the leaves (22 nets, 344 pins), the unit clock gates' ``scan_en`` nets (5 nets, 70 pins), long
  nets with many antenna diodes (15 nets, 251 pins, for example the moment accumulator's gate enable ``_02_`` with
  33 diodes driven by a ``nand2_1``) and 183 other signal nets. The resizer upsized ``_20_`` to ``nand2_4`` and left
  the net at 0.66 ns without buffering it. None of these classes was repaired in this round.
- Routing among kept wires fails when that global routing overflows, here as in eco-2. Moved and new cells may
  land under kept wires that the detailed router does not take up, which would explain shorts that do not fall.
  This was not checked against the violation report, which the stopped run did not write.
- Routing afresh must happen in a session of its own, or in a session that has not run the detailed router.

Not done: the sign-off run, the second pass of the round, the GDS and the hand-off views.
