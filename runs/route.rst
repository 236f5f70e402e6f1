Global routing runs grt-1 to grt-4
==================================

Runs grt-1 and grt-2 routed the clock-tree database of run cts-8 globally on met1 to met4, grt-3 and grt-4 that of
run cts-9 (placement of run place-6).

Run grt-1 reserved 50% of met1, 30% of met2, 20% of met3 and 30% of met4 (``flow/global_route.tcl`` of commit
0fcac57) and did not converge. After 20 of its 30 extra iterations the congestion report still held 5,767 cells
with a total overflow of 6,793, and we stopped it:

.. code-block:: text

   met1       Horizontal     668429        324572          51.44%
   met2       Vertical       606424        398683          34.26%
   met3       Horizontal     447842        350310          21.78%
   met4       Vertical       294402        182234          38.10%

   overflow by region: band A 2,865, over the feature SRAMs 2,806 (2,800 of it on edges of capacity 0),
   band B 475, elsewhere 647

The overflow over the SRAMs comes from nets that cross the feature row. The scoring pipeline is spread over band A
(14,064 cells), band B (8,713) and the east bay beside the feature row (15,030), because band A holds 519,000 um² of
the 768,000 um² netlist area in its 813,000 um² (64%, against 34% in band B), more than the placement density of
0.5 lets the placer put there.

Run grt-2 kept 30% of met1 and 15% of the other layers free. It routed with no overflow in 2.5 minutes:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            447189        268355           60.01%             0 /  0 /  0
   met2            490303        243482           49.66%             0 /  0 /  0
   met3            354439        177001           49.94%             0 /  0 /  0
   met4            228010         52778           23.15%             0 /  0 /  0
   Total wirelength: 7060500 um

We keep these settings. The split of the logic between the bands remains a weakness of the floorplan: band A is
sized as what is left after band B, and the design is 2.7 times the planned size.

Runs grt-3 and grt-4
--------------------

With those settings the database of run cts-9 also routed without overflow (47.57% of the resources used), but its
setup on global-route parasitics read far worse than on placement estimates, in a scratch session on the same
database:

.. code-block:: text

   worst slack max 0.09      (placement estimate, after the tree)
   worst slack max -2.43     (global-route estimate)
   tns max -337.22
   u_factor/set_p[64]$_DFFE_PN0P_/D (sky130_fd_sc_hd__sdfrtp_2)   17.88   20.32   -2.43 (VIOLATED)
   u_factor/u_mult0/product_sum[23]$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrtp_1)   18.05   20.03   -1.98 (VIOLATED)

Every failing path lies in the factorization unit, the densest part of band A. Run grt-3 ran the flow's repair on
these parasitics and was stopped after 40 minutes, with 703 endpoints still failing in a preview of the same step on
the older placement. Run grt-4 leaves that repair out (``SKIP_INCREMENTAL_REPAIR``), so that this pass reaches the
routed layout, and repairs antennas, which took 724 violations down to 7 with diodes and jumpers before detailed routing. The
setup miss is measured on the extracted layout and stands as an open item, with the band split as its cause.


Detailed routing, run route-1
-----------------------------

Run route-1 routed the database of run grt-4 in detail (commit 5ae5a2b, eight threads). The violations fell slowly
for three passes and then fast, and the router ended clean after 4,881 s:

.. code-block:: text

   pass    0      1      2      3     4     5    6    7    8    9   10 ...
   left 93,408 67,989 64,908 17,731 4,466 1,341 552  308  233  199  95, 50, 31, 27, 27, 27, 0

The first passes were slow because band A is dense (about 20 minutes a pass). The antenna check after routing found
134 violations. Three rounds of diodes (198, 5 and 1) and routing left none (``ANT-0002 Found 0 net violations``),
and the whole step with its antenna rounds ended at about 100 minutes.
