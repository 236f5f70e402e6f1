place-6: placement again, with the chain fix and the flow mode's test controls
===============================================================================

Run place-6 reran the flow from the floorplan (commit 347be7d), for two reasons found after run place-5:

- The scan shift simulation showed 155 of the 167 ``aclk`` flip-flops inside ``clk`` chains without a lockup latch.
  ``flow/chains.tcl`` compared the timer's instance names with the database's, which escape bus brackets. It now
  compares database names and stops when the two counts differ.
- The flow mode of ``sdc/ddp.sdc`` now holds ``test_mode`` low and does not repair the setup of ``scan_en``
  (run cts-7), which changes what the floorplan and placement stages repair.

.. code-block:: text

   SUMMARY mode func corner ss WNS 0.060 ns TNS 0.000 ns failing endpoints 0
   SUMMARY mode shift corner ss WNS 16.338 ns TNS 0.000 ns failing endpoints 0
   utilization: 41.93%
   SCAN chains hold 10067 flip-flops, the netlist 10067, a chain 1258.4 on average, skew 12.5 ns
   SCAN PASS

.. list-table::
   :header-rows: 1

   * - figure
     - place-5
     - place-6
   * - func WNS at ss, ideal clocks
     - -0.567 ns
     - +0.060 ns
   * - shift WNS at ss
     - +19.091 ns
     - +16.338 ns
   * - cells (taps excluded), area
     - 121,944, 976,847 um²
     - 121,864, 972,112 um²
   * - ``aclk`` flip-flops at the head of chain 0
     - 12 of 167
     - 167 of 167

The floorplan stage took about 8 minutes, against about 15 before, because it no longer repairs ``scan_en``.
