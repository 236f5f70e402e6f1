Integration notes
=================

The block ``ddp`` is hardened flat with its seven SRAM macros inside. It comes in two outlines: the base outline of
2,491.36 x 1,569.44 um, and the reduced outline, in which the south neighbour (the wafer-map buffer) takes a strip
along the whole south edge. Both share one coordinate system: the reduced die runs from the strip's depth to the
base's north edge. The strip was 89.76 um for the netlist of beb0778. For the netlist of ff3eafe, in the die sized
for it, the depth that ``eco/strip.tcl`` derives from the base's floorplan is again 89.76 um (exact 89.61 um, from
the floorplan of run band-5), and the figures of the reduced outline below are those of the earlier netlist until
it is rebuilt. These notes list what the chip must provide at the block edge for either outline. The ports
and registers themselves are specified in the interface chapter.

Pins and budgets
----------------

Pins stand in the order of ``flow/ddp.pins``, which both outlines read. West and east pins are on met3
(0.6 x 1.2 um), north and south pins on met2 (0.28 x 1.2 um). Positions are pin centres.

.. list-table::
   :header-rows: 1
   :widths: 10 34 28 10 18

   * - edge
     - ports
     - position (both outlines)
     - clock
     - budget inside the block
   * - west
     - ``pix_*`` (40)
     - y = 1,310.02 to 1,416.10 um, 2.72 um pitch
     - ``clk``
     - 4.4 ns in and out
   * - east
     - ``rec_*`` (66)
     - y = 563.38 to 740.18 um, 2.72 um pitch
     - ``clk``
     - 6.2 ns in and out
   * - north
     - ``s_axi_*`` (98)
     - x = 1,935.45 to 2,203.17 um
     - ``aclk``
     - 11 ns in and out
   * - south
     - ``clk``, ``aclk``, ``rst_n``, ``aresetn``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, ``irq`` (23)
     - x = 843.87 to 904.59 um; y = 0 (base) or 89.76 um (reduced)
     -
     - half the clock period

North, east and west pins have the same coordinates in both outlines. South pins keep their order and x positions
and move with the south edge. ``scripts/check_outline.tcl`` (``make outline``) holds the two outlines to this.

Budgets count from the mean clock arrival at the port registers. Every input goes straight to a flop and every output
comes from one, so the chip may use the rest of each period for its own wiring. The front end abuts the west edge,
which is why the pixel budget is the tightest.

Clocks
------

``clk`` (80 MHz) and ``aclk`` (40 MHz) must come from one source. At the block ports the rising edge of ``aclk`` must
coincide with every other rising edge of ``clk``, which of the two edges does not matter. We time every path between
the domains as a synchronous path of one ``clk`` period, and the block's own ``aclk`` tree is matched to the
insertion delay of the ``clk`` tree within 0.15 ns. The sign-off assumes exactly aligned edges at the ports, so any
misalignment that the chip leaves adds to the clock uncertainty of those paths and must come out of the chip's clock
budget.

The SRAMs give their read data after the falling edge of ``clk`` and the wrappers take it at the next rising edge,
so the duty cycle of ``clk`` enters those paths. The block is signed off at 50%.

Both clocks enter on the south edge in one gap between the macros. The ungated trunk runs to the unit clock gates,
each at the centroid of its registers, and to the few free registers. While the link is idle and the bus quiet, only
the register block's handshake flops, the pixel input flops and that trunk toggle. The insertion delay that the chip
must allow for at each corner is in the README's table and in the timing views, which carry it as the clock-tree
path of ``clk`` and ``aclk``.

Resets
------

``rst_n`` and ``aresetn`` may be driven from any clock or none. Each passes a two-flop synchronizer in its own
domain, which delays assertion as well as release. Keep each reset low for at least four cycles of its clock with the
clock running, because a reset applied while the clock is stopped takes effect only when it runs again. The two
resets are independent, and either one may be applied alone while the other domain is working (the interface chapter
says what each does). At power-up both must be applied, because the ``clk`` domain takes bus commands from flops of
the ``aclk`` domain.

Scan
----

