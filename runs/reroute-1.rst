reroute-1: routing only the changed nets after a repair round
=============================================================

Commit fb9dbb7 splits the post-route repair into two rounds. The first routes the block afresh after its repairs,
as eco-8 and eco-9 did. The second (``ECO_ROUTING=changed``, ``flow/eco_reroute.tcl``) repairs on the first
round's extracted wires and clears only the nets that it changed, together with the kept nets whose wires on li1,
mcon, met1 or via come within 0.5 um of a new, resized or moved cell. It then routes globally among the kept
wires and in detail for at most 20 iterations, and falls back to routing the block afresh on an overflow or
without convergence. Round-1 results did not exist yet, so run reroute-1 tried the second round's routing on
route-7's final database (RTL beb0778, flow fb9dbb7, four threads, scratch folder), beside the first round of
``make eco`` at eleven threads.

The repairs were the round's usual ones, to the figures of eco-8's and eco-9's first round (setup +0.051 ns and
hold +0.050 ns at ff on estimates, 70 buffers, 140 hold buffers, 1,225 cells placed). The routing then went:

.. code-block:: text

   2931 nets changed their pins
   routing the changed nets: 2569 nets lost their wires
   kept wires over the 1288 new, resized or moved cells: 4386 nets lost their wires
   met1            201540         49548           24.58%             3 /  1 / 761
   met2            248496         62334           25.08%             1 /  3 / 1101
   met3            225225         51237           22.75%             5 /  1 / 1233
   met4            217902         47239           21.68%             1 /  3 / 726
   Total           893163        210358           23.55%            10 /  8 / 3821
   global routing among the kept wires: 3821 edges over capacity
   routing afresh: 116294 nets lost their wires

The kept wires leave the global router 893,163 of the 1,606,756 resource units that the first round counts on the
emptied layout, and the 6,955 cleared nets overflow 3,821 edges spread over all four layers, as eco-5's 3,732 did.
The fallback took over as written. We stopped the run there, since what followed repeats the first round.

So the changed nets of a full repair round are too many for global routing among kept wires. The fallback,
the clearing around moved cells and the overflow test worked as intended. Detailed routing among kept wires was
not reached and stays untried.

Beside it, the grt round (``flow/eco.tcl`` with ``ECO_STAGE=grt``) was run again by hand on route-7's
``5_1_grt_unrepaired.odb`` at ten threads, the count of the rebuild. Its ``5_1_grt.odb`` has the same SHA-256 as
the rebuild's (``beb5a6df...``), so an edit of ``flow/eco.tcl`` that leaves the grt round as it is reruns that
round (13 to 19 minutes) but not detailed routing, whose stamp reads the database's content. Both ECO rounds read
``flow/eco.tcl`` and would run again.

Next: the second round must change far fewer nets (hold buffers and the nets of the slow pins only, without the
wide slew, load and setup repair), or its global routing must start from the whole block's guides with only the
changed nets cleared, before it can keep the first round's wires.

reroute-2: guides from an emptied copy
--------------------------------------

A second probe (not committed) kept the same clearing but took the guides from a global routing of an emptied copy
of the repaired block, run in a process of its own (``write_guides``, then ``read_guides`` in the round), so that
the cleared nets did not route around the kept wires. It ran on route-7's final database at four threads beside
the first round of ``make eco``.

.. code-block:: text

   eco_guides: 116294 nets lost their wires
   Total          1606756        682524           42.48%             0 /  0 /  0
   guides of the emptied copy read after 1658 s
   [INFO DRT-0199]   Number of violations = 59981.
   [INFO DRT-0199]   Number of violations = 101923.

The guides had no overflow, but detailed routing among the kept wires went from 59,981 to 101,923 violations in
its second iteration, as in eco-2, eco-4 and eco-6, and we stopped it. With thousands of nets to route again,
the detailed router does not converge among kept wires, whatever guides it gets. The second round therefore has to
change far fewer nets.
