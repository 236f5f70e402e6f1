route-11 and route-12: the base of ff3eafe through routing
=========================================================

Global routing first
--------------------

Band-3 (``runs/route-10.rst``) left 506 edges over after its 30 extra iterations, 167 of them on met3 and 97 on
met1, with band B holding the labeler at about 72% of its area after the placer's repairs (x = 100 to 2,000 um)
and band A at about 65%. The met1 reserve of 30% moves the labeler's short connections off met1 onto met2 and
met3, which the reduced outline had already shown (run strip-18). Band-3's and band-4's trees were routed globally
again with met1 keeping 20% of its tracks (``make VARIANT=base NUM_CORES=4 grt`` in their work trees, from 11:20
UTC, nothing else changed):

.. code-block:: text

   band-3m1
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            527619        255325           48.39%             0 /  0 /  0
   met2            523500        208379           39.80%             0 /  1 /  9
   met3            404339        167068           41.32%             2 /  0 / 114
   met4            253783         32466           12.79%             0 /  1 /  1
   Total          1709241        663238           38.80%             2 /  2 / 124

.. list-table::
   :header-rows: 1

   * - global routing overflow
     - met1 reserve 30%
     - met1 reserve 20%
   * - band-3 (band A at 48%, density 0.60)
     - 506 edges
     - 124 edges
   * - band-4 (band A at 46%, density 0.55)
     - 497 edges
     - 93 edges

The congestion reports after 25 and 30 extra iterations list under ten spots each, all at y = 400 to 500 um and x
= 0 to 700 um, which is the port-0 edge of ``u_line_labels`` with its met4 pins. The overflow left is the pin
access of the line memory, which the detailed router resolves with the pin shapes in view, so the flow now passes
global routing's overflow on (``-allow_congestion`` in ``flow/route.mk``, ``ALLOW_OVERFLOW=1`` for the grt round)
and judges the layout by the detailed router's violations.

Band-3 has the better timing of the two (-1.09 ns against -2.05 ns after the tree), so run route-11 took its
placement on: band A at 48% (``BAND_A_UTILIZATION``), the step bound of 1.02 with repairs at overflows of 0.64 and
0.40 (``flow/place.mk``) and the met1 reserve of 20% (``flow/global_route.tcl``), placement and the tree at seven
threads, routing at 14.

The first start stopped in the flow's global-routing stage after 10 minutes: the routing with congestion allowed
ended with 124 edges over as in band-3m1, but the stage's later incremental routing (after its power recovery) takes
no such flag and failed with ``GRT-0116``. The stage now writes its database right after the first routing when
congestion is left (``GENERATE_ARTIFACTS_ON_FAILURE``), and the grt round does the rest; the second start followed
at 11:52 UTC.

The second start reached the grt round, whose repairs took setup on global-route parasitics from -1.119 ns (158
endpoints) to -0.117 ns on their estimates; its legalization moved one cell by 463.5 um, and global routing of the
repaired netlist left 122 edges over. The antenna repair's own incremental routing then stopped on the congestion
(``GRT-0232``) in its second iteration. The round now passes ``-allow_congestion`` to the antenna repair when the
outline goes on with its overflow, and the third start, at 12:33 UTC, repeats the round.

Band-5 and route-12
-------------------

Band-5 ran beside route-11 from 11:22 UTC with band A at 52% (band B 465.6 to 704.9 um, 239.3 um high, feature row
734.90 to 1,132.40 um, band A 1,162.4 to 1,564.0 um) and the rest as band-3, with the met1 reserve of 20%, at six
threads. Its global placement converged (+18.12% area), the flow's repair after the tree left -0.41 ns, and global
routing left 52 edges, both spots of its last congestion report at the line memory's port-0 edge again:

.. code-block:: text

   met3            404135        157171           38.89%             1 /  0 / 49
   Total          1709368        651164           38.09%             2 /  1 / 52

.. list-table::
   :header-rows: 1

   * - figure
     - band-3 (band A 48%)
     - band-5 (band A 52%)
   * - band B height
     - 204.8 um
     - 239.3 um
   * - setup after the tree, flow's repair
     - -1.09 ns
     - -0.41 ns
   * - global routing overflow, met1 reserve 20%
     - 124 edges
     - 52 edges

Band-5 is better on both, so route-11 was stopped in its third grt round at 12:42 and the flow's band A setting is
now 52%. Run route-12 goes on from band-5's tree: its global routing had stopped on the overflow before the
stage wrote its database in the new way, so that database (written as the failed one) stands as the stage's output
and the stage's stamp was set to the flow's inputs. The grt round, detailed routing and the final stage
(``make VARIANT=base NUM_CORES=14 final``) started at 12:43 UTC.

