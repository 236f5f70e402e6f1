strip-6: the reduced outline without the placer's kept repair
=============================================================

In strip-5 the cells of the reduced outline grew from 806,861 um² in its netlist to 977,605 um² after detailed
placement, which leaves the bands at about 0.66 before the tree. Counting the base's cells stage by stage showed
where that growth comes from. The timing-driven passes of global placement run the resizer at an overflow of 0.63
and keep its changes:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO GPL-0101]    Iter: 317, overflow: 0.632, keep resizer changes at: 1, HPWL: 3399407380
   [INFO RSZ-0034] Found 9309 slew violations.
   [INFO RSZ-0039] Resized 9229 instances.
   [INFO RSZ-0038] Inserted 6882 buffers in 7935 nets.
   [INFO GPL-0107] Timing-driven: repair_design delta area: 193257.641 um^2 (+22.85%)

In the base's database the buffers of that step (``buf_2`` from 1,015 to 13,282, ``buf_4`` from 504 to 6,349)
account for most of the 170,000 um² that global placement adds. The reduced outline's own placement adds 157,567
um² (+17.71%) the same way. The idea of run strip-6 was that buffers chosen at an overflow of 0.63 are not the
ones the final placement needs, so the placer should weigh timing with virtual repairs only
(``GPL_KEEP_OVERFLOW = 0``) and leave buffering to the repair of the finished placement. The run used the flow of
commit bb72189 with that one setting in ``eco/strip.mk``, from the base's global placement as in strip-5, at four
threads beside route-4. The setting was not committed.

.. list-table::
   :header-rows: 1

   * - figure
     - strip-5
     - strip-6
   * - cell area after detailed placement
     - 977,605 um²
     - 929,494 um² (-4.9%)
   * - global placement
     - 1,728 s
     - 4,837 s (beside routing at eleven threads)
   * - repair of the finished placement, ``repair_design``
     - 402 buffers
     - 7,446 buffers, 4,420 cells resized, 2,815 s
   * - setup on the calibrated estimate, start of the placement repair
     - n/a
     - -8.082 ns, 3,094 endpoints
   * - setup after the placement repair
     - -0.281 ns
     - -4.302 ns after the first pass, -2.284 ns on 1,333 endpoints (worst ``u_label/ahead[3]``) in the second
       pass when it was stopped

Without the kept changes the placer does not pull the labeler's paths together around their upsized drivers, and
the repair of the finished placement adds back most of the area that the placer saved. The run was stopped in
the placement repair, since setup was 2 ns worse than strip-5's with 5% less area, and the tree and global
routing were not reached. The reduced outline keeps the placer's repair, and stays open with strip-5's figure.
