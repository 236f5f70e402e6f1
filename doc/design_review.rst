Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and read only the requirements and the
plan. A second set of cases came later from a reading of the plan and the requirements; nothing was run for it. Each
row gives the failing case, its severity, the fix and the test or run that covers it. "Open" in the last column means
that the covering test or run has not passed yet; the README lists what is open.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With two multipliers, the textbook chain (fold, r1, l21, d2, r2, l32, d3, r3, five P products) takes 28 to 30
       of the 29 cycles available for P before any add or operand select gets its own cycle.
     - high
     - d2 and d3 formed from the squares and t while the reciprocals run, alpha/n from a table indexed by n, so the
       chain is fold, r1, d2, r2, d3, r3 and the last P products. The schedule and its slack are in the
       specification.
     - assertion in ``ddp_score`` on every pixel that bin j is scored with the set of bin j-2, held in every bench run,
       the sustained one (``workload``) included
   * - R2
     - Full 30 um halos counted inside the core although the south row sits flush with the core edge gave 39%
       utilization instead of 42%, and a strip that reached only 43.6%.
     - high
     - Halos clipped to the core, one script for the plan, CI and both outlines, strip depth
       A(1/0.42 - 1/0.48)/W taken from band B.
     - CI floorplan check (``scripts/check_floorplan.tcl``), seen to fail once on a wrong die
   * - R3
     - With first-pixel markers only, a defect on the last line of the last swath stays live through the stage
       turnaround, and a core reset in between loses it.
     - high
     - Markers on the last pixel of a line and of a swath; every live component closes at ``pix_eos``; a flag says
       when a swath's records are all queued.
     - bench run ``swaths``
   * - R4
     - From zero statistics the mean reaches 2% of the background after two folds, every later bin is excluded and
       the swath becomes one detection; a core reset restarts detection with a zero mean.
     - high
     - First fold after a swath start or core reset loads the bin's own statistics; detection and exclusion off until
       two folds; a forced fold after a run of excluded bins, counted.
     - bench runs ``swaths``, ``core_reset`` and ``background``
   * - R5
     - The SRAM address and mask pins carry a 0.04 ns transition limit that no sky130 cell meets (a buf_16 reaches
       0.039 ns only at 2.3 fF against 6.9 fF of pin load).
     - high
     - None in the design: a strong buffer at the halo edge for each pin, the reached limit in the SDC, and the pins
       listed as macro pins with that reason.
     - electrical check of a full sign-off run (open: not run yet)
   * - R6
     - A one-cycle ``clk`` event at the edge that coincides with an ``aclk`` edge is missed by an ``aclk`` counter,
       and an ``aclk`` write strobe acts at two ``clk`` edges.
     - medium
     - Counters and sticky flags in the ``clk`` domain, bus commands taken once in ``clk``, ``irq`` a level.
     - bench run ``events``
   * - R7
     - An asynchronous core reset during traffic clears the record output flops at different times, and an
       asynchronous AXI reset lands on the core's settings copy.
     - medium
     - Reset assertion synchronized as well as release. The ``aclk`` flops and settings clear synchronously, and
       the ``clk`` flops, ports included, through their asynchronous clear from the synchronizer's output, which
       changes only just after an edge (row E4).
     - bench runs ``core_reset`` and ``axi_reset``
   * - R8
     - Eight-bit codes give 255 labels beside background, leaving no code for an unlabelled pixel, and a component
       without a label loses its area silently when it joins a labelled one.
     - medium
     - Code 0 background, code 255 unlabelled, 254 labels, an incomplete bit in the record, exhaustion counted.
     - bench run ``labels``
   * - R9
     - With back-to-back swaths the last fold of a swath lands after the next swath has started.
     - medium
     - Sums carry their swath; a fold of the previous swath is discarded.
     - bench run ``swaths``
   * - R10
     - With the feature row mirrored, write ports face band A while the merge logic sat in band B, so every write
       detoured about 1.2 mm.
     - medium
     - Each merge stage and its write registers along the memory's port-0 edge; only registered read data crosses.
     - placed timing of run place-4: the read-merge-write paths meet 12.5 ns at ss; the merge stages' placement by the
       plan is open (signoff/pending ``merge-stages``)
   * - R11
     - S5 needed 10.9 ns (sum, add, compare, accumulator select) against about 10.4 ns at ss.
     - medium
     - d² - T formed for both thresholds inside the carry-save tree, decisions from carry-outs, accumulator next
       states precomputed.
     - unit timing after synthesis (S5 decision to the moments at 8.1 ns) and placed timing of run place-4, where
       no S5 path fails

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - After a step in the pattern, 30 of 32 pixels of every bin sit at the new level and 2 at the old one. The two
       are folded at full weight, the estimate stays at the old level, no bin is completely excluded, and the forced
       fold never comes.
     - high
     - A bin with fewer retained pixels than a register value is not folded and counts toward the run, so the forced
       fold follows.
     - bench run ``background`` (a step that 30 of 32 pixels follow)
   * - S2
     - Which coefficient set scores a bin depended on gaps in the pixel stream, so identical wafer data gave
       different defects, and detection started at a different bin after a gap.
     - medium
     - Bin j is always scored with the set that ends with bin j-2, copied per stage as bin j-1's last pixel leaves
       it; detection starts at a fixed bin number.
     - bench run ``gaps`` (the same lines with and without 40-cycle gaps give identical records)
   * - S3
     - After a merge, codes of the retired label stay in the line memory and are read on the next line, where the
       label is dead or reused.
     - high
     - A 254-entry equivalence table in flip-flops redirects every code of a retired label in one cycle, and a
       retired label is reused only after the next line has been read.
     - bench run ``labels`` (arches, nested arches, every code allocated and merged)
   * - S4
     - An asynchronous AXI reset shortly before the ``clk`` edge that copies the settings for a line loads a mixture
       of old and cleared bits.
     - high
     - Reset assertion synchronized in each domain, settings cleared synchronously, ports and logic enter reset at
       one edge.
     - bench run ``axi_reset`` (seven AXI resets, some 1 to 17 cycles from a line start)

