route-16: the base of de2fca0 from synthesis
============================================

Route-16 lays out the base with the RTL of commit de2fca0, whose record data flops have no reset, on the flow of
route-15, in a build folder of its own (``make grt NUM_CORES=4`` from a work tree of de2fca0), beside route-15's
grt round. It shows whether route-15's overflow at the south row's pin edge comes back with another placement of
nearly the same netlist.

Synthesis gives 106,377 cells and 788,090 um² of standard cells with the scan flops, which the frozen outline holds at
42.03% starting utilization (``flow/utilization.tcl``). Global placement took 3,593 s and its timing-driven
repair added 153,904 um² (+17.74%) in its first round, close to route-15's 155,380 um². The chains after placement
hold 1,291 flip-flops in chain 0 and 1,292 in each other chain, with nine lockup latches, as in route-15.

.. code-block:: text

   worst slack max -0.55                      (after the placement repair; route-15 -1.32, route-14 -0.66)
   clock balancing: 38 delay cells, branch means within 0.652 ns
   Took 845 seconds: repair_timing -setup_margin 0.05 -hold_margin 0.1 -repair_tns 100 ...
   worst slack max -0.66                      (route-15 -1.30, route-14 -0.82)
   worst slack min 0.10
   tns max -4.25                              (route-15 -11.23, route-14 -9.33)

The sign-off logic checks ran on the placed database through a scratch configuration (the project's, with the
netlist and database paths changed), from the work tree of de2fca0:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 62 s
   PASS  equiv        6 of 6 items passed, 83 s
   PASS  crossings    4 of 4 items passed, 93 s
   PASS  rtl          7 of 7 items passed, 1324 s
         note: not a full proof: 368 of 31715 compare points rest on 20000 random cycles

