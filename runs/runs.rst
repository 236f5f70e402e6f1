Runs of ddp
===========

One row per run that decided something. Slack is at ss (1.60 V, 100 C) with 5% OCV and 375 ps of setup
uncertainty; "area" is standard-cell area from the netlist or database the stage left, macros excluded.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - cells
     - area (mm²)
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - record
   * - synth-1
     - 050b179
     - synthesis (Kogge-Stone adders, ABC area script)
     - 131,645
     - 0.829
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `synthesis`_
   * - synth-2
     - 3bd2fb7 with the labeler of 1b35727 in progress
     - synthesis (Booth operators)
     - 114,740
     - 0.751
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `synthesis`_
   * - synth-3
     - beb0778
     - synthesis (hand carry-save Booth in the factor, smaller labeler)
     - 94,254
     - 0.667
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `synthesis`_
   * - place-3
     - beb0778 (flow c0d0dc5)
     - global placement
     - 94,254
     - 0.731
     - -5.127
     - -987.8
     - not run
     - not run
     - n/a
     - `place-3`_
   * - place-4
     - beb0778 (flow e561d53, repair 86a3dc7)
     - placement, slew repair, legalization, setup repair
     - 103,779
     - 0.768
     - -0.567
     - -1.07
     - not run
     - not run
     - n/a
     - `place-4`_
   * - place-5
     - beb0778 (flow 211f48f)
     - placement, slew repair, legalization, setup repair, from ``make place``
     - 103,779
     - 0.768
     - -0.567
     - -1.07
     - not run
     - not run
     - n/a
     - `place-5`_

.. _synthesis: synthesis.rst
.. _place-3: place-3.rst
.. _place-4: place-4.rst
.. _place-5: place-5.rst
