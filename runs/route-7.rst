route-7: the base rebuilt from a clean checkout
===============================================

The machine that held ``build/`` was replaced, so every database of the earlier runs was gone. Run route-7 is
``make VARIANT=base final`` on a clean checkout of commit c98cc05 (RTL beb0778), with ``build/`` an empty folder.
Placement was started at fourteen threads, stopped during global placement and run again at ten, so that four
threads stayed free for the reduced outline's probes (run strip-17). Detailed routing was started at ten threads
and run again at eight, the count of route-6. Everything else ran once.

.. list-table::
   :header-rows: 1

   * - stage
     - finished (UTC)
     - longest step
   * - synthesis, floorplan and its checks
     - 19:33:58
     - Yosys, 89 s
   * - placement with its repair
     - 20:27:34
     - timing-driven global placement, 39 min (146% CPU at ten threads)
   * - clock tree
     - 20:31:43
     - 248 s
   * - global routing and the grt round
     - 20:52:55
     - the round, 787 s
   * - detailed routing, antenna repair and fill
     - 23:42:46
     - 2 hours 41 minutes at eight threads
   * - final report and GDS
     - 23:46:20
     - 193 s

The rebuild gave route-6's figures throughout, although placement, the tree and global routing ran at ten threads
where grt-12 had run at eight:

.. code-block:: text

   clock balancing: 87 delay cells, branch means within 0.159 ns
   SUMMARY 5_1_grt setup ss WNS -0.426 ns TNS -5.228 ns failing endpoints 43
   [INFO GRT-0015] Inserted 255 diodes.
   [INFO ANT-0002] Found 4 net violations.
   SUMMARY 6_final setup ss WNS -0.308 ns TNS -1.002 ns failing endpoints 9
   SUMMARY 6_final hold ss WNS -0.172 ns failing endpoints 6
   SUMMARY 6_final slew ss 637 pins over the limit, worst 2.481 ns at ANTENNA_2087/DIODE
   SUMMARY 6_final clock_gap ss mean clk 6.935 ns, mean aclk 6.928 ns, difference 0.007 ns

The last four lines are the post-route round's measurement of the final database with OpenRCX parasitics at three
corners, identical to route-6's (``runs/route-6.rst``). The committed flow therefore rebuilds the base's routed
database from its own files, in 4 hours 15 minutes from synthesis to the final GDS on this machine, the two
restarts included. The post-route rounds (``make eco``) follow from this database.
