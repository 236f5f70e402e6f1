strip-18: a 20% met1 reserve in the reduced outline
===================================================

Strip-15 had found the reduced outline's horizontal tracks binding: met1 carries 58.6% of its capacity as
routing, and a larger met1 reserve (60%) or signals above met1 moved the load onto met3, which could not hold it,
while met4 stayed near 20% used. The opposite step had not been tried: a smaller met1 reserve gives the horizontal
layers more capacity in the two-dimensional routing and in layer assignment alike, where strip-13 and strip-14
had placed the overflow (153 of strip-14's 183 edges on met3).

Probes
------

Three global routings of strip-17c's tree database (``4_cts.odb`` of the committed reduced floorplan on the rebuilt
base's placement netlist, RTL beb0778, flow c98cc05), run from a scratch script at one and two threads: read the
database, set the flow's routing layers, the reserves below, find the access points and run ``global_route
-congestion_iterations 30 -allow_congestion``. No SDC is read, so the clock nets route as signals, as in strip-15's
probes. Only the met1 and met3 reserves differ; met2 keeps 10% and met4 5%.

.. list-table::
   :header-rows: 1

   * - probe
     - met1 / met3 reserve
     - overflow (met2 / met3 / met4)
     - use of resources
     - wirelength
   * - b (the flow's reserves, control)
     - 30% / 10%
     - 388 (23 / 260 / 105)
     - 50.64%
     - 7,083,533 um
   * - a
     - 20% / 10%
     - 0
     - 45.28%
     - 6,680,290 um
   * - c
     - 20% / 0%
     - 0
     - 43.16%
     - 6,573,195 um

The control gives 388 edges where the flow's own stage had given 316 on the same database (strip-17c), much as
strip-15's control read 280 where the flow had read 183, so the probes compare with one another, not with the
flow. With 20% on met1 the router finds
no overflow at all and 6% less wire, since it no longer detours the horizontal load. met1 then carries 54.95% of
its reduced capacity. Probe a keeps the met3 reserve and is the one taken into the flow: ``eco/strip_global_route.tcl``
now sets met1 to 0.2 after the base's reserves, for the reduced outline only.

Flow run
--------

``make VARIANT=strip NUM_CORES=4 grt`` in a clean clone of commit 4ab0ee0 with that one change, into a scratch
build folder, with ``BASE_FINAL`` route-7's ``6_final.odb`` (the base's ECO round was running, so no
``base_eco`` database existed). The strip, floorplan and placement are the committed ones.

.. code-block:: text

   [INFO GPL-1014] Final placement area: 1057916.07 (+17.04%)
   clock balancing: 40 delay cells, branch means within 0.160 ns
   worst slack max -0.25
   worst slack min 0.09
   met1            460217        257527           55.96%             0 /  0 /  0
   met2            464379        210115           45.25%             0 /  0 /  0
   met3            357206        174043           48.72%             0 /  0 /  0
   met4            224104         39148           17.47%             0 /  0 /  0
   Total          1505906        680833           45.21%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 6672596 um

For the first time in eighteen runs the reduced outline's global routing ends without overflow, on the flow's own
stage, with setup after the tree at -0.25 ns on placement estimates (strip-14: -0.37 ns).

Whether the detailed router copes with the busier met1 (the base keeps 30% for pin access beside the rails) is
still open.

The grt round (``flow/eco.tcl``, ``ECO_STAGE=grt``) repaired setup from -1.011 to +0.048 ns on estimates and routed
the repaired netlist globally again, still without overflow:

.. code-block:: text

   global routing of the repaired netlist: 0 edges over capacity
   SUMMARY 5_1_grt setup ss WNS -0.701 ns TNS -14.272 ns failing endpoints 79
   SUMMARY 5_1_grt hold ff WNS -0.161 ns failing endpoints 36
   SUMMARY 5_1_grt slew ss 568 pins over the limit, worst 1.832 ns at u_record_queue/u_queue_lo/place105021/A
   SUMMARY 5_1_grt capacitance ss 20 pins over the limit, worst 179.500 fF at u_record_queue/u_queue_hi/u_macro/dout0[3]
   SUMMARY 5_1_grt clock_gap ss mean clk 6.778 ns, mean aclk 6.592 ns, difference 0.186 ns
   antennas after the repair: 0 nets over the ratio

Setup at -0.701 ns on global-route parasitics is 0.28 ns worse than the base's grt round (-0.426 ns), which came
to -0.308 ns after detailed routing and extraction. Detailed routing (``make VARIANT=strip NUM_CORES=5 route``)
started at 06:17 UTC beside the base's ECO round: 156,665 violations after iteration 0 (route-7: 114,273) and
115,627 after iteration 1, each iteration taking about 28 minutes at five threads. At that pace it does not end
within this session. Detailed routing of the reduced outline is therefore still unproven, and its database lives
only in a scratch build folder.

Addendum, 10:23 UTC: the reduced outline's detailed routing came down steadily, 156,665, 115,627, 110,882,
53,522, 30,364, 19,171, 13,703, 11,405, 9,627 and 7,804 violations after iterations 0 to 9, about 25 minutes an
iteration at five threads, a path like route-7's own (10,179 after iteration 4). It did not end within the session.
