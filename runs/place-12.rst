place-12 and place-13: the new outline, and the placer's timing-driven repairs
==============================================================================

The RTL of ff3eafe (no back-pressure on the pixel link, close line ends in the labeler's newer set, MIN_AREA
writes that wait for the labeler) synthesizes to 787,137 um² of standard cells, scan flops included. With the
die-area ceiling now at 3,930,000 um², ``flow/outline.tcl`` sized the core at 42% and 1.6 to 1 (floorplan run
without ``CORE_AREA``, commit 268f458):

.. code-block:: text

   outline: netlist 787137 um2, SRAM keep-outs 1942752 um2, core 2471.12 x 1544.96 um
   outline: DIE_AREA 0 0 2491.36 1569.44, CORE_AREA 10.12 19.04 2481.24 1564.00
   floorplan: at 0.42, band B 465.6 to 608.3, feature row 638.30 to 1035.80, band A 1065.8 to 1564.0
   floorplan: strip 95.20 um, reduced outline's band B 560.8 to 669.0, band A 1126.5 to 1564.0

``flow/floorplan.mk`` freezes these figures (3.910 mm², commit 1994d16), and ``flow/utilization.tcl`` reads
41.98% on the placed database. The earlier netlist of e81428f gave a die of 2,488.60 x 1,566.72 um; the two
netlists differ by 3,500 um², mostly synthesis noise around the register block's new MIN_AREA copy.

Run place-11 had left the reading that the placer diverges because of its second timing-driven repair (at an
overflow of about 0.19). Three placements on the new outline tested it.

place-12: repairs kept out of the placer
----------------------------------------

``GPL_KEEP_OVERFLOW = 0`` makes every timing-driven repair virtual, so the placer keeps the net weights but not
the buffers. On the netlist of fdb5637 (scratch work folder, eight threads) the first virtual repair, at iteration
319 and an overflow of 0.634, had run for 19 minutes when we stopped it. A stack sample showed it in the
resizer's wire estimate (``EstimateParasitics::estimateWireParasiticSteiner`` under ``RepairDesign::repairNet``,
called from ``Resizer::findResizeSlacks``). The same repair kept (place-13) took 36 minutes, so place-12 was stopped
before it could have finished, and it decided nothing about the virtual repair.

place-13: one timing-driven repair
----------------------------------

``-timing_driven_net_reweight_overflow 64`` keeps the first repair (at an overflow of 0.634) and drops the second.
``make VARIANT=base NUM_CORES=7 place`` on commit 1994d16 with that setting (not committed). The repair took 36
minutes and added 23.49% of area, about as before. The placer diverged anyway, at the same overflow as route-8 and
place-11 and with no repair near it:

