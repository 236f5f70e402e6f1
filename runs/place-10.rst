place-10, cts-13 and grt-8: placement density above the bands' own density
==========================================================================

Run place-10 placed the frozen netlist (RTL beb0778) on the band floorplan of place-7 with three changes of the flow
(commit 37d2e3f), at four threads:

- The placer's target density is 0.60 instead of 0.50. In place-7 the bands held their logic at 0.536 (band A) and
  0.556 (band B) once the placer's repair buffers were in, above the target, so the placer moved the excess over the
  feature row: 16,072 of the labeler's cells into band A and the reciprocal unit (3,891 cells) into the east bay.
  Run signoff-3 then found the worst setup path inside the labeler, whose branch spans both bands, and long nets
  from the east bay into band A (up to 1,080 um with 56 antenna diodes on one net).
- ``flow/repair.tcl`` repairs slew and load on the calibrated wire estimate before its setup repair, with the case
  analysis on ``test_mode`` lifted for that step. The resizer leaves a net alone while case analysis holds it, and
  ``test_mode`` fans out to the reset muxes and clock gates (2.83 ns of slew in signoff-3).
- The tree builder runs on the calibrated clock wire of ``flow/wire_rc.tcl`` and aims its segments at 0.35 ns.

.. code-block:: text

   global_placement -density 0.6 ... -timing_driven          Took 2192 seconds
   repair_design     final |  +1.0% | 2725 resized | 1126 buffers | 1147 nets repaired
   repair_timing     0*    | -1.160 ns, 219 endpoints  ->  final -0.049 ns; after legalization -0.19 ns
   SUMMARY mode func corner ss WNS 0.865 ns (platform estimate, flow/report.tcl)
   clock balancing: 15 delay cells, branch means within 1.200 ns
   after the tree and its repair (calibrated estimate): setup -0.12 ns, hold +0.10 ns

Where the units went (``scripts/unit_boxes.tcl`` on the database after the tree):

.. list-table::
   :header-rows: 1

   * - figure
     - place-7 (density 0.50)
     - place-10 (density 0.60)
   * - factorization unit cells in band A
     - 30,461 of 34,352
     - 33,616 of 33,616
   * - reciprocal unit
     - east bay (3,891 cells)
     - band A
   * - labeler cells in band A
     - 16,072 of 36,063
     - 16,259 of 36,167
   * - density of band A / band B / east bay
     - 0.536 / 0.556 / 0.502
     - 0.594 / 0.596 / 0.313

The factorization unit is now compact in band A. The labeler still puts 45% of its cells in band A. Its merge
stages write through the ports that face band A, and its core no longer fits band B at 0.6 once the bay takes only
part of it, so the higher density did not bring it south of the feature row.

Global routing (grt-8, the reserve of grt-7) ended without overflow at 41.0% use, against 45.2% in grt-7:

.. code-block:: text

   met1            447042        243454           54.46%             0 /  0 /  0
   met2            514371        213168           41.44%             0 /  0 /  0
   met3            396718        170354           42.94%             0 /  0 /  0
   met4            249222         31930           12.81%             0 /  0 /  0
   Total          1607353        658906           40.99%             0 /  0 /  0

Antenna repair inserted 41, 5 and 2 diodes in its three rounds. On global-route parasitics at ss with OCV, setup
missed by 0.606 ns (TNS -17.0 ns, 92 endpoints), against 1.133 ns (TNS -97, 350 endpoints) in grt-7. The worst
paths end in ``u_factor/u_mult0`` (``product_sum`` and ``product_carry``) and in ``u_score/term_high``. Hold met by
0.104 ns.

Detailed routing of this database (route-3, six threads) reached no violation after its 22nd iteration, 2 hours
45 minutes in (101,505 violations after the first). Two antenna repair rounds followed (181 and 19 violations),
each with its own routing, and the stage ended clean after 4 hours 47 minutes. The flow's final steps wrote the
database, its parasitics and the GDS.

Run signoff-4 judged that database with the sign-off command's timing checks only (``--only timing``, a
configuration that differs from ``signoff/ddp.toml`` only in its file paths):

.. code-block:: text

   FAIL  slack   setup/func/ss_100C_1v60: -1.131 ns, u_label/feature_addr[2] to u_label/feature_select;
                 10 of 22895 endpoints miss, by 3.333 ns in all
                 hold/shift/ss_100C_1v60: -0.34148 ns, rst_n to u_core_reset/first_stage (also tt, ff)
   FAIL  clocks  port_skew/func/ss_100C_1v60/aclk: 1.1866 ns (at most 0.75), u_regs/ar_full at 5.501, mean 6.687
                 slew/func/tt_025C_1v80: 760.67 ps (at most 150); 28 of 10076 pins over
   FAIL  electrical  slew/func/ss_100C_1v60: 1247 pins over; worst ANTENNA_848/DIODE 2.854 ns
                 capacitance/func/ss_100C_1v60: 7 pins over; worst u_queue_lo dout0[31] 120.3 fF (at most 27.56)

.. list-table::
   :header-rows: 1

   * - figure
     - route-2 (signoff-3)
     - route-3 (signoff-4)
   * - setup at ss
     - -1.899 ns, 297 endpoints, TNS -134.7 ns
     - -1.131 ns, 10 endpoints, TNS -3.3 ns
   * - hold, func mode
     - -0.391 / -0.335 / -0.198 ns (ss / tt / ff)
     - met at every corner
   * - hold, shift mode
     - the same scan paths
     - rst_n to the reset synchronizer, -0.341 ns at ss
   * - pins over the slew limit at ss
     - 6,414
     - 1,247
   * - pins over their capacitance at ss
     - 59
     - 7
   * - clock pins over 150 ps at tt
     - 57 (1,127 ps)
     - 28 (761 ps)
   * - port skew
     - shift mode 1.539 ns (1.5)
     - ``aclk`` func 1.187 ns (0.75)

The worst setup path is still inside the labeler, whose cells sit on both sides of the feature row. The ``aclk``
port skew is new: four AXI port registers hang on the ``aclk`` trunk as free registers and arrive 1.2 ns before the
mean, which the clock balance script of this run did not treat (review row L11). Layout, LVS, DRC, the own scripts
and the function checks were not run on route-3.

The clock balance script overshot the register block's branch: a delay cell sized from another branch's result took
it from 5.55 to 7.51 ns, 1.2 ns after the others. This was seen after the run and is not fixed in it.

.. image:: place-10_placed.png

.. image:: route-3_routed.png
