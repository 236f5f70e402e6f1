bench-2: line acceptance without a hold, and the MIN_AREA write that waits
==========================================================================

The repair of fdb5637 still delayed full lines in two cases, both with legal input: a full line behind two short
lines that both close defects while an earlier line end's records are read, and a full line behind two or more
one-pixel lines. The RTL of e81428f removes the hold from the pixel link: line ends that come while the older set
of closures is still read join the newer set, and a MIN_AREA write waits until the labeler has no closure to read
and no line end in flight, so that a set never holds two minimum areas (review row D5). ff3eafe adds the MIN_AREA
copy that survives an AXI reset and clears STATUS[16] at the labeler (rows E1 and E2).

Every run is ``signoff run signoff/ddp.toml --only ...`` with its own output folder, on the testbench of the commit
named, copied into a work tree of the older RTL where the RTL is older.

Old RTL
-------

On fdb5637 (run tbh-fdb-2, testbench of fd2dfa2) nine runs pass and gaps, events and labels fail. The gaps run
prints its figure before it stops:

.. code-block:: text

   FIGURE line_cycles 2285

.. list-table::
   :header-rows: 1

   * - case
     - fdb5637
     - e81428f and ff3eafe
   * - full line behind short lines of 1 and 1 pixels that close defects
     - 2,285 cycles
     - 2,048
   * - behind 1 and 24, 24 and 1, 24 and 24, 100 and 100, 4 and 8 pixels
     - 2,251, 2,262, 2,239, 2,087, 2,267
     - 2,048
   * - full line behind 2, 3 or 8 one-pixel lines
     - 2,070
     - 2,048
   * - one-pixel lines in consecutive cycles (events run)
     - each waits 11 cycles, counters and flag wrong
     - exact
   * - MIN_AREA write at a line end that closes 200 defects (labels run)
     - response after 7 and 23 edges, COUNT_RECORDS 0 and 5
     - response after 269 edges, COUNT_RECORDS 222 and 111

On e81428f (run tbi-e81-2, testbench of fda6ecb) the new swaths case fails: STATUS[16] fell three edges after a
lone swath's last pixel and stayed 1 through a five-pixel swath behind another.

New RTL
-------

On ff3eafe every run passes, and no line of any run sees a cycle of back-pressure:

.. list-table::
   :header-rows: 1

   * - run
     - testbench
     - groups
     - figures
   * - tbh-full-3
     - fd2dfa2
     - lock, design, bench, mutants, coverage
     - line_cycles 2,048; mutants 28 of 30 and 15 of 20; 99.6% of lines (1,704 of 1,710), 97.6% of branches (621 of 636)
   * - tbi-3
     - fda6ecb
     - lock, design, bench, mutants, coverage
     - line_cycles 2,048; the same mutant and coverage figures; 11.36 s of simulation

The seven surviving mutants are those that the testbench chapter explains as invisible at the ports. One
survivor of tbh-full-2, ``min_area_owed`` stuck at 0, got the AXI-reset case that kills it.

Equivalence
-----------

The sign-off equivalence check compared the RTL of ff3eafe with the netlist of probe-15's placed database (scan
flops, chains and placement repair buffers in, ``runs/place-12.rst``), through a copy of ``signoff/ddp.toml`` whose
``odb`` names that database (run equiv-n2): 6 of 6 items passed in 33 s, compared with ``scan_en`` and ``test_mode``
at 0 and without the eight ``scan_out`` outputs, as the check notes. The routed database of this RTL does not exist
yet, so the sign-off's own equivalence run and the gate-level runs have not been made.
