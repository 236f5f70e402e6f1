strip-17: band B at the base's height
=====================================

Strip-15 had concluded that the horizontal demand in band B over ``u_queue_lo`` must come down "by the placement
there or by the band's height", and strip-16 had failed on the placement. Run strip-17 tried the height. Both
macro rows rose by the strip depth, so that band B kept the base's 135.8 um between the halos (strip-14: 108.3 um)
and band A gave up the strip, holding its logic at 51.6% instead of 48%. The change sat in
``eco/strip_floorplan.tcl`` only and was not committed.

The base's ``build/`` was being rebuilt from a clean checkout, so no final database of the base existed. The three
probes therefore took the netlist of the rebuilt base's global placement (``3_3_place_gp.odb``, RTL beb0778, flow
of commit c98cc05, with its chains), which ``eco/strip.tcl`` stripped of 20,421 placement buffers. Each ran
``make VARIANT=strip NUM_CORES=4`` to global routing in a scratch copy of the repository, side by side:

- strip-17: band B at the base's height, feature row flush east with strip-12's 298 um west bay;
- strip-17b: band B at the base's height, feature row flush west as in the base;
- strip-17c: the committed floorplan (strip-14's) on the same netlist, as the control.

.. code-block:: text

   strip floorplan: feature row 721.16 to 1118.66, band B 135.8 um, band A at 0.516     (strip-17, strip-17b)
   floorplan: at 0.48, band B 555.3 to 663.6, feature row 693.56 to 1091.06             (strip-17c)

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - strip-17c (control)
     - strip-17
     - strip-17b
   * - overflow of the final table (met2 / met3 / met4)
     - 316 (27 / 246 / 30)
     - 287 (43 / 211 / 29)
     - 5,011 (1,255 / 1,756 / 1,044)
   * - edges in the last congestion report
     - 72
     - 65
     - 4,001
   * - use of routing resources, wirelength
     - 50.04%, 7,021,108 um
     - 51.57%, 7,224,079 um
     - 60.13%, 8,583,179 um
   * - cells of ``u_factor/u_recip`` outside band A
     - 0 of 4,911
     - 3,847 of 5,147 in band B
     - 4,031 of 5,113
   * - density of band A / band B after the tree (``scripts/unit_boxes.tcl``)
     - 0.683 / 0.726
     - 0.686 / 0.711
     - 0.715 / 0.753
   * - setup after the tree (placement estimates)
     - -0.22 ns
     - -0.97 ns
     - -0.87 ns

With the west bay the taller band B took the final overflow from 316 to 287 edges, 9% fewer, but used 1.5 points
more of the routing resources. Band A, now denser, pushed three quarters of the reciprocal unit into band B, and
setup after the tree fell from -0.22 to -0.97 ns. In strip-17 the two-dimensional congestion is split between
vertical edges in the tile row over the south row's pin edge (y = 524.46 to 531.36 um, x = 1,100 to 1,900 um,
capacity 0 or 1), which carry labeler, record-queue and reciprocal-unit nets, and horizontal edges over the
factorization unit in band A. Without the west bay (strip-17b) the labeler's traffic between the bands meets the
line memory and the feature row's west end again, as in strip-5 and strip-7, and the routing fails sixteenfold.

The control gives 316 edges where strip-14 had 183 with the same floorplan, so the overflow depends as much on
the netlist that the base hands over (here the placement netlist without its sizing, there route-6's final one)
as on the bands. The height of band B is not the lever. The change was dropped.

Not done: detailed routing of any of the three, since all overflow. The reduced outline still has no routed
database.
