place-3: first placement of the whole netlist
=============================================

Global placement of the 94,254-cell netlist of commit beb0778 (flow as committed in c0d0dc5, synthesis
with ``SYNTH_ARGS = -booth``), timing-driven, eight threads, 55 minutes. Setup at ss with ideal clocks, placement
parasitics, scan flops, 5% OCV and 375 ps of uncertainty:

.. code-block:: text

   SUMMARY mode func corner ss WNS -5.127 ns TNS -987.809 ns failing endpoints 623
   SUMMARY mode shift corner ss WNS 17.113 ns TNS 0.000 ns failing endpoints 0
   utilization: netlist 731020 um2, core 2427.42 x 1517.76 um, SRAMs and halos 1942752 um2, free 1741489 um2
   utilization: 41.98%

Worst endpoints by unit (slack in ns):

.. list-table::
   :header-rows: 1

   * - unit
     - worst
     - path
   * - ``u_label/u_sum_merge`` (peak -2.73, area -2.38, bbox -0.62)
     - -5.13
     - ``op_tag`` to ``wr_data``, about 40 levels of nand2/nand3 with a buf_12 between most of them
   * - ``u_moments`` (``bin_fold``, ``run``, ``bin_count``)
     - -4.62
     - ``u_score/operand`` through the d² - T carry chain into the fold decision
   * - ``u_score/total6``
     - -2.68
     - same carry chain
   * - ``u_factor`` (``cov``, ``scale``, ``p``, ``d``, ``t``)
     - -2.07
     - operand selects and adders
   * - ``scan_out[7]``
     - -1.50
     - chain end stitched after the repair inside placement

Cause
-----

Two things, both visible in the path reports:

- The adders came out as ripple chains. With ``SYNTH_ARGS = -booth`` Yosys runs its own ABC pass before the flow's
  area script, and the carry logic stays a chain of two-input gates. The unit timing before placement, with
  ``-noabc`` and Booth operators, had the same paths at 8 to 10 ns.
- The merge stages were pinned (FIRM) in netlist order along the whole 480 um port-0 edge of their memories, so one
  32-bit adder was spread over the strip. The picture shows the four thin strips above the feature row.

.. image:: place-3.png

Fix for the next run
--------------------

``SYNTH_ARGS = -noabc`` with ``SYNTH_OPERATIONS_ARGS = -booth`` (98,900 logic cells, still under the bar of
114,000), and each merge stage free inside a compact inclusive region (about 200 x 100 um) above its memory's
port-0 edge. A second run without any region was started beside it, in case the placer cannot handle the regions.
