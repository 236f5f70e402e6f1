strip-16: half placement density in band B over the record queue
=================================================================

Run strip-16 is ``make VARIANT=strip NUM_CORES=6 grt`` at commit 2ab49a2 (RTL beb0778), the first reduced-outline
run from eco-8's final database (``BASE_FINAL``). It adds one partial placement blockage to strip-14's floorplan:
band B over ``u_queue_lo`` (x = 1,040.78 to 1,723.88 um) at a maximum density of 50%, where strip-14's global
routing overflowed on met3.

Global placement finished (iteration 461, final area 1,066,245 um², +17.8%), but detailed placement failed:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 1191 instances:
   [INFO DPL-0035]  u_label/u_feat_bbox/rd_data\[24\]$_DFFE_PP_
   [INFO DPL-0035]  u_label/eq\[251\]\[1\]$_DFFE_PP_

Of the failed cells 761 belong to the labeler and 25 to the record queue. Band B at 48% has no room to give up a
sixth of its area to half density, so the legalizer cannot place the labeler's cells that the blockage pushed out.
The blockage was reverted (commit 524bfe5). Band B's horizontal demand must come down by another means, for example
by moving traffic out of the band rather than thinning its cells.

Not done: global routing, since the stage before it failed.
