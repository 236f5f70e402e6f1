cts-14, grt-9 and route-4: the free registers balanced
=====================================================

Run cts-14 built the clock trees again on place-10's placement (RTL beb0778) with the balance script of commit
9468749, at eight threads, and continued through global routing (grt-9) into detailed routing (route-4).

In cts-13 the gated branches ended within 0.14 ns of each other, but 12 free registers on the trunk, most of them
the AXI port registers, got their clock 1.0 ns early. They hang on the trunk nets that also feed the unit gates,
so a delay cell on their entry would have moved every branch (as it did in strip-4). The script now takes the
early free registers of each leaf net onto a clock buffer of their own at their centroid (``clock_free_N``) and
puts the delay cells ahead of that buffer, so the trunk is not touched.

.. list-table::
   :header-rows: 1

   * - figure (placement estimates, ss)
     - cts-13
     - cts-14
   * - delay cells added by the balance script
     - 15
     - 24
   * - spread of the branch means
     - 1.200 ns (free registers 1.0 ns early)
     - 0.158 ns
   * - free register groups (5, 6 and 1 sinks)
     - on the trunk
     - own buffer, 6.44 to 6.58 ns against branch means of about 6.5 ns
   * - setup / hold after the tree and its repair
     - -0.12 / +0.10 ns
     - -0.12 / +0.10 ns

Global routing (grt-9) ended without overflow at 40.94% of the resources (grt-8: 40.99%). The antenna repair of the
stage went from 562 to 465, 32 and 29 nets over its rounds.

A clean build of commit 7365f2b (``make final`` from synthesis, eight threads up to global routing) gave the same
figures: 24 delay cells with the branch means within 0.158 ns, setup 219 endpoints before the placement repair,
and global routing without overflow at 40.94% (658,028 of 1,607,353, 6,441,067 um of wire).

Detailed routing (route-4) of the first build was in its first iteration, about 24,000 violations at half of it,
when the machine was shut down. The clean build routed again from its own global routing, at eleven threads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 113096.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 77525.      (iteration 1)
   [INFO DRT-0199]   Number of violations = 55.         (iteration 20)
   [INFO DRT-0199]   Number of violations = 7.          (iterations 28 to 31)
   [INFO DRT-0199]   Number of violations = 0.          (iteration 35)
   Took 13079 seconds: detailed_route ... -droute_end_iter 64
   [INFO GRT-0012] Found 188 antenna violations.
   [INFO GRT-0015] Inserted 330 diodes.

Route-3 had reached no violation after its 22nd iteration, this run after its 35th, in 3 hours 38 minutes. Its
first antenna round (188 violations, route-3 had 181) was routing again when the session ended, and the run left
no database.

The next session routed the same global routing again at eleven threads (flow of commit 95986f9, the same stage
inputs). The router's sequence of violation counts was the same, iteration by iteration, and it reached no
violation after the 35th iteration in 12,580 s. The antenna check again found 188 violations, and 330 diodes went
in, 113 cells moving to make room. The router then worked on the routed block, keeping the wires of unchanged
nets:

.. code-block:: text

   pin access of the changed cells                     8 min 26 s
   iteration 0    13,553 violations                    3 min 54 s
   iteration 1     5,577                               3 min 20 s
   iteration 5     1,546                               4 min 5 s
   iteration 13      161                               2 min 56 s

Each of these iterations took 2 to 7 minutes, against 21 to 25 minutes for each of the first four iterations of
the whole block. The count falls about as slowly as in the full routing, though, so one antenna round costs
more than an hour. The ECO round of commit f30ced0 relies on this: it routes only the nets that its edits
changed, among the kept wires, and since commit 58d1adb it puts the diodes for the routed wires in together with
its other edits, so that a single routing pass serves both.

This time the stage ran to its end. The first antenna round reached no violation after its 22nd iteration, the
second round found 24 antenna violations and put in 45 diodes, the third found 3 and put in 3, and the final check
found none:

.. code-block:: text

   [INFO GRT-0012] Found 24 antenna violations.
   [INFO GRT-0015] Inserted 45 diodes.
   [INFO GRT-0012] Found 3 antenna violations.
   [INFO GRT-0015] Inserted 3 diodes.
   [INFO ANT-0002] Found 0 net violations.
   Elapsed time: 5:40:56[h:]min:sec. CPU time: user 130227.97 sys 271.38 (637%).

The routing stage took 5 hours 41 minutes, of which the three antenna rounds took about 2 hours 10 minutes. The
final stage then wrote the database, its SPEF and its GDS. ``scripts/clock_tree.tcl`` on that database with the
flow's SPEF at ss:

.. code-block:: text

   clock    sinks    min ns   mean ns    max ns   skew ns
   clk       9918     5.355     6.014     6.575     1.220   (3 tied clock pins left out)
   aclk       169     6.059     6.075     6.285     0.226   (0 tied clock pins left out)
   mean clk - mean aclk: -0.062 ns

At ff the same script gives ``clk`` 2.358 ns mean insertion with 0.556 ns of skew and ``aclk`` 2.286 ns (0.139 ns
of skew), 0.073 ns from ``clk``.

``aclk`` lies within 0.062 ns of ``clk`` at ss and 0.073 ns at ff, inside the 0.15 ns aimed at. The mean insertion delay (6.0 ns)
and the skew of ``clk`` (1.22 ns) stay above the aims of 4.5 and 0.4 ns. The sign-off timing checks on this
database had not finished when this record was written.

.. image:: route-4_routed.png
   :alt: cells of route-4's routed database

The ``aclk`` port skew and the hold at the reset pin in shift mode, both caused by the early trunk registers, are
judged by the sign-off timing checks on this database. Review row L11 carries the fix.
