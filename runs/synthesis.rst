Synthesis and the multiplier count
==================================

The first synthesis of the whole design (run synth-1, RTL of commit 050b179, the flow's Yosys with the Kogge-Stone
adder map and ABC's area script) gave 131,645 cells and 0.829 mm² of standard cells. The sign-off size bar is 1.5
times the specification's planned 76,000 cells, 114,000, so that netlist failed it, and it was 3.5 times the
requirements' estimate of about 38,000.

Three causes stood out in the unit counts:

- Yosys did not Booth-encode the multipliers, so each 24 x 22 factor multiplier came to 7,854 cells and the twelve
  scoring multipliers to most of 44,459 cells in ``ddp_score``.
- The Kogge-Stone prefix adders and ABC's area script give many small cells (11,340 ``inv_1`` alone).
- The labeler carried its per-label state as a case statement over 254 labels (about 41 cells a label).

Fixes, in order: Booth operators in synthesis (synth-2, 114,740 cells), a hand-written carry-save Booth array in
``ddp_mult`` and registered operand selects in the factor, and the labeler's state as three flag vectors with a single
free-label tree. Run synth-3 (commit beb0778) gives:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (µm²)
   * - ``ddp_score``
     - 29,654
     - 190,000
   * - ``ddp_factor`` with two ``ddp_mult`` and ``ddp_recip``
     - 27,537
     - 180,000
   * - ``ddp_label`` with four merge stages
     - 29,232
     - 232,000
   * - ``ddp_moments``
     - 3,775
     - 27,300
   * - ``ddp_record_queue``, ``ddp_pixel_in``, ``ddp_regs``, ``ddp_events``, wrappers
     - 4,056
     - 38,000
   * - total
     - 94,254
     - 667,000

The netlist holds 10,081 flip-flops before scan replacement. The size check of ``signoff`` passes on it
(``synth_cells`` 94,247).

MULT_COUNT
----------

The factor's schedule fits only at ``MULT_COUNT`` = 2: with one multiplier the 38 products of a fold need 38 issue
steps against 29 available, so the bins would have to widen to 64 columns, and a third multiplier gains at most one
cycle (see the factor schedule in the specification). The two multipliers are 8,080 of the 94,254 cells, so no
count in the allowed range brings the block near 38,000 cells. We keep ``MULT_COUNT`` = 2, and the RTL stops
elaboration on any other value.

The requirements' estimate of about 38,000 cells does not hold for this design. The scoring pipeline alone needs
twelve multipliers, and the labeler's 254-entry equivalence table, which settles the merge case of the second review,
costs about 11,000 cells. The gap stands as an open item in signoff/pending (``size-estimate``).

The flow then dropped Yosys's inner ABC pass (``SYNTH_ARGS = -noabc``, Booth operators kept), because that pass left
ripple chains in the adders of run place-3. The same RTL then gives 103,779 cells, 98,900 without buffers and ties,
still under the bar; this is the netlist of run place-4.

What was not run: synthesis at ``MULT_COUNT`` = 1 or 3, which the RTL does not support.
