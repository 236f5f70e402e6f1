strip-19: the reduced outline of ff3eafe with both bands raised by 48/42
=========================================================================

Review row G1 found that the reduced outline sized band A at its own 48% and so took the whole strip out of band B.
``eco/strip_floorplan.tcl`` (commit 2369ffe) now raises both bands from the base's fill by the ratio of 48 to 42:
band A at 59.4% is 353.2 um high and band B keeps 197.9 um.

.. code-block:: text

   floorplan: at 0.48, band B 555.3 to 670.5, feature row 700.46 to 1097.96, band A 1128.0 to 1564.0
   strip floorplan: band A at 0.594, band B 555.3 to 753.3 (197.9 um), feature row 783.26 to 1180.76, band A 1210.8 to 1564.0

The first line is the band plan at 48% that the floorplan would have kept (band B 115.2 um), the second the one it
now keeps. The 40 pixel pins (1,310.02 to 1,416.10 um) stay beside band A, and all 66 record pins now face band B.

The run is a trial in a scratch work tree of commit 2369ffe. Its input stands in for the base's final database:
``BASE_FINAL`` was route-12's grt-round database, whose netlist is the one that route-13 routed, since detailed
routing no longer changes the netlist. ``eco/strip.tcl`` took out 27,636 filler, tap and diode cells, 1,810 clock
tree buffers and 22,968 buffers (171,210 um²) and derived a strip of 89.76 um (exact 89.61 um). The stages then ran
through the grt round at 8 threads (``make VARIANT=strip grt``), beside signoff-11.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - strip-19 (ff3eafe, bands by 48/42)
     - route-12 base (ff3eafe)
   * - global placement
     - 770 s; target density 0.66 raised by the placer's repairs to 0.735 and 0.743
     - about 50 min at 6 threads; 0.60 raised to 0.679 and 0.686
   * - setup after the tree (repair estimates)
     - -0.65 ns, TNS -4.82 ns
     - -0.41 ns
   * - flow's global routing
     - 166 edges over
     - 52 edges over
   * - grt round, input
     - 111 edges over, setup -4.631 ns on global-route parasitics
     - 0 edges (after the round's reroute), -0.846 ns
   * - grt round, repaired netlist
     - 128 edges over (113 on met3), setup -2.541 ns (474 endpoints, TNS -330.8 ns), hold met at every corner
     - 0 edges, -1.289 ns (176 endpoints)

The round's repairs reached -0.022 ns on their estimates, and its legalization moved no cell more than 22.7 um, so
here the loss to -2.541 ns comes from the global routing of the repaired netlist and not from the legalization, unlike
route-12. The flow's global routing report puts its overflow in band B's labeler: 44 of 79 marked regions lie at x =
300 to 700 um, y = 500 to 800 um, the area whose cells also fill the base's worst routing windows.

Result: the reduced outline does not route globally with the labeler packed in band B's west half. It needs the
same cure as the base, a placement that holds the labeler's local fill down through the repairs and uses band B's
east end. Detailed routing was not started. The stand-in for ``BASE_FINAL`` means that this run is not the reduced
outline's flow from the base's final database; ``make`` has not run it so.