.. code-block:: text

      450 |   0.1974 |  3.972514e+06 |   -5.40% |  1.17e-07 |
      460 |   0.1736 |  3.935892e+06 |   -0.92% |  1.70e-07 |
      470 |   0.2153 |  4.962610e+06 |  +26.09% |  2.31e-07 |
   [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.0676117, HPWL increase: 36.781%.
   [WARNING GPL-0999] Revert to iter:  455 overflow: 0.195 HPWL: 3865878340

Without the second repair, setup after the placement repair (``flow/repair.tcl``) was worse: -2.634 ns on 714
endpoints on the repair's estimate and -1.824 ns on 26 endpoints (TNS -10.5 ns) in the placement check's report,
worst ``u_label/free_after[3]``, the lowest-free-label tree that reads the per-label flags. As in place-11, the
labeler's per-label flags (1,027 flops) and 15,369 of its other cells sat in band A north of the feature row, while
its equivalence table (2,032 cells) sat in band B.

A probe with timing-driven placement off (``GPL_TIMING_DRIVEN = 0``, scratch work folder) placed in two minutes,
but its repair after placement then slowed to about 1,000 nets in eight minutes at ``u_score/s3[*]`` and was
stopped with 7,655 nets left. The same repair with ``rst_core_n`` and ``scan_en`` set dont-touch also made no
progress for three minutes past the same point, so those two nets are not the cause.

Placement step
--------------

Global placement without timing-driven weighting takes two minutes, so it served to look for the cause of the
divergence (scratch work folders, floorplan of ff3eafe, three threads each). It reproduces it exactly, so the
divergence needs no repair at all:

.. list-table::
   :header-rows: 1

   * - probe
     - step bound
     - soft blockages in the feature row's gaps
     - result
   * - probe-14
     - 1.05 (default)
     - kept
     - diverged at iteration 470, back to iteration 453, overflow 0.208
   * - B2
     - 1.05
     - removed
     - the same figures
   * - B
     - 1.02
     - removed
     - converged, overflow 0.1019 at iteration 1,410, no divergence
   * - C
     - 1.02
     - kept
     - the same figures as B

The Nesterov step bound alone decides it: at 1.02 the placer converges to its target overflow of 0.10, at 1.05 it
diverges at about 0.19 whatever else is set, which is where place-11's second repair happened to fall.

probe-15: step bound 1.02 and one timing-driven repair
------------------------------------------------------

``make VARIANT=base NUM_CORES=7 place`` in a scratch work tree of commit ff3eafe with ``MAX_PLACE_STEP_COEF = 1.02``
and the single repair of place-13 (floorplan byte-identical to the committed one). The repair at overflow 0.634
added 16.51% of area, and the placer converged without a divergence warning in 29.5 minutes:

.. code-block:: text

     1380 |   0.1024 |  3.422086e+06 |   +0.07% |  9.12e-07 |
   [INFO GPL-1014] Final placement area: 1010439.27 (+16.51%)

The labeler now lies where the plan puts it: all 1,027 per-label flags and 30,853 of its other 31,988 cells in band
B, the west gap and the east bay, against 1,027 and 15,369 in band A in place-13. Its equivalence table spreads
from the west gap to the east bay (890, 512 and 630 cells), and band B packs to 0.90 in 150 x 100 um windows at its
west end, where it meets the west gap (364 windows over 0.70 in the whole core). Setup after the placement repair
is -2.201 ns on 8 endpoints (TNS -16.8 ns), all ``u_label/ahead[0:7]``: the code read at x+2 selects one of 254
table entries, and its eight bits fan out through 5.7 ns of buffers across that spread before the 256-to-1 select.

Taken on to the clock tree and global routing (same work tree), probe-15 left setup at -3.70 ns after the tree's
repair, and global routing did not converge: its congestion report listed 10,750 overflowing edges after 5 extra
iterations and 7,675 after 20, most of them at x = 600 to 1,200 um and y = 200 to 600 um, the west gap and the
west end of band B, where the whole labeler now sits. We stopped it in its 21st extra iteration. Band B and its
gaps (about 644,000 um² of free area for 267,146 um² of netlist cells and their repair buffers) hold the labeler
only when the placer spreads it evenly, which it does not: the line memory's pins pull it west.

A further probe (probe-16, scratch work folder, placement only) kept the bound of 1.02 and moved the second
repair up to an overflow of 0.40 (``-timing_driven_net_reweight_overflow {64 40}``). It converged to an overflow of
0.1028 without a jump in wirelength (3.36e6; the second repair added 1.56% of area), and setup after detailed
placement, before the placement repair, read -1.343 ns on 19 endpoints in the placement check's report.

Result
------

The divergence at an overflow of about 0.19 does not come from the second repair: it came in place-13 without
one, and without any repair in probe-14. It comes from the Nesterov step, and a bound of 1.02 removes it. But the
converged placement (probe-15) puts the whole labeler into band B and its gaps, where global routing overflows,
while the diverged one leaves part of it in band A and routes. The flow therefore keeps the default step and both
repairs (``flow/place.mk`` as in d520b0a) for run route-10, and the bound of 1.02 waits for a band B that can take
the labeler (wider, or with the line memory's traffic spread).

.. list-table::
   :header-rows: 1

   * - figure
     - place-11 (old outline, two repairs)
     - place-13 (new outline, one repair)
   * - global placement
     - diverged, back to overflow 0.198
     - diverged, back to overflow 0.195
   * - area added by the placer's repairs
     - +21.48%
     - +23.49%
   * - setup after the placement repair, placement check
     - -0.051 ns, 4 endpoints
     - -1.824 ns, 26 endpoints
