place-5: the committed flow from the floorplan on, at eight threads
===================================================================

Run place-4 had placed at six threads and been repaired by hand. This run repeats it with ``make place`` from the
committed flow (commit 86a3dc7, then 211f48f for the repair stage) at eight threads, the count that ``make`` and CI
use. The global placement came out the same as place-4's, to the picture and the slack figures.

The placement checks caught a fault of the new repair step:

.. code-block:: text

   CHECK FAILED: supply pin wire59680/VGND is not on VSS
   CHECK FAILED: 2238 more supply pins are not on their net

The buffers that ``repair_timing`` inserts had no supply connections, because the step wrote the database without
``global_connect``. Commit 211f48f adds it and makes the repair a stage of its own, so that a change to it reruns
only the repair. With that:

.. code-block:: text

   SUMMARY mode func corner ss WNS -0.567 ns TNS -1.071 ns failing endpoints 3
   SUMMARY mode shift corner ss WNS 19.091 ns TNS 0.000 ns failing endpoints 0
   utilization: 41.93%
   floorplan check: pass (merge stages printed as open)
   signoff run --early: SIGNOFF PARTIAL, lock, placement, exceptions, constrained and sdc passing

The worst paths are in ``runs/excerpts/place-5.txt``. The picture is that of run place-4.

Not run: hold, the clock tree, global routing and anything after.
