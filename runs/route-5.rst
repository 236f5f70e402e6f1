route-5: detailed routing of the repaired global routing
=========================================================

Route-5 is the detailed routing of run grt-11's database (RTL beb0778, flow of commit e4718c1, ``make
VARIANT=base NUM_CORES=11 route``), with one antenna round after it in place of route-4's three.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 112515.      first iteration
   [INFO DRT-0199]   Number of violations = 74721.
   [INFO DRT-0199]   Number of violations = 9329.        fifth
   [INFO DRT-0199]   Number of violations = 52.          21st
   [INFO DRT-0199]   Number of violations = 0.           40th
   Took 5682 seconds: detailed_route ...
   [INFO GRT-0012] Found 148 antenna violations.
   [INFO GRT-0015] Inserted 270 diodes.
   [INFO DRT-0199]   Number of violations = 8543.        first iteration of the antenna round

Detailed routing reached no violation after its 40th iteration in 1 hour 35 minutes at eleven threads (route-4
needed 35 iterations and 3.5 hours on the slower machine at the same count). One violation stayed from the 27th
to the 39th iteration. The first four iterations took about 10 minutes each and the later ones 1 to 2 minutes.

The antenna round was still routing (48 violations) when this record was written, so there is no final database,
no extraction and no timing of route-5 yet. The ECO round is to run on its final database next.