In functional mode ``scan_en`` and ``test_mode`` must be tied or driven to 0. Scan is full, in eight chains from
``scan_in[7:0]`` to ``scan_out[7:0]`` that hold the netlist's 10,591 flip-flops, 1,323 in chain 0 and 1,324 in each
of the others, stitched in the flow and ordered by clock branch and placement. To shift, the tester drives both clock
ports at 20 MHz with ``scan_en`` and ``test_mode`` high. The ``aclk`` flops head chain 0. Wherever a chain passes
from one clock branch to another there is a lockup latch (``sky130_fd_sc_hd__dlxtn_1``), nine in all in the base
outline of 10dd317 after placement (run route-18), so a chain holds exactly as many bits as flip-flops. With ``test_mode`` high the
reset synchronizers pass the reset pins through, so the tester controls the resets directly and must hold both high
while shifting, and every SRAM chip select is held inactive. The reduced outline keeps the base's chains and latches
as they are.

Power
-----

The block uses met1 to met4 for signals and met5 for supply only. Its met5 straps (1.6 um wide, at
y = 32.64 + k x 27.2 um, VDD and VSS alternating) are its supply pins, at a pitch and phase chosen by the block. They
run east to west across the core, end 10.12 um inside the west and east die edges and stand at the same coordinates
in both outlines. met5 is the kit's top metal, and the abstract view obstructs it over the whole core, so the chip
cannot reach the straps from above. The chip's met5 grid must take the same pitch, width and phase over the block
and join the straps end to end at the block's west and east edges.

We analyse static IR drop with the chip grid's feed points on the block edge, where the chip's met5 grid meets the
block, and not with every strap fed along its length. Each met5 strap is fed at its two ends (``[power]`` sources in
``signoff/ddp.toml`` and ``signoff/ddp_strip.toml``, written by ``scripts/power_sources.tcl``). The block's limit is
3% per rail from those points inward. The drop of the chip grid up to the block edge adds to it and must be budgeted
at chip level. For the SRAMs we take 6 mW per macro at full rate, an estimate, since the kit gives no power model for
them.

Timing views
------------

``make views`` writes, for either outline, the GDS, an abstract LEF, the netlist with and without supply pins,
SPEF and a Liberty timing view at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, and the SDC of both modes. Each
timing view is written in a session of its own with only its corner loaded, from constraints without the ports'
driving cell, so that the chip's own drivers are counted once. The views carry neither the 5% on-chip variation nor
the SRAMs' typical-only timing, so the chip must derate the block instance itself. Their clock-to-output arcs take
the latest arrival only, which is optimistic for the chip's hold checks. The SRAM timing inside rests on the kit's
typical view at every corner, an estimate.

Metal fill
----------

The block carries filler cells but no metal fill. Fill is left to the chip, which must fill met1 to met4 over the
block to its density rules.

Reduced outline
---------------

The reduced outline is made as an ECO on the base's final database (``eco/strip.tcl``). Its logic and chains are
the base's, and equivalence with the base's netlist is part of its sign-off. Only buffering and sizing change, and
placement, the clock tree and routing are redone. Both macro rows move north with the core, and both bands are
sized from the base's fill raised by the ratio of 48 to 42, which leaves band B 197.9 um high. The feature row stands flush east with the base's 60 um channels between its macros,
its east end 60 um short of the core edge beside the record pins, and the spare width forms one bay of about 298 um
at the west edge, open from band B to band A. Its pins and met5 straps are those of the base, as above.

Global routing of the reduced outline ended without overflow on the netlist of beb0778, with met1 keeping 20% of
its tracks for pin access instead of the base's 30% (run strip-18). On the netlist of ff3eafe a trial through the
grt round left 128 edges over capacity in band B's labeler (run strip-19), so no database, timing view or GDS of the
reduced outline can be handed over yet. Its north, east and west pin
positions and the south pin order are final, since they follow from the base's floorplan and ``flow/ddp.pins``;
its strip depth and south pin positions follow from the repaired netlist when it is rebuilt.

Open items
----------

What the block still misses stands in ``signoff/pending`` and in the README, with its best figure and cause.