Route-12's grt round
~~~~~~~~~~~~~~~~~~~~

The grt round of route-12 found its own global routing of the input without overflow (its settings give the clock
nets met3 and met4 only), took setup on global-route parasitics from -0.846 ns to -0.125 ns on its estimates and
routed the repaired netlist without overflow, with no antenna left over the ratio. Its legalization then undid most
of the setup repair:

.. code-block:: text

   STEP repair_setup: setup ss -0.125 ns, hold ss/tt/ff 0.106/-0.025/-0.077 ns, slew 85, capacitance 24, ...
   max displacement          465.1 u
   global routing of the repaired netlist: 0 edges over capacity
   SUMMARY 5_1_grt setup ss WNS -1.289 ns TNS -32.312 ns failing endpoints 176
   SUMMARY 5_1_grt hold ff WNS -0.017 ns failing endpoints 3
   SUMMARY 5_1_grt clock_gap ss mean clk 6.137 ns, mean aclk 6.131 ns, difference 0.006 ns

A comparison of the round's input and output databases (cells present in both) shows 709 cells moved more than
10 um and 36 more than 50 um. Most of the long moves are the read-data wire buffers of ``u_feat_area`` (buf_12 and
clkbuf_16 at x = 150 to 250 um, y = 685 to 700 um, just below the feature row's halo) pushed 60 to 100 um west or
south, and a product register of the factor's first multiplier (163 um) and a label-table register (149 um). The
repairs put large buffers where band B meets the feature row's read pins, which is already full. The next change
to the round is a legalization that keeps the repaired cells near their place (a displacement bound, or room
kept at the read-pin edge); detailed routing went on from this database at 12:58 UTC, since a new round and
routing would not finish within the session.

.. list-table::
   :header-rows: 1

   * - after the tree and the grt round
     - route-8 (fdb5637, old outline)
     - route-12 (ff3eafe, band A at 52%)
   * - global routing of the repaired netlist
     - 0 edges
     - 0 edges
   * - setup WNS, TNS, failing endpoints
     - -0.737 ns, -58.036 ns, 266
     - -1.289 ns, -32.312 ns, 176
   * - mean ``clk`` insertion at ss
     - 7.688 ns
     - 6.137 ns

Detailed routing of route-12
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``detailed_route`` started at 12:58 UTC at 14 threads. The violations after each iteration were:

.. code-block:: text

   133762 94920 91568 33710 15080 9022 6670 5408 4121 3627 2240 1806 1379 1271 1167 1051 1027 2759

The last figure is iteration 17 at 15:13 UTC; iteration 17 opens the router's later repair passes, which raise the
count before lowering it. The report after iteration 15 placed 1,051 violations (729 shorts and 321 spacing, 809 of
them on met1) in two spots: band B at x = 400 to 800 um, y = 500 to 700 um (723), where the labeler sits at about 70%
of the band's area, and band A at x = 1,000 to 1,200 um, y = 1,300 to 1,500 um (290). A density map of the tree's
database shows band B at 62 to 73% from x = 0 to 1,600 um and at 4 to 16% east of x = 2,000 um: the labeler keeps to
its memories in the west and centre and leaves the east end of the band, above ``u_queue_hi``, nearly empty. The
strip of band B under the feature row's read pins (y = 655 to 705 um) reaches 87 to 89% at x = 100 to 200 um, where
the grt round's legalization moved its buffers furthest.

From iteration 22 on the count stalled near 400 (396, 395) while an iteration took about 17 minutes. The report
after iteration 20 put 636 violations (497 on met1) in three windows of 100 x 100 um, each with 74 to 80% of its area
in cells after the grt round: labeler logic at x = 600 to 700 um, y = 500 to 600 um (80%) and x = 400 to 500 um, y
= 600 to 700 um (75%), and factor logic at x = 1,100 to 1,200 um, y = 1,400 to 1,500 um (74%). Band B's average of
about 70% hides such windows, and neither band's spot was visible in global routing, which ended without overflow.
The next placement has to cap the local fill of both bands (the placer's routability mode, which inflates cells
where routing demand is high, is off in this flow, and the target density only bounds the fill before the
repairs), and band B's east end, nearly empty, is where the labeler can go.

At landing the sequence had gone on to

.. code-block:: text

   133762 94920 91568 33710 15080 9022 6670 5408 4121 3627 2240 1806 1379 1271 1167 1051 1027 2759 973 764 636 467 396 395

the last figure being iteration 23 at about 16:20 UTC. The router was still running, with the flow's fill, final report
and GDS after it (``make final``); none of them had finished, so no extraction, sign-off run, idle-power figure or
hand-off view exists for this layout yet.
