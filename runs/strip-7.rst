strip-7: the reduced outline's global routing with its congestion
==================================================================

The reduced outline's flow ran from the rebuilt base's global placement (``BASE_FINAL`` set to that database,
RTL beb0778, flow of commit e4718c1, four threads), beside the base's routing runs. Its floorplan and placement came
out as in strip-5, as far as global routing shows. After the tree and its repair setup missed by 0.19 ns on placement estimates (TNS -1.02 ns)
and hold was met by 0.10 ns. Global routing gave strip-5's result:

.. code-block:: text

   Total          1431726        761662           53.20%             9 /  6 / 2510
   [INFO GRT-0018] Total wirelength: 7516804 um
   [INFO GRT-0012] Found 716 antenna violations.
   [INFO GRT-0302] Inserted 174 jumpers for 168 nets.
   [INFO GRT-0012] Found 556 antenna violations.
   [INFO GRT-0015] Inserted 857 diodes.

After the diodes the flow's antenna repair routed the changed nets again among the congestion on one thread and
wrote nothing more for 1 hour 40 minutes. We stopped it to give the base's detailed routing the threads. Going on
with the congestion does not reach detailed routing in a useful time, so the reduced outline needs a floorplan
that routes globally without overflow. It stays open.
