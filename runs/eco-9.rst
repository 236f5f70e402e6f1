eco-9: the nets of worst slack first in the round's global routing
==================================================================

Run eco-9 is the post-route round of commit 394aa1f's flow on route-6's final database (RTL beb0778, eight
threads), run by hand beside signoff-9 and signoff-10 into a scratch folder, since ``build/`` held eco-8. It
differs from eco-8 only in ``-critical_nets_percentage 30`` on the round's global routing. Its result was measured
with the round's own figures (``flow/eco.tcl`` on the new database, OpenRCX at three corners). No sign-off run
judged it.

.. code-block:: text

   STEP global_route: setup ss -0.372 ns, hold ss/tt/ff -0.097/-0.274/-0.287 ns, slew 554, capacitance 17, clock pins over 150 ps 3, 706 s
   detailed routing done with 0 violations after 9450 s
   [INFO ANT-0002] Found 138 net violations.   [INFO GRT-0015] Inserted 534 diodes.
   [INFO ANT-0002] Found 3 net violations.     [INFO GRT-0015] Inserted 28 diodes.
   [INFO ANT-0002] Found 0 net violations.
   written /var/cache/ddp-scratch/eco9/ddp_eco.odb after 14424 s

.. list-table::
   :header-rows: 1

   * - figure (round's own measurement)
     - eco-8
     - eco-9
   * - setup on global-route parasitics
     - -1.216 ns
     - -0.372 ns
   * - setup, ss, extracted
     - -0.314 ns, 56 endpoints, TNS -6.04 ns
     - -0.436 ns, 14 endpoints, TNS -2.74 ns
   * - hold, ss / tt / ff
     - -0.499 / -0.272 / -0.162 ns
     - -0.604 / -0.423 / -0.268 ns
   * - slew over the limit at ss
     - 926 pins
     - 940 pins
   * - capacitance over the limit at ss
     - 8 pins
     - 10 pins (worst 258.5 fF at ``u_label/load_slew56876``)
   * - antenna nets left
     - 1
     - 0
   * - mean ``clk`` against ``aclk``, ss / ff
     - -0.005 / 0.049 ns
     - -0.054 / 0.035 ns

The preference removed the detour on global-route parasitics and cut the failing endpoints to a quarter, but the
worst setup path (``u_label/feature_addr[2]`` to ``feature_select``, -0.436 ns) and hold at every corner came out
worse after detailed routing, and the round took 4 hours at eight threads. Neither database dominates. Eco-8 keeps
the better worst slack and stays the database that the sign-off runs judge (signoff-10). Eco-9's database stays in scratch and is
not in ``build/``.

The worst hold paths are now scan paths inside the labeler (``u_label/owner[102]`` to ``touched[230]``,
-0.604 ns at ss), which the round's hold repair had met on its estimates.
