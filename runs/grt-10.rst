grt-10: routing reserves on the rebuilt clock-tree database
===========================================================

The build folder was lost with the machine, so the base outline was rebuilt from synthesis (RTL beb0778, flow of
commit cc7ef80 up to the clock tree, 14 threads). Synthesis gave the same 103,779 cells, and the clock tree step
ended as in cts-14 (24 delay cells, branch means within 0.158 ns, setup -0.12 ns and hold +0.10 ns on placement
estimates after its repair). On this machine synthesis took 113 s, global placement 32 minutes and the tree
265 s.

The detailed router's first passes on route-4 were mostly met1 and met2 shorts, and 3.5 hours of routing leave
no room for a repair round in the same session. Larger global-route reserves on the lower layers move wires up
and have shortened detailed routing elsewhere, so three sets were routed globally from the same database, side by
side at three threads (scratch script, pin access included):

.. list-table::
   :header-rows: 1

   * - reserve met1 / met2 / met3 / met4
     - use of the remaining tracks
     - overflow (edges)
     - wire
   * - 0.30 / 0.10 / 0.10 / 0.05 (the flow's)
     - 40.96% (met1 53.7%, met4 14.2%)
     - 0
     - 6,440,949 um
   * - 0.45 / 0.20 / 0.15 / 0.10
     - 53.22%
     - 3,593 (met2 1,296, met3 1,074)
     - 7,407,260 um
   * - 0.60 / 0.30 / 0.20 / 0.15
     - stopped before its result
     - n/a
     - n/a

With only 15 to 50 points more held back, the router detoured 15% more wire and still overflowed across the
feature row, where vertical wires have only the gaps and met4 over the macros. The flow keeps its reserves
(``flow/global_route.tcl``). Each of these runs took 11 minutes, most of it in pin access.
