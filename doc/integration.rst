Integration notes
=================

The block ``ddp`` is hardened flat with its seven SRAM macros inside. These notes list what the chip must provide at
the block edge. The ports and registers themselves are specified in the interface chapter.

Pins and budgets
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 48 12 28

   * - edge
     - ports
     - clock
     - budget inside the block
   * - west
     - ``pix_*``
     - ``clk``
     - 4.4 ns in and out
   * - east
     - ``rec_*``
     - ``clk``
     - 6.2 ns in and out
   * - north
     - ``s_axi_*``
     - ``aclk``
     - 11 ns in and out
   * - south
     - ``clk``, ``aclk``, ``rst_n``, ``aresetn``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, ``irq``
     -
     - half the clock period

Budgets count from the mean clock arrival at the port registers. Every input goes straight to a flop and every output
comes from one, so the chip may use the rest of each period for its own wiring. The front end abuts the west edge,
which is why the pixel budget is the tightest.

Clocks
------

``clk`` (80 MHz) and ``aclk`` (40 MHz) must come from one source. At the block ports the rising edge of ``aclk`` must
coincide with every other rising edge of ``clk``, which of the two edges does not matter. We time every path between
the domains as a synchronous path of one ``clk`` period, and the block's own ``aclk`` tree is matched to the
insertion delay of the ``clk`` tree. The sign-off assumes exactly aligned edges at the ports, so any misalignment
that the chip leaves adds to the clock uncertainty of those paths and must come out of the chip's clock budget.

The SRAMs give their read data after the falling edge of ``clk`` and the wrappers take it at the next rising edge,
so the duty cycle of ``clk`` enters those paths. The block is signed off at 50%.

Both clocks enter on the south edge in one gap between the macros. The ungated trunk runs to the unit clock gates,
each at the root of its own branch, and to the few free registers. While the link is idle and the bus quiet, only the
register block's handshake flops, the pixel input flops and that trunk toggle. The mean insertion delay of both trees
is about 6.4 ns at the slow corner, and every port budget counts from it.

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
``scan_in[7:0]`` to ``scan_out[7:0]``, stitched in the flow and ordered by placement. In shift mode the tester drives
both clock ports at 20 MHz with ``scan_en`` and ``test_mode`` high. The ``aclk`` flops head one chain and a lockup
latch joins them to the ``clk`` flops. With ``test_mode`` high the reset synchronizers pass the reset pins through,
so the tester controls the resets directly, and every SRAM chip select is held inactive.

Power
-----

The block uses met1 to met4 for signals and leaves met5 to the chip's power grid. Its own met5 straps are placed at
the pitch of the chip grid so that the two connect. We analyse static IR drop with the chip grid's feed points on the
block edge, where the chip's met5 grid meets the block, and not with every strap fed along its length. Each of the
block's met5 straps runs east to west across the core and is fed at its two ends (``[power]`` sources in
``signoff/ddp.toml``, written by ``scripts/power_sources.tcl``). The block's
limit is 3% per rail from those points inward. The drop of the chip grid up to the block edge adds to it and must be
budgeted at chip level.
