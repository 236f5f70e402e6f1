eco-11: the post-route round stopped with GRT-0703 in its setup repair
=======================================================================

``make signoff`` from a clean checkout of commit 326c208 reached the post-route round of the base (``make eco``,
``ECO_ROUTING=changed``) and stopped in its setup repair:

.. code-block:: text

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: eco.tcl, 673 GRT-0703

The round starts the global router incrementally before its first edit, so that the router follows every edit and
later routes only the nets that changed. In a session that reads a routed database, the router's routes are
restored from the guides saved in it. When the resizer removes a buffer, the router joins the routes of the
buffer's two nets at the buffer's pins. Where the pins lie in two gcells, it looks for a segment of each route that
ends at the pin's gcell, and a route restored from guides runs past a pin part-way along it without a segment end
there. The router then stops. On the layouts of this RTL, with setup at -0.6 to -1.9 ns, the repair removes
buffers on its critical paths (12 and 20 in the probes below). Eco-10 on route-7 (-0.308 ns) had made four resizes
and removed none, so the round had not met this before.

Reproduction
------------

A block of four cells (``tests/cases/eco_chain.v``) shows it in seconds. A flip-flop drives a trunk 160 um long in
one row, to a far buffer, with the buffer ``middle`` part-way along it, across a gcell edge at x = 69 um, and
``middle`` drives the capture flip-flop. The block is placed and routed globally and written, then read in a new
session with a 0.6 ns clock (setup -0.702 ns at ss), and the round's setup repair runs with the router started
incrementally.

.. list-table::
   :header-rows: 1

   * - setup repair
     - moves offered
     - result
   * - with buffer removal (the round of commit 326c208)
     - UnbufferMove, SizeUpMove, SwapPinsMove, BufferMove, CloneMove, SplitLoadMove
     - ``[ERROR GRT-0703]``
   * - without buffer removal
     - SizeUpMove, SwapPinsMove, BufferMove, CloneMove, SplitLoadMove
     - 2 resized, 1 buffer inserted, setup -0.471 ns; the incremental routing ends

In the same session, ``remove_buffers`` on ``middle`` stops with GRT-0703 as well, placed at x = 68.08 or 68.54
um, across the gcell edge, and goes through at x = 69.00 or 69.46 um, inside one gcell. Removing a buffer that
``insert_buffer`` had put in 40 um off the route of its input net stops the same way.

Fix
---

- ``flow/eco_setup_repair.tcl`` holds the setup repair, which ``flow/eco.tcl`` sources. With ``ECO_ROUTING=changed``
  on a routed database it adds ``-skip_buffer_removal``. The grt round and a round that routes afresh do not start
  the router incrementally and keep buffer removal.
- ``tests/eco/run.sh`` (``make ci``) builds the block above and runs that file: the round's own setting must route
  with no UnbufferMove and no GRT-0703, and the same repair with buffer removal must stop with GRT-0703.

The round would have stopped again further on. Its detailed routing had to end with no violation, but route-13's
own routing ended with 395 and a new session routes every net again along its guides (eco-10), so the round could
not have ended clean on this layout. An overflow of the incremental global routing stopped it as well. The flow's
own routing hands both on to the sign-off run (``flow/route.mk``), and the round now does the same when the
Makefile sets ``ALLOW_OVERFLOW=1`` and ``ALLOW_VIOLATIONS=1``, which it does for ``make eco``. The routing ends with
the flow's last iteration (23, read from ``flow/route.mk``) in place of 64, the antenna rounds run only on a clean
routing, since each would run every iteration again, and the round's summary gives the overflow and the violation
count. Without the two settings the round stops as before, which ``tests/eco/run.sh`` also shows.

Probes on the full design
-------------------------

The machine had been replaced and the build folder was empty, so the base ran again from synthesis (``make
VARIANT=base NUM_CORES=8 grt`` on commit 794f1ce, the flow of route-14). It repeated route-14 through the grt round:
flow global routing 39.13% without overflow, the grt round at setup -0.654 ns (TNS -16.285 ns, 98 endpoints). Its
detailed routing (``make final`` at 12 threads) was started after that, stopped for the commits that followed, and
started again with the grt round at 8 threads and ``make final`` at 15; it had not finished at landing.

With no routed database at hand, a scratch copy of ``flow/eco.tcl`` ran the round's own path (``ECO_STAGE=route``,
``ECO_ROUTING=changed``, ``ALLOW_OVERFLOW=1``, ``ALLOW_VIOLATIONS=1``) on the two globally routed databases, whose
saved guides the router restores just as it would from a routed one. In place of the extraction it took placement
estimates or the parasitics of the restored routes, it left out the antenna check of the wires, and it stopped
before detailed routing. Each probe ran at 2 or 3 threads beside the flow.

.. list-table::
   :header-rows: 1

   * - probe
     - input, parasitics
     - setup repair
     - result
   * - guarded
     - flow global routing, placement estimates
     - nothing to repair (+0.158 ns)
     - 160 cells placed, 324 nets changed, 296 routed again without overflow; stopped before detailed routing
   * - guarded-grt
     - flow global routing, restored routes
     - -0.637 to -0.067 ns, 33 buffers inserted, 308 resized, 139 pin swaps, 2 clones, no buffer removed
     - 830 cells placed, 2,565 nets changed, 1,835 routed again without overflow; no GRT-0703; the guard stopped it
   * - unguarded-grt
     - as guarded-grt, with buffer removal
     - -0.637 to -0.064 ns, 20 buffers removed
     - no GRT-0703; stopped after the repairs
   * - unguarded-grt2
     - grt round (``5_1_grt.odb``), restored routes, with buffer removal
     - 0.032 ns after the repair, 12 buffers removed
     - no GRT-0703; stopped after the setup repair

The guard of ``flow/eco_reroute.tcl`` stopped guarded-grt, since the router's count of routed nets read 128,755
after it had rerouted 1,835 (``GRT-0009``). That count is the number of routes that the router holds, and taking the
parasitics of the restored routes had loaded the routes of every net from the guides. The round itself reads
extracted parasitics and loads none: on the small block, detailed-routed and read again, the antenna check, the
incremental start, a buffer put in by ``insert_buffer`` and the incremental routing gave 2 nets rerouted and 2
counted, and probe guarded gave 296 and 296.

So the stop was not reproduced on the full design. The buffers removed there cannot have had their pins in two
gcells part-way along a restored route, and the routed database's guides and extracted paths, on which the reported
run stopped, were not at hand. On the same input the repair without buffer removal ended 3 ps short of the one with
it (-0.067 against -0.064 ns).

Not run
-------

The fix has not run on a routed database of the full design, and ``make signoff`` has not been run to its end on
it.

Removing a buffer that the same session inserted stops with GRT-0703 too (above). The setup repair undoes rejected
buffer insertions, and whether that undo takes the same path in the router was not established; the repair
inserted one buffer on the test block and 33 in probe guarded-grt and went through both times.
