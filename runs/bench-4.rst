bench-4: the swath-complete flag behind a short last line
=========================================================

A swath whose last line is short (``pix_eos`` as a marker error) can end while the records of its line before are
still read. Its own closures then form the newer set of closed labels, and line ends of the next swath that come
meanwhile join that set when they are short as well. On the RTL of de2fca0 the swath done event followed the two
sets, so it waited for those next-swath records too. The swaths run now has the stream that shows it: a swath of 250
one-pixel defects on line 1, a line 2 that extends only the one at column 4, a ten-pixel line 3 with ``pix_eos``,
then a swath of a 100-pixel line and 3,000 one-pixel lines that close a defect every third line end
(``doc/testbench.rst``, section Swath-complete flag behind a short last line). The bench counts the records queued
from the transfers and the queue level that each STATUS read returns, and requires bit 16 within one read of the
read that first counts the swath's last record.

.. code-block:: text

   de2fca0 (tbk-1):
   STATUS[16] first reads 1 at edge 154096, 471 edges after the swath end and 120 edges after the first read that counts its last record queued
   ERROR at 1964162.500 ns (clk edge 157133): STATUS[16] reads 0 at edge 153984, 8 edges after the first read that counts the swath's last record (record 330 of the run) queued, 14 such reads, where every read from 8 edges on must show the swath complete

   e22fa77 (tbk-2):
   STATUS[16] first reads 1 at edge 153976, 351 edges after the swath end and 0 edges after the first read that counts its last record queued

The fix (e22fa77) marks, at the swath end, every label still owned and the reads in flight, and raises the event in
the cycle after the last marked read leaves the record stage. Placed, e22fa77 reached -1.94 ns after the placement
repair against -0.55 ns for de2fca0 (route-17), its worst paths in the label bookkeeping, where the marks loaded
``owner_next``. Commit 10dd317 copies them from ``owner`` one cycle later, with the same behaviour at the ports.

The mutant check on 10dd317 left ``live_any`` stuck at 0 in ``records_pending`` alive, which the labels run had
caught through the done event before. The labels run gained two trials of a MIN_AREA write behind a line end that
closes only live defects. They do not catch it: in the one cycle in which the term decides, ``line_end_pending`` and
``line_end_taken`` cover it in both of its uses, which the testbench chapter answers with the evidence.

.. list-table::
   :header-rows: 1

   * - run
     - RTL, cases
     - bench
     - coverage, lines / branches
     - mutants, all / control
   * - tbk-1
     - de2fca0, swaths trial
     - 15 of 16 items, swaths fails
     - not run
     - not run
   * - tbk-2
     - e22fa77, swaths trial
     - 16 of 16
     - not run
     - not run
   * - tbk-3
     - 10dd317, swaths trial
     - 16 of 16
     - 99.65% (1,713 of 1,719) / 97.66% (627 of 642)
     - 27 of 30 / 15 of 20
   * - tbk-4
     - 10dd317, with the labels trials
     - 16 of 16
     - 99.65% / 97.66%
     - 27 of 30 / 15 of 20

Runs tbk-3 and tbk-4 are ``signoff run signoff/ddp.toml --only lock,design,bench,coverage,mutants`` (tbk-4 without
lock and design). The eight survivors of tbk-4 are those of tbi-3 and ``live_any``. Gate-level runs of 10dd317 were
not run in these checks.
