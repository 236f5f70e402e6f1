Balkhash-DDP detector specification
===================================

The detector sits in the detection ASIC of a patterned-wafer laser scanner, one per sensor tap. It takes one pixel
per clock from the sensor front end, scores each pixel against a running estimate of the background's three-channel
distribution, groups detected pixels into 8-connected defects and queues one 64-bit record per closed defect for the
result DMA. A 32-bit AXI4-Lite slave holds the thresholds, the forgetting factor and the minimum defect size.

The block is built as one flat level, ``ddp``, in sky130_fd_sc_hd with seven of the kit's SRAM macros, at 80 MHz.
It is signed off at ss, 1.60 V, 100 C with 5% OCV, and hold is also checked at ff. The ports and registers are
specified in the interface chapter (doc/interface.rst); this document gives the function, the numbers behind it
and the physical plan.

Data flow
---------

A pixel is three 12-bit samples, one per collection channel, with two markers: ``pix_eol`` on the last pixel of a
line and ``pix_eos`` on the last pixel of a swath. A line is 2,048 pixels. The units below handle a pixel in turn.

.. list-table::
   :header-rows: 1

   * - module
     - job
   * - ``ddp_pixel_in``
     - port flops, marker checks, column and line counters, settings copy
   * - ``ddp_score``
     - scoring pipeline S0 to S5: residual, products, quadratic form, threshold decisions
   * - ``ddp_moments``
     - centred first and second moments of each 32-column bin over the retained pixels
   * - ``ddp_factor``
     - exponentially weighted fold, LDL\ :sup:`T` factorization, inverse, coefficient sets
   * - ``ddp_mult``, ``ddp_recip``
     - the factor's shared two-stage multipliers and its four-stage reciprocal unit
   * - ``ddp_label``
     - 8-connected single-pass labeler with its line and feature memories
   * - ``ddp_record_queue``
     - 512-deep record FIFO and the ``rec_`` port
   * - ``ddp_regs``, ``ddp_events``
     - AXI4-Lite slave and settings (``aclk``), event counters and sticky flags (``clk``)
   * - ``ddp_sram_512x32``, ``ddp_sram_256x32``, ``ddp_clock_gate``, ``ddp_reset_sync``
     - wrappers for the macros, the kit's clock gate and the reset synchronizer

The block applies no back-pressure on the pixel link. ``pix_ready`` is low only in reset, so every line is
accepted in as many cycles as it has pixels, and a line of 2,048 pixels in 2,048 cycles, against the limit of
2,064. The labeler takes every line end as it comes (labeler chapter, section Close line ends), and the only wait
that its record reads cause falls on a MIN_AREA write (interface chapter, section Settings).

.. include:: spec_background.rst

.. include:: spec_labeler.rst

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - logic
   * - ``clk``
     - ``clk``
     - 12.5 ns (80 MHz)
     - everything but the register block
   * - ``aclk``
     - ``aclk``
     - 25 ns (40 MHz)
     - AXI4-Lite slave and its registers

``aclk`` is divided outside the block from the source of ``clk``, and its rising edge arrives with every other
rising edge of ``clk``. The two clocks are timed together, so no path between them needs a synchronizer. Event
counters and sticky flags sit in the ``clk`` domain beside their sources, because a one-cycle ``clk`` event can
fall between two ``aclk`` edges, and the register block only reads them. A bus command is taken exactly once in the
``clk`` domain although its write strobe spans two ``clk`` edges.