Changes from the layout runs
----------------------------

These rows come from the first layout runs, each from a measured figure. The plan was changed as the fix says.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - Unit clock gates locked next to the clock entry start each gated branch with a trunk of up to 1.5 mm. The
       branches reached 10.1 to 10.6 ns of mean insertion delay at ss, against 5.2 to 6.4 ns with each gate at the
       root of its branch, and paths between units would carry about 0.4 ns more of on-chip variation.
     - medium
     - Each unit gate stands at the root of its own branch. A script balances the branch means to 0.1 ns with
       clock delay cells at the branch entries and matches ``aclk`` to ``clk`` the same way. The idle power that the
       longer ungated trunk costs is measured.
     - runs cts-5 and cts-8; ``scripts/clock_tree.tcl`` and the idle-power script in ``make signoff``
   * - L2
     - The plan sizes band B for the labeler at 48% plus the strip and gives band A the rest. At 2.7 times the
       estimated size, band A carries 519,000 um² of netlist cells in 813,000 um² (64%, against 34% in band B),
       the scoring pipeline spreads over band A, band B and the east bay, and setup misses by 3.58 ns after
       routing, all in the factorization unit.
     - high
     - Each band is sized from the logic that it holds at the outline's starting utilization, in both outlines, and
       neither keeps room for the other (band A 503.8 um high in the base outline, 436.9 um in the reduced one).
     - open: placement and global route of the new floorplan, then the next full sign-off run
   * - L3
     - Setup met by 0.09 ns on placement estimates after the tree and missed by 3.58 ns after routing. Three factor
       nets with all pins in band A were routed through the feature row into band B and the east bay (56 to 144 fF
       estimated, 788 to 839 fF extracted), and 88 of the 100 worst paths pass them.
     - high
     - The band floorplan (L2) relieves band A. The setup repair before the tree uses a wire estimate calibrated
       against global routing (``flow/wire_rc.tcl``), which predicts global-route slack within 0.3 ns on nets
       without detours.
     - runs diagnosis-route-1, grt-7 (-1.13 ns on global-route parasitics against -2.76 ns uncalibrated), signoff-3
       (-1.90 ns); open until a repair round runs on routed parasitics
   * - L4
     - Nothing repaired hold, slew, capacitance, clock-pin slew or the ``aclk`` match on routed wiring, and the
       flow's repair on global-route parasitics stops with DRT-9419.
     - high
     - A post-route repair round (``make eco``) on extracted parasitics. The detailed router keeps the nets that
       still have wires, also in a new session, but the 12,624 nets whose pins changed in round eco-2 still had
       102,524 violations after five iterations among the kept wires, and the router stopped five times on a
       reset pin without an access point. The round routes only the changed nets among the kept wires, which
       global routing reads as obstacles, and routes the block afresh when that global routing overflows (as the
       12,624 nets of eco-2 did by 6,386 edges). Routing afresh undid the repairs of eco-5 (setup from -0.622 to
       -1.237 ns), so the kept nets through the overflowed edges now lose their wires first, for up to three
       rounds, and the block is routed afresh only if that still overflows.
     - runs grt-6, eco-1, eco-2, eco-4, grt-11, eco-5, eco-6; open until a round finishes with its figures met.
       Since run grt-11 the same repairs run first on global-route parasitics before detailed routing
       (``make grt``), so that the post-route round has less to route. In eco-6 the clearing reached no overflow
       in its third global routing with about 20,500 nets to route.
   * - L5
     - The unit gates were the kit's smallest clock gate, away from their branches' roots, and took up to 2.1 ns;
       ``aclk`` was 0.73 ns off ``clk`` after routing.
     - medium
     - Gates sized to ``sdlclkp_4`` at their registers' centroid before the tree. ``aclk`` now matches within
       0.034 ns at ss after routing. Mean insertion stays about 6.2 ns against an aim of 4.5 ns.
     - runs cts-10, cts-11, signoff-3
   * - L6
     - Hold missed on scan paths from one unit's branch into another's, since chains followed placement alone.
     - medium
     - Chains ordered by clock branch, with a lockup latch wherever a chain passes between branches (nine). The
       misses left are scan paths inside the labeler's own branch.
     - scan shift simulation; signoff-3 (-0.39 ns, open)
   * - L7
     - ``make ci`` took 51 to 57 minutes, most of it in timing-driven global placement.
     - low
     - CI places without timing-driven weighting or repair and stops at global placement.
     - CI on a clean clone: 17.9 minutes
   * - L8
     - At 48% the reduced outline's band B is 94 um high, and the signals between the labeler and band A cross a
       feature row that leaves only three 60 um gaps, the east bay and met4: global routing overflowed by 3,685
       edges, and by 60,502 in the placer's routability mode.
     - high
     - Not fixed. A placement density of 0.66 (strip-3, 6,856 edges) and the removal of the base's buffers
       (strip-4, 6,911 edges) did not help: the labeler needs about twice the area between the rows and sits on
       both sides of the feature row. Spreading the feature row over the core with three 159 um gaps (strip-5)
       brought the overflow down to 2,510 edges. The labeler still keeps a third of its cells in band A, beside
       the factorization unit, where the overflow now lies.
     - runs strip-1 to strip-5; open
   * - L9
     - The placer's target density of 0.50 lay below the bands' own density with the placer's buffers (0.536 and
       0.556), so the placer spilled the reciprocal unit into the east bay and long nets crossed the feature row
       (up to 1,080 um, 56 antenna diodes on one net).
     - medium
     - Target density 0.60 in the base outline. The factorization unit stays in band A. The labeler keeps 45% of
       its cells in band A at either density.
     - runs place-10 and grt-8 (41% of the tracks, no overflow, setup -0.61 ns on global-route parasitics against
       -1.13 ns)
   * - L10
     - The flow holds ``test_mode`` by case analysis, so the resizer left its tree to every reset mux and clock gate
       unrepaired (2.83 ns of slew), and 6,414 pins in all exceeded 0.5 ns after routing.
     - medium
     - Slew and load are repaired on the calibrated estimate before the tree with the case analysis lifted, and
       again in the ECO round on extracted parasitics.
     - runs place-10, eco-2 and the next full sign-off run
   * - L11
     - The clock balance script sized a branch's delay cell from another branch's result, and one branch ended
       1.2 ns after the others.
     - low
     - A cell that takes its branch past the target is removed again and not used on that branch. The free
       registers' entry lies on the trunk that feeds the gates too (in strip-4 three large delay cells there moved
       every branch), so the early free registers of each leaf net get a clock buffer of their own, and their
       delay cells go ahead of it. The 12 AXI port registers on the trunk had been 1.0 ns early. In run cts-14 on
       place-10's placement every branch, the three new ones included, ends within 0.158 ns on placement estimates.
     - runs cts-13, strip-4, cts-14, signoff-5 (port skew of both clocks met on route-4 after routing)
   * - L12
     - Clock nets above the leaves break the 0.5 ns slew limit: a ``clkbuf_16`` of the tree drives 10 to 24 leaf
       buffers (592 load pins on 45 nets at ss on the tree's database). The resizer leaves clock nets alone, a
       buffer in series at the far loads delayed one branch by 1.2 ns, and copies of the driver beside the far
       loads moved the mean ``clk`` arrival by 0.35 ns once routed.
     - medium
     - A tree with buffers every 200 um and a repair of long clock wires left 549 and 590 pins. The tree builder
       now works under a fanout limit of 8, and the free registers are clustered behind ``clkbuf_16`` cells, which
       leaves 80 pins on the placement estimate. Route-6, routed with it, left 10 clock pins over 150 ps at tt
       and 637 slew pins at ss on OpenRCX parasitics before the post-route round.
     - runs grt-11, cts-15, route-6; open
   * - L13
     - In the reduced outline the die rose by 94.52 um and the core, on the 2.72 um rows, by 95.20 um, so every
       macro edge moved 0.68 um against the global router's 6.9 um tiles. The depth had also been derived on the
       base's keep-outs, and with the feature row moved clear of the west edge the outline started at 48.4%.
     - medium
     - The strip depth is derived on the reduced floorplan's keep-outs and rounded up to whole rows, 89.76 um at
       48.07% (``eco/strip.tcl``, specification, outline change). The tile edges along the south row's pin edge
       keep a capacity of 0 or 1 at the base's offset too, so the offset was not the cause of their overflow.
     - runs strip-13, strip-14
   * - L14
     - The post-route round routed the nets it had cleared among route-6's kept wires, which left little room in
       band B, so their guides went far around. A net between two pins 197 um apart reached y = 1,145 um and carried
       415 fF, a clock leaf net grew from 0.3 to 0.8 pF, and setup fell to -1.719 ns and hold to -0.872 ns at ss.
     - high
     - The round now clears every signal wire and routes the block globally afresh before detailed routing
       (setup -0.314 ns, hold -0.499 ns at ss on eco-8), and gives the 30% of nets of worst slack preference in
       that global routing (eco-9).
     - runs signoff-8, eco-8, eco-9

Review of the band floorplan
----------------------------

The band floorplan that fixes L2 changes the plan, so it was reviewed before its first routed run by one reviewer
who had no part in it and read only the requirements and the specification. The reviewer worked the areas, pin
spans, track supply, wire delays and the reduced outline from the stated coordinates and reported the cases below.
The base areas, the strip depth, the pin fit and the track supply at the feature row's gaps held.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Read from the clock pin, a 6.3 ns tree leaves the record outputs 1.6 ns short of their 6.2 ns budget and
       the pixel inputs 2.2 ns short of hold.
     - high
     - No change to the design. The budgets count from the mean clock arrival at the port registers
       (``at_mean_arrival`` in the SDC), which the specification now states in its clocking chapter, so only the
       port registers' spread around that mean (at most 0.5 ns) reaches the ports.
     - port budgets and port skew in every full sign-off run
   * - F2
     - In the reduced outline band A holds its 519,000 um² at 48.35%, because the feature row's 6.9 um alignment
       rounds its height, while the outline as a whole is at 48.01%.
     - low
     - Stated in the specification. The depth is the shallowest whole number of rows that takes the reduced
       outline to 48% (89.76 um, row L13).
     - the reduced outline's pin and utilization check
   * - F3
     - The bands assume the merge stages (34,000 um²) sit in band A. Placed in band B, they would put band B at
       53.9% in the reduced outline.
     - medium
     - Open item ``merge-stages``: where the placer puts them is measured in each placement record.
     - open: placement records of both outlines
   * - F4
     - The reduced die starts 89.76 um higher (94.52 um when reviewed), which is not a whole number of met5
       pitches (27.2 um, the block's choice). met5 straps laid from the reduced die's edge would stand 8.16 um off
       the base's straps, so one chip grid could not join both outlines.
     - medium
     - The reduced outline's grid keeps the base's met5 strap positions in absolute coordinates.
     - open: the reduced outline's check compares the met5 straps of both outlines
   * - F5
     - Counted from zero, the reduced outline loses the 0.8 um alignment of the SRAM top edges to a 6.9 um grid.
     - low
     - No change. The routing tracks are laid from the die's south-west corner, so the alignment counts from the
       die's south edge and holds in both outlines. The specification says so.
     - global routing of the reduced outline
   * - F6
     - The met4 straps' 27.14 um pitch is 29.5 met4 tracks, so every other strap sits half a track off and costs one
       more track.
     - low
     - No change. It costs one or two of the 195 tracks in each gap, against about 130 signals.
     - global routing without overflow
   * - F7
     - The first record pin would sit on the south row's halo edge in the reduced outline, off the met3 track grid.
     - low
     - No change. The script starts each pin column one pitch (2.72 um) inside its span and snaps every pin to a
       met3 track.
     - the reduced outline's pin check

Review of the reduced-outline floorplan
---------------------------------------

The reduced outline's floorplan of runs strip-12 to strip-14 (feature row flush east, a 297.74 um west bay, a strip
of 89.76 um) changes the plan, so it was reviewed before its first routed run by one reviewer who had no part in
it and read only the requirements and the specification's floorplan chapter. The reviewer recomputed the depth,
the band areas, the pin spans, the track supply and the alignments and reported the cases below. The depth and its
48.07%, the reduced geometry, the south and north pin fit, the gap tracks, the macro orientation and spacing and the
0.88 um and 0.8 um tile offsets held.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The chapter gave the reduced band A as about 440 um at 48.35%, figures of the 94.52 um strip. With 89.76 um
       it is 434.8 um at 48.59%, and band B is at 47.1%.
     - low
     - The specification gives the new figures and says that the feature row takes the nearest 6.9 um step.
     - the reduced outline's placement record
   * - S2
     - The pin spans in the chapter (560.1 um for the record pins, 1,118.9 um for the pixel pins) come from the
       94.52 um strip and do not match the reduced floorplan's band edges.
     - low
     - The pins keep their base coordinates. The specification now gives the placed pins: pixel pins at 1,284.18 to
       1,390.26 um, record pins at 562.70 to 739.50 um on met3 tracks.
     - the reduced outline's pin check
   * - S3
     - The 66 record pins span 176.8 um at 2.72 um. In the reduced outline the 28 above 663.6 um face the feature
       row's east channel, not band B, so not every east pin has the same logic beside it in both outlines.
     - medium
     - No change, since the base pins are fixed. Their wires reach band B through the 60 um east channel, which the
       reduced floorplan keeps for them, and the specification says so.
     - global and detailed routing of the reduced outline
   * - S4
     - The reduced die starts 89.76 um higher, 3 met5 pitches and 8.16 um. met5 straps laid from the new south edge
       would stand 8.16 um off the base's straps, which the chip's met5 grid takes at the same pitch and phase.
     - medium
     - Already held (row F4): the straps keep their absolute positions. The specification now states it.
     - the reduced outline's pin check (met5 straps)
   * - S5
     - The feature row's read-port edge lies 3.4 um into a tile row in both outlines, more than the 1.56 um at which
       the south row's pin edge lost its vertical capacity in run strip-13.
     - medium
     - No change yet. The base routes with the same offset without overflow (grt-12). The congestion report of
       strip-14 is read along that edge, and the row moves if it overflows there.
     - run strip-14
   * - S6
     - The chapter claimed that every macro edge keeps its place against the tiles. The feature row's side edges
       move 297.74 um east, 1.04 um off the 6.9 um tile columns and 0.58 um off the met4 tracks.
     - low
     - The specification limits the statement to horizontal edges. A bay of a multiple of 13.8 um (289.8 um) would
       keep the side edges too, and is the fix should the side pins' access fail.
     - run strip-14
   * - S7
     - The met4 straps' 27.14 um pitch is 29.5 met4 tracks (row F6).
     - low
     - No change. The power grid belongs to the frozen base flow, and the cost is one or two tracks a gap.
     - global routing without overflow
   * - S8
     - The chapter accepted 41.93% for 42% but treated 48% as a minimum, and did not say which netlist gives A.
     - low
     - The specification states the rule once: A is the frozen synthesized netlist, each outline within 0.1 point
       of its target, and the strip the shallowest whole number of rows that reaches 48%. The outline check holds
       both.
     - the reduced outline's pin check

Defects found after the RTL freeze
----------------------------------

Four defects of the RTL frozen at beb0778 were found at the ports with legal input, after the freeze. The fixes
change the RTL (commits df67b4e and fdb5637), so the base is laid out again from the new netlist.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - 200 defects close at a line end, then the source pauses 12 cycles or more, ends the swath or sends a short
       line. The hold kept the next line's first pixel until every record was read, so a full line took up to
       2,273 cycles.
     - high
     - The block applies no back-pressure. The labeler takes every line end, and line ends that come while an
       older set of closed defects is still being read join the newer set (commit e81428f, row D5).
     - bench run ``gaps`` (20 trials of line acceptance), the line acceptance check in every run
   * - D2
     - A swath of one to four pixels between two swaths. The old swath's last bin reached the factor with the
       parity bit of the swath after next and was folded into it.
     - medium
     - Swaths are numbered modulo 8, and a bin can reach the factor only six cycles after its last pixel left S0.
     - bench run ``background`` (10 trials), the assertion on the set number in ``ddp_score``
   * - D3
     - A swath ends with a short bin of one or two pixels that holds a defect. S3 and S4 copied the new swath's
       start-up set for those pixels, so the defect was lost.
     - medium
     - The start-up P, exponent and fold count reach the shadow set four cycles after the swath start.
     - bench run ``swaths`` (11 trials)
   * - D4
     - Records of a line end still being read when the next line end arrived were judged with the later line's
       MIN_AREA (18 of 39 queued).
     - medium
     - The older line end's MIN_AREA travels with its reads (``old_min_area``, ``op_old``).
     - bench run ``labels`` (4 trials), assertions in ``ddp_label``
   * - D5
     - After the fix of D1, a full line behind two short lines that both closed defects waited for the older
       reads (2,285 cycles), and a full line behind two one-pixel lines took 2,070 cycles, because a line end
       waited at the input for the labeler.
     - high
     - No hold on the pixel link. Close line ends share the newer set, and a MIN_AREA write waits until no closed
       defect is left to read and no line end is in flight, so the shared set always has one minimum area.
     - bench runs ``gaps`` (line acceptance after short lines) and ``labels`` (MIN_AREA write during reads), the
       assertion in ``ddp_label``

Review of the close line ends
-----------------------------

Row D5 changes the plan, so the new labeler section, the pixel link and the MIN_AREA write were reviewed by one
reviewer who had no part in them and read only the requirements, the specification and the interface chapter.
The reviewer worked the cases by hand. Nothing was simulated for the review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Two sets wait with minimum areas 2 and 1, and an AXI reset sets MIN_AREA back to its default. The next line
       end takes the default while the older set is busy and joins a newer set of another minimum area.
     - high
     - The core takes MIN_AREA from a copy in the register block (``core_min_area``), which a write changes only
       when the labeler is idle and which takes the default after an AXI reset only then (commit ff3eafe).
     - bench run ``axi_reset`` (an AXI reset during 200 record reads with MIN_AREA 2)
   * - E2
     - A swath ends, and a swath of five pixels follows at once. Its end cleared STATUS[16] at the input, and the
       first swath's done event set it afterwards while the second was still in the pipeline.
     - medium
     - The labeler sends the swath end, so the flag is cleared and set from one place in order (ff3eafe).
     - bench run ``swaths`` (STATUS read at every edge around a five-pixel swath after a swath)
   * - E3
     - A newer set becomes old while one of its reads is in flight: is that read judged with the next line's
       minimum area?
     - none
     - No fault: reads in flight become old reads with their set (``op_old``). The specification now says so.
     - bench run ``labels``
   * - E4
     - ``pix_ready`` falls at the third ``clk`` edge after ``rst_n`` falls, one edge after the unit logic is
       cleared, so a pixel offered there is taken while the logic behind the port is in reset and then lost.
     - medium
     - Every flop of the ``clk`` domain with a reset, the port flops included, clears asynchronously from the
       synchronizer's output, so ``pix_ready`` and ``rec_valid`` fall at the second edge with the unit logic.
     - bench run ``core_reset`` (24 more core resets under a pixel offered in every cycle, the pin falling at
       points across the cycle)
   * - E5
     - One-pixel lines with a detected pixel each follow one another for 5,000 cycles after a swath whose records
       are all queued. ``records_pending`` counts the live label at every line end, so the swath's done event,
       STATUS[16] and IRQ bit 0 come only when the stream of such lines stops.
     - low
     - The done event waits only for the labels that the swath's end marks (``swath_labels``) and their reads,
       not for any later line end, also where next-swath line ends join the newer set beside the swath's own
       labels after marker errors on the swath's last line and the next swath's first (row H4).
     - bench run ``swaths`` (the case above, with 200 records before 6,000 one-pixel lines)
   * - E6
     - A write to another register that follows a waiting MIN_AREA write waits behind it, and the wait can outlast
       a line when the pixel reads take the read port first.
     - low
     - The interface chapter now says both.
     - none

Review of the band sizing
-------------------------

Band A sized above the outline's 42% in the base changes the floorplan, so the change was reviewed by one reviewer who
had no part in it and read only the requirements, the floorplan sections of the specification and the flow's
floorplan, placement and routing settings. The reviewer recomputed the bands, the strip and the pin positions from
the scripts. Nothing was run for the review. The review read band A at 48% (run band-3); the flow then moved to 52%
(run band-5), and the rows give both figures where they differ.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The reduced outline sizes band A at its own 48%, so the strip comes out of band B alone: band B is 108.2 um
       high (560.8 to 669.0 um), less than the 142.7 um that overflowed in the base (239.3 um there now), and its
       logic with the placer's repairs would fill it to 137%.
     - high
     - Both bands of the reduced outline rise from the base's fill by the ratio of 48 to 42
       (``eco/strip_floorplan.tcl``): band A at 59.4%, 353.2 um high, and band B 197.9 um (555.3 to 753.3 um).
     - strip-19 (floorplan)
   * - G2
     - The reason given for the target density 0.60 (bands at 0.54 and 0.56 after repairs) no longer holds: band
       A reaches about 65% and band B 72% after the repairs.
     - medium
     - The target is now 0.55, for the fill of the routing windows after the repairs (74 to 77% at 0.60 where
       route-13 left its violations, 68 to 74% at 0.55 after the grt round).
     - band-6, route-14 (grt round); detailed routing open
   * - G3
     - The pixel pins are centred beside band A of both outlines, whose lower edge is now the base's, so they moved
       against the documents (the lowest from 1,292.34 to 1,293.02 um at 48%, to 1,310.02 um at 52%).
     - low
     - The specification and the integration notes give the new positions. The reduced outline reads the base's
       pins, so both keep the same coordinates.
     - ``make outline`` once the reduced outline is rebuilt
   * - G4
     - The lowest 40 of the 66 record pins now face band B, not the east bay (53 at 52%).
     - low
     - The specification and the floorplan script's comment say so.
     - none
   * - G5
     - The reduced outline's floorplan stands the feature row flush east: is the strip then under or over 48%?
     - none
     - No fault. ``eco/strip.tcl`` counts the halo that the base clips at the west edge, which gives 89.76 um;
       the 95.20 um recorded by the base's floorplan leaves it out. The reduced outline's die-area goal now
       follows the 89.76 um strip.
     - ``make outline`` once the reduced outline is rebuilt

Review of the reset and swath done change
-----------------------------------------

Rows E4 and E5 change the reset scheme of the plan and the labeler's done event, so the change was reviewed by one
reviewer who had no part in it and read only the requirements, the specification's resets and modes sections, the
interface chapter's clocks, resets, registers and concurrent requests, and the labeler chapter's closure sections.
The reviewer worked the cases by hand. Nothing was simulated for the review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The sign-off timer times the release of an asynchronous clear but not its assertion, so a clear that
       leaves the synchronizer after the second edge and reaches the record flops 7 ns later passes every check,
       and ``rec_valid`` is still high at the pin at the third edge, past the 6.2 ns budget. The same holds for
       ``pix_ready`` and for counters and the MIN_AREA wait that ``aclk`` samples.
     - medium
     - The clear paths are timed with the clear arcs enabled, against the port budgets and every capturing flop
       (``scripts/clear_timing.tcl``). The specification no longer says that the recovery check covers them. The
       record data flops lost their reset, since on the clock-tree database of 287c6fb their clear reached 63 of the
       64 pins up to 1.085 ns late, and ``rec_valid`` marks them empty.
     - ``clear-timing`` in ``scripts/signoff.sh``
   * - H2
     - The labeler text let a line end that finds the old set empty but an old read in flight mark the swath's
       labels old, while its newest labels stay in the newer set, so the event would come ten records early.
     - medium
     - The text gives the condition on which the sets rotate, no old label and no old read in flight
       (``old_busy``). The done event no longer follows the sets (row H4).
     - bench run ``swaths``
   * - H3
     - A swath of ten pixels ends while the records of the swath before it are read. Read as written, its end
       would rotate the sets and let the earlier swath's records raise the event for both.
     - medium
     - The text says that a later ``sc_eos`` marks every owned label again, so the earlier swath shares the later
       swath's event.
     - bench run ``swaths`` (a five-pixel swath after a swath)
   * - H4
     - After one next-swath line end has joined the swath's newer labels, every further one that comes while old
       labels wait joins as well, so the exception is wider than one line end.
     - low
     - The labeler marks the swath's own labels at its end (``swath_labels``), and each read carries the mark
       to its record, so the event follows the swath's last record whatever joins the sets.
     - bench run ``swaths`` (a last line of ten pixels, then 3,000 one-pixel lines)
   * - H5
     - A reset pin that falls inside the first stage's window moves every step one edge later, and in shift mode
       a low ``rst_n`` now holds the port flops as well.
     - low
     - The interface chapter counts edges for a change outside the window and says the steps come one edge later
       inside it. The modes table and the integration notes hold both resets high in shift mode.
     - none

Review of the swath marks
-------------------------

Row H4 changes the labeler's done event, so the new text was reviewed by one reviewer who had no part in it and read
only the requirements, the labeler chapter and the interface chapter's pixel link, register map and MIN_AREA
setting. The reviewer worked the cases by hand. Nothing was simulated for the review. The faults were in the text,
and the RTL already did what each fix states.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - J1
     - A swath whose defects were all queued before its end, or whose last marked record falls below MIN_AREA, has
       no marked record to be handed over, so read literally the event never comes.
     - high
     - The event follows the last marked read leaving the record stage, and comes two cycles after the
       ``sc_eos`` decision when nothing is marked.
     - bench run ``swaths`` (every swath end)
   * - J2
     - A mark taken from the owner flags before the events of the ``sc_eos`` cycle would mark a label that a merge
       retires in that cycle, miss one allocated in it, and mark one whose read was issued in it.
     - medium
     - The text marks the labels still owned after the events of that cycle and the reads in flight, and an
       assertion checks that every marked label is still owned.
     - the assertion, in every bench run
   * - J3
     - A later ``sc_eos`` decided in the cycle in which the earlier swath's last marked read leaves the record
       stage: the text allowed the event for both or for the earlier swath alone.
     - medium
     - The earlier swath's event still comes, in the cycle in which STATUS[16] is cleared for the later swath,
       which the interface chapter's concurrent requests resolve.
     - none
   * - J4
     - The labeler chapter said that next-swath line ends do not delay the event, but their records can be read
       before the swath's last one in a joined set, and the interface chapter did not say that a swath ending before
       the previous one's records are queued takes over its event.
     - medium
     - Both chapters now say so.
     - bench run ``swaths`` (a short swath after a swath)
