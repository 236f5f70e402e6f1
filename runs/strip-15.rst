strip-15: global routing probes on the horizontal layers
=========================================================

Run strip-15 is three global routing probes on strip-14's tree database (``4_cts.odb`` of the reduced outline,
route-6's netlist), three threads each, at commit e2af4d4. Each reads the database, sets the flow's routing layers
and reserves (``flow/global_route.tcl``), finds the access points and runs ``global_route -congestion_iterations
30 -allow_congestion``. Only the layer settings differ.

Strip-14 had left 153 of its 183 overflowed edges on met3, in band B over ``u_queue_lo``, where horizontal wires
have met1 and met3 only. The probes asked whether met1 should carry less of that load.

.. list-table::
   :header-rows: 1

   * - probe
     - met1
     - met2
     - met3
     - met4
     - total overflow
   * - flow's settings (met1 30% reserved)
     - 0
     - 5
     - 215
     - 60
     - 280
   * - met1 60% reserved
     - 8,291
     - 6,853
     - 7,795
     - 2,329
     - 25,268
   * - signals on met2 to met4 only
     - n/a
     - 24,755
     - 102,336
     - 13,029
     - 140,120

With the flow's settings the probe ends at 280 edges, not strip-14's 183, because it runs the router once with
its own iteration count rather than through the flow's stage. It serves only as the reference for the other two.

met1 carries 58.6% of its capacity as routing in this outline (233,237 of 398,341 tracks in the router's table),
so taking it away moves the horizontal load onto met3, which cannot hold it. A larger met1 reserve or routing
signals above met1 is not a fix. The horizontal demand in band B itself has to come down, by the placement there
or by the band's height.

Not done: a probe with a lower placement density in band B, which needs the placement redone.
