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
