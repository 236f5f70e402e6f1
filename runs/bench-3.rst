bench-3: the reset edge of the clk domain and the swath flag behind short lines
================================================================================

Two faults of ff3eafe showed at the ports with legal input (review rows E4 and E5). At a core reset the port flops
of the ``clk`` domain cleared synchronously, one edge after the unit logic cleared asynchronously from the same
synchronizer output, so a pixel offered at the third ``clk`` edge after ``rst_n`` fell was taken and lost. The
swath done event waited for ``records_pending``, which also counts the closures and live labels of every later line
end, so one-pixel lines of the next swath held STATUS[16] and IRQ_STATUS bit 0 back until they stopped.

The RTL of 287c6fb clears every flop of the ``clk`` domain that has a reset through its asynchronous clear, so the
domain and its ports enter reset at the second edge, and it lets the done event wait only for the ended swath's
labels once they are all old (``swath_old``). A clear from the synchronizer's first stage would have kept the port
flops synchronous, but the sign-off crossing rule lets that stage drive nothing but the second.

Runs
----

Every run is ``signoff run signoff/ddp.toml --only ...`` with its own output folder, or the bench built alone with
the same Verilator options, on the testbench of the commit named and, for the old RTL, in a work tree of ff3eafe.

- tbj-1: ``make ci`` on a clean clone of 15de758 (three threads, empty HOME), where the two new cases were runs of
  their own. Bench 18 of 18 items, coverage 99.65% of lines (1,718 of 1,724) and 97.66% of branches (627 of 642),
  mutants 28 of 30 and 14 of 20. The design check failed with ``bench/runs: 14 runs (at most 12)``, so the two
  cases were folded into core_reset and swaths (3e661bb).
- tbj-2: ``make ci`` on a clean clone of 3e661bb (four threads, empty HOME, beside the base's clock tree stage), which
  passed in 1,541 s. Design 14 of 14 items, bench 16 of 16, coverage 99.65% of lines and 97.66% of branches (the
  same points as tbj-1), mutants 28 of 30 and 14 of 20 with the same survivors as tbj-1, line acceptance 2,048
  cycles, and the scan shift simulation of the placed netlist through 10,335 flip-flops in eight chains with nine
  lockup latches.
- tbj-3: ``make ci`` on a clean clone of de2fca0, whose record data flops have no reset (three threads, empty HOME,
  beside two layout runs), which passed in 1,368 s. Bench 16 of 16 items, coverage 99.65% of lines (1,718 of 1,724)
  and 97.67% of branches (629 of 644), mutants 28 of 30 and 14 of 20 with the same survivors, line acceptance 2,048
  cycles, and the same scan shift simulation.

.. list-table::
   :header-rows: 1

   * - case
     - ff3eafe
     - 287c6fb and de2fca0
   * - edges after the fall of ``rst_n`` at which pixels are taken, 24 falls across the cycle
     - 1, 2 and 3 in every one
     - 1 and 2 in every one
   * - first STATUS[16] read of 1 after a swath of 200 records, against the transfer of its last record
     - 5,255 edges after it, 28 after the 6,000 one-pixel lines stop
     - 627 edges before it, 247 after the swath's last pixel
   * - records of the next swath dropped at the full queue
     - 740 of 3,000
     - 740 of 3,000
   * - bench runs
     - core_reset and swaths fail, ten pass
     - all twelve pass

The failing lines on ff3eafe:

.. code-block:: text

   ERROR at 389309.375 ns (clk edge 31145): core reset 1 of the sweep, rst_n falling 1/48 of a period after a clk edge: pixels taken at edges 1 2 3, later than edge 2
   ERROR at 2001537.500 ns (clk edge 160123): STATUS[16] reads 0 13 edges after the transfer of the swath's last record (record 280 of the run), 654 such reads, where every read from 8 edges on must show the swath complete

The mutant check of tbj-1 left one survivor that the old RTL did not have, ``!new_in_flight`` stuck at 1 in the
``swath_old`` condition. ``new_in_flight`` is never high while ``old_busy`` is, so the term never decides, and the
testbench chapter answers it from reading the RTL. A scratch copy of the RTL that counted such cycles found none in
the twelve runs, and the mutant applied by hand passes them. The control-logic score of 14 of 20 sits on the bar.

Not run: the gate-level runs, equivalence and the crossing check, which need the routed netlist of 287c6fb (run
route-15), and a simulation with delays, so the 24 falls of ``rst_n`` do not reach the first stage's setup and hold
window.