Every unit and every macro port has its own clock gate (``ddp_clock_gate``, the kit's ``sdlclkp``), enabled only
while it has work, with ``scan_en`` on the test enable. The per-port gates of the memories follow the per-bank clock
control of "Research on High Efficiency Organization Model of Instruction Memory in Embedded VLIW Processor",
section 4. With clocks running, no pixels and a quiet bus, only the register block, a few control registers and the
clock trunk up to the gates toggle.

Port budgets count from the mean clock arrival at the port registers, not from the clock pin, so the tree's
insertion delay is not charged to the pixel, record and bus budgets. What the ports see of the tree is the spread
of their registers' arrivals around that mean, which must stay within 0.5 ns.

Clock tree
~~~~~~~~~~

Both clocks enter from the south, through the gap west of ``u_queue_lo``. Before the tree is built,
``flow/cts_prepare.tcl`` sizes every unit gate to the kit's strongest clock gate (``sdlclkp_4``) and moves it to
the centroid of its registers, where the tree builder puts the root of that gate's branch. The memory port gates,
with one sink each, stay beside their macros, behind the labeler's and the queue's gates. The ungated trunk runs from
the clock pins to the eight unit gates and to the few free registers (the reset synchronizers and the pixel and
register block port flops). The tree builder balances the gated branches against the free ones.

The plan put the unit gates next to the clock entry, so that only a short trunk toggles in idle. Locked there, the
gated branches each start with a trunk of up to 1.5 mm and reach 10.1 to 10.6 ns of mean insertion delay at the
slow corner, against 6.3 to 6.4 ns with the gates at their branches (runs cts-5 and cts-8). With the smallest gate
of the kit away from its branch's root, the gate alone took up to 2.1 ns (trials cts-10). We keep the gates at their
branches and measure the idle power that this costs.

``flow/clock_balance.tcl`` then balances the branches. It puts a strong clock buffer at each clock pin, so that the
port's driving cell no longer drives the whole root net, and adds clock delay cells at each branch's entry (a unit
gate's clock pin or a pin on the root net) until every branch's mean insertion delay at the slow corner lies within
about 0.1 ns of the latest one. ``aclk`` is one more pair of branches, so its tree ends up matched to ``clk``'s, as the
paths between the two clocks need. ``scripts/clock_tree.tcl`` reports insertion delay and skew over every register,
latch and SRAM clock pin of each clock at one corner.

Below each unit gate the tree builder stacks five or six levels of ``clkbuf_16`` for 200 to 4,200 registers, at
0.33 ns or more each at ss, and its trunk to gates spread over 2.4 mm takes another 2.5 to 3 ns. The mean insertion
delay therefore comes to about 6 ns at ss, not the 4.5 ns that we aimed at. A shorter tree would need a trunk of our
own, which we have not built.

Resets
------

``rst_n`` resets the ``clk`` logic and ``aresetn`` the ``aclk`` logic. Both are active low and pass a two-flop
synchronizer (``ddp_reset_sync``) in their own domain, which synchronizes assertion as well as release. Every flop of
a domain is cleared from that synchronizer's output. In the ``clk`` domain every flop with a reset, the port flops and
the settings copy included, uses its asynchronous clear, and in the ``aclk`` domain every such flop clears
synchronously. The record data flops have no reset, since ``rec_valid`` marks them empty and a clear would reach
the pins later than the record budget allows. Because the synchronizer output only changes just after a clock edge, a whole domain, its ports
included, enters and leaves reset at one edge, and no port accepts a transfer while the logic behind it is in reset.
The ``clk`` domain enters reset at the second edge after ``rst_n`` falls and the ``aclk`` domain at the third after
``aresetn`` falls. The clock must run while a reset is asserted. In test mode the synchronizers pass the raw reset
ports.

The assertion of an asynchronous clear is not a timed path for the sign-off timer, which times only its release
(recovery and removal). In the ``clk`` domain the clear leaves the synchronizer just after the second edge, so it must
settle before the third, also where it reaches a port or a flop that ``aclk`` samples. ``scripts/clear_timing.tcl``
times these paths with the clear arcs enabled, against the port budgets and every capturing flop.

We synchronize assertion as well as release because an asynchronous clear of the settings registers, arriving just
before the ``clk`` edge at which the core copies them at a line start, would load a mixture of old and cleared bits.
With synchronous assertion the settings change only at an ``aclk`` edge, which is also a ``clk`` edge, on a timed path.

What a reset of one domain alone does is given in the interface chapter.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - held
     - clocks
   * - ``func``
     - ``scan_en`` = 0, ``test_mode`` = 0
     - ``clk`` 80 MHz, ``aclk`` 40 MHz
   * - ``shift``
     - ``scan_en`` = 1, ``test_mode`` = 1, ``rst_n`` = 1, ``aresetn`` = 1
     - both at 20 MHz from the tester

Scan is full, in eight chains (``scan_in[7:0]`` to ``scan_out[7:0]``) balanced within 5%. ``flow/chains.tcl``
orders the flops by clock branch (the unit gate that clocks them, or the clock port for the free flops) and then
by placement, so that neighbours in a chain share a branch. Where a chain passes from one branch to another, a
lockup latch (``sky130_fd_sc_hd__dlxtn_1``) on the launching branch's clock holds the bit for half a cycle, which
covers any difference in clock arrival between the two branches. The ``aclk`` flops head chain 0, and one of
these latches joins them to the ``clk`` flops that follow. In test mode the memory wrappers hold every chip select
inactive.

Floorplan
---------

We define starting utilization as the standard-cell area A of the netlist entering the floorplan (synthesized,
scan flip-flops mapped, before taps, fill and repair buffers) over the core area that standard cells may use: the
core less the SRAMs and their 30 um keep-out halos, with the halos clipped to the core. ``flow/utilization.tcl``
computes it from the placed shapes, for the plan, for CI and for both outlines. A is the synthesized netlist of
the frozen RTL, 768,478 um², for both outlines, since buffering and sizing come after it. The base outline must
start at 42% and the reduced one at 48%, each within 0.1 point, and the reduced outline's strip is the shallowest
whole number of rows that takes it to at least 48%.

The core is sized from the netlist at 42% and 1.6 to 1 until the RTL freezes (``flow/outline.tcl``):

    W x H = A / 0.42 + K,  W = 1.6 H

where K is the area of the SRAMs with their clipped halos. The seven macros with halos take K = 1,942,752 um².
For the netlist of ff3eafe (A = 787,137 um²) this gives a core of 2,471.12 x 1,544.96 um inside a die of
2,491.36 x 1,569.44 um. The margins are 10.12 um west and east, where SRAM pins face the die edge, 19.04 um south,
so that the south row's top edge lies 0.88 um above a multiple of 6.9 um, and 5.44 um north. The routing tracks
are laid from the die's south-west corner, so such offsets count from the die's south edge in both outlines.

The 512x32 SRAM (``sky130_sram_2kbyte_1rw1r_32x512_8``) is 683.10 x 416.54 um and the 256x32 SRAM
(``sky130_sram_1kbyte_1rw1r_32x256_8``) 479.78 x 397.50 um. Their signal pins have shapes on met4 along both long
edges, and a few address and select pins have shapes on met3 at the short edges.

The macros stand in two rows and the logic in two bands, following the data flow from west to east:

- The south row (``u_line_labels``, ``u_queue_lo``, ``u_queue_hi``) sits flush with the south, west and east core
  edges, mirrored (MX) so that port 0 faces band B. The line memory is west, next to the labeler, and the queue
  halves are east, next to the record pins.
- The feature row (``u_feat_area``, ``u_feat_bbox``, ``u_feat_peak``, ``u_feat_sum``) sits flush west, mirrored so
  that its write ports face band A and its read ports face band B, with its top edge 0.8 um above a multiple of
  6.9 um. Macros stand 60 um apart.
- Band A, north of the feature row, holds the pixel front end, scoring, moments, factor and the register block,
  519,991 um² of netlist cells with the merge stages (netlist of ff3eafe). It spans the full core width and is
  sized from that area at 52% in the base outline (``BAND_A_UTILIZATION``), so it is 401.6 um high (1,162.4 to
  1,564.0 um). Sized at the outline's 42% it was 498.2 um high and left band B 142.7 um, and global routing
  overflowed there (run route-10), with band B 183.7 um high (run band-2) and with 204.8 um (run band-3m1, 124
  edges). At 204.8 um band B held the labeler at about 72% of its area after the placer's repairs and band A stood
  near 65%. At 239.3 um global routing leaves 52 edges, all at the line memory's pins (run band-5). In the
  reduced outline both bands rise from the base's fill by the ratio of 48 to 42, so band A is sized at 59.4% and
  is 353.2 um high (1,210.8 to 1,564.0 um, run strip-19). Sized at that outline's own 48% it would be 436.0 um high
  and leave band B only 115.2 um. The feature row's 6.9 um alignment rounds the band's height.
- Band B, between the rows, holds the labeler and the record queue control (267,146 um² in the netlist of
  ff3eafe). It takes what is left between the rows, 239.3 um in the base outline (465.6 to 704.9 um), together
  with the west gap of the south row (302 x 447 um inside the halos) and the east bay beside the feature row
  (342 x 458 um).
- The plan puts each feature memory's merge stage just outside the halo of its port-0 edge, so that only the
  registered read data and the pixel's d², column and line cross the feature row, through the 60 um gaps, whose
  vertical met2 and met4 tracks (195 a gap) carry the 24 to 32 read data bits of each memory. The global placer
  does not hold a cell group to such a region on this floorplan (it ignores an inclusive region and diverges on a
  fenced one), so the merge stages are placed by timing like the rest of the logic. This is an open item.
- Soft blockages cover the narrow channels between macros, where logic would block the routing at the channel
  mouths.

Pins are placed by edge in the order of ``flow/ddp.pins``, which both outlines read: ``pix_`` west, ``rec_`` east,
``s_axi_`` north over the east third, and clocks, resets, scan and ``irq`` south, through the gap west of
``u_queue_lo``. The west and east pins stand where both outlines have the same logic beside them, so that they keep
their coordinates. The 40 pixel pins stand at 1,310.02 to 1,416.10 um, beside band A in both outlines. The 66
record pins stand at 563.38 to 740.18 um on met3 tracks at a 2.72 um pitch, beside band B (the lowest 53) and the
east bay in the base. In the
reduced outline, whose band B reaches 753.3 um, all 66 face band B.

The power grid has met1 rails, met4 straps at a 27.14 um pitch and met5 straps at a 27.2 um pitch. met5 carries
supply only, and its straps are the block's supply pins, at a pitch and phase chosen by the block. They cross the
macros and reach the met4 sides of their rings. Signals stay on met1 to met4. In the reduced outline the met5
straps keep their absolute positions, which puts them 8.16 um off a whole pitch from the reduced die's south edge.
The Power section of the integration notes gives their positions and how the chip's grid must join them.

Outline change
~~~~~~~~~~~~~~

The reduced outline gives the south neighbour a strip along the whole south edge, deep enough that starting
utilization rises from 42% to 48%. With F the base outline's free area (core less SRAMs and clipped halos), W the
core width and H the part of the feature row's halos that the base clips at the west core edge, the depth is

    depth = (F - H - A / 0.48) / W

rounded up to the row height of 2.72 um. H counts because the reduced outline's feature row stands clear of both
side edges (see below), so its whole halo is taken from the free area. A multiple of the row height is also a
multiple of the met3 track pitch of 0.68 um, so the west and east pins stay on their tracks, and the rows, the
routing tracks and the global router's 6.9 um tiles all keep the base's offsets from the south edge, so every
horizontal macro edge keeps its place against the tiles. For the frozen netlist (A = 768,478 um², F = 1,832,951 um²,
H = 13,725 um², W = 2,456.86 um) the exact depth is 88.82 um, and the strip is 89.76 um (33 rows) deep. One row
less would leave the reduced outline under 48%. The plan's estimate A (1 / 0.42 - 1 / 0.48) / W = 93.1 um assumes
a base at exactly 42% with the same keep-outs, while the frozen outline started at 41.93%. These figures belong to
the netlist of beb0778. The netlist of ff3eafe starts at 41.98% in the die sized for it (A = 787,137 um², F = 1,875,030 um²,
H = 13,725 um², W = 2,471.12 um), so the exact depth is 89.61 um and the strip again 89.76 um (floorplan of run
band-5, with the formula of ``eco/strip.tcl``). The base's floorplan records 95.20 um, without H. The pin and band
figures below, those of beb0778, change when the reduced outline is rebuilt from the new base.

The base's floorplan records the depth without H and rounded to the track pitch only (94.52 um), and
``eco/strip.tcl`` derives it again as above. With the die 94.52 um higher and the core on the row grid, the macros
moved 0.68 um against the tiles (run strip-13), and with 95.20 um the reduced outline started at 48.47% (run
strip-14).

The die keeps the base's coordinates: the reduced die and core start 89.76 um higher and end where the base's do,
so every north, east and west pin keeps its coordinates and the south pins keep their order and x positions on the
new south edge. Both macro rows move north: the south row with the core's south edge, and the feature row to the
nearest 6.9 um step, which leaves band A 5.3 um lower than its height at 48%. The base's floorplan, planned with a 94.52 um strip, allows its pins 560.1 to
661.4 um beside band B and 1,118.9 to 1,555.8 um beside band A. The reduced outline's own floorplan puts band B at 555.3 to 663.6 um, the feature row at
693.56 to 1,091.06 um and band A at 1,121.1 to 1,555.8 um (run strip-14).

In the reduced outline the feature row stands flush east instead of west, ending 60 um short of the east core
edge so that the record pins keep their way in, with the base's 60 um channels and their soft blockages between
the macros. The spare width becomes one bay of 297.74 um at the west edge, open from band B to band A beside the
line memory and the pixel pins. The labeler's traffic between band B and band A then crosses the row there, where
with the row flush west it overflowed global routing over ``u_feat_area`` whether the row had three 159 um gaps or
four 119 um gaps (runs strip-5, strip-7 and strip-11). The factorization unit and the scoring pipeline stay in band
A without any region (run strip-12).
