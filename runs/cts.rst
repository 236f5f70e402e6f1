Clock tree runs cts-1 to cts-8
==============================

These runs took the placed database of run place-5 (RTL beb0778) through the clock tree and the first timing
repair with propagated clocks. Figures are at ss with 5% OCV on placement parasitics, in the flow's own mode
(``scan_en`` free).

Gates at the entry or at their branches
---------------------------------------

In runs cts-1 to cts-3 the unit gates were moved to the clock entry before the tree was built, but the tree builder
moved each one to the middle of its registers again. Its branches then differed by up to 2.5 ns, and it had put a
chain of 17 ``clkbuf_16`` on the free registers to meet the gated branches. Run cts-5 locked the gates at the entry:

.. code-block:: text

   branch u_factor_gate/u_cell/CLK      2304 sinks, mean insertion 10.439 ns
   branch u_label_gate/u_cell/CLK       4246 sinks, mean insertion 10.363 ns
   branch u_score_gate/u_cell/CLK       2234 sinks, mean insertion 10.217 ns

With the gates at their branches the same branches had 5.2 to 6.4 ns before balancing. We let the tree builder
place the gates and balance the branches ourselves (``flow/clock_balance.tcl``).

Matching aclk
-------------

Runs cts-1 and cts-2 tried to delay ``aclk`` at its pin. A ``clkbuf_8`` there made ``aclk`` 0.7 ns earlier, not
later, and a ``clkdlybuf4s50_2`` added 2.95 ns, because either cell took over the long root net from the port's
driving cell. The balancing script now buffers both clock pins with a ``clkbuf_16`` first and adds delay cells at
the branch entries, where they drive a short net.

Flow mode
---------

Run cts-6 repaired with ``test_mode`` free and stopped at -2.1 ns on the clock gate enables. The reset bypass in
``ddp_reset_sync`` had turned ``test_mode`` and ``rst_n`` into 80 MHz paths to every flip-flop's clear and to each
gate's enable. Run cts-7 held ``test_mode`` low in the flow's mode and stopped at -0.77 ns on the gates' test enable,
from ``scan_en``. Neither path switches in functional mode, and shift mode times both at 20 MHz, so the flow now
holds ``test_mode`` and does not repair ``scan_en``'s setup (``sdc/ddp.sdc``, commit 0fcac57). The placed database
was made with the earlier SDC. Its flow mode differs only on these paths, and ``make`` reruns placement from a clean
checkout.

Run cts-8
---------

.. code-block:: text

   clock balancing: 22 delay cells, branch means within 0.161 ns
   [INFO RSZ-0040] Inserted 37 buffers.
   [INFO RSZ-0051] Resized 93 instances: 93 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 685 hold buffers.
   worst slack max -0.04
   worst slack min 0.10
   tns max -0.04

``scripts/clock_tree.tcl`` on the result, at ss:

.. code-block:: text

   clock    sinks    min ns   mean ns    max ns   skew ns
   clk       9911     5.709     6.390     6.946     1.237   (3 tied clock pins left out)
   aclk       168     6.157     6.405     6.538     0.381   (0 tied clock pins left out)
   mean clk - mean aclk: -0.015 ns

The skew of ``clk`` is the spread inside branches (up to 0.77 ns in the moment accumulator's) plus the 0.16 ns left
between branch means. The script failed as it should with limits of 0.5 ns of skew and 0.01 ns between the means.

.. list-table::
   :header-rows: 1

   * - run
     - gates
     - branch means (ns)
     - WNS (ns)
     - hold (ns)
   * - cts-3
     - moved by the tree builder
     - 6.2 to 7.4
     - -1.78 while repairing, stopped
     - not reached
   * - cts-5
     - locked at the entry
     - 10.1 to 10.6
     - stopped before repair
     - not reached
   * - cts-8
     - moved by the tree builder, balanced
     - 6.29 to 6.45
     - -0.04
     - +0.10

Not measured here: the fast corner's skew, which ``make signoff`` reports on the routed database.
