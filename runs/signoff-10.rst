signoff-10: sign-off of eco-8 with every miss listed
====================================================

Run signoff-10 repeats signoff-9 (``RECORD=1 NUM_CORES=6 scripts/signoff.sh base``, signoff 1.6d) on the work
tree of commit 2c08171, after the pending rows for clock-pin slew and for the ``clk`` port registers in the
functional mode were removed, since both now pass. It judges the same database, eco-8.

.. code-block:: text

   SIGNOFF OPEN ddp (not signed off): 26 passed; open: antenna, slack, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

Every figure is signoff-9's (setup -0.314 ns, hold -0.499 ns, 154.37 mW, 4.844 m of wire), and every own script
passed again. Each open item stands in ``signoff/pending`` with its figure and cause (``runs/signoff-9.rst``).
``runs/signoff.csv`` holds these figures. ``signoff run --release`` was not run, since items are open.
