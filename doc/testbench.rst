Testbench
=========

The top-level testbench, ``tb/ddp_tb.sv``, drives ``ddp`` through its ports only, the way the sensor front end,
the result DMA and the register master of the chip would. Each run executes a small program from
``tests/cases/NAME.hex``. The program names the scene that the bench draws pixel by pixel, the bus accesses, the
resets and the waits. The bench compares every record and every register read against values that
``tests/gen_cases.py`` computed with the reference models (``model/background.py`` and ``model/labeler.py``) for
the same scene. A run ends with ``BENCH PASS`` or ``BENCH FAIL`` as its last line. The bench was written from the
specification and the reference models, without reading the RTL. Later scenes were chosen against the mutants that
the sign-off check reported as surviving, and for those we read the RTL around each mutant.

The bench builds with ``verilator --binary --timing`` and runs from the project root with ``+test=NAME``, optionally
``+seed=N`` for its random choices, and ``+period_ns=P`` for the clock period. It writes no file and does not look
inside the design.

Structure
---------

- ``clk`` has the period given by ``+period_ns`` (12.5 ns by default). ``aclk`` toggles in the same time step as
  every rising edge of ``clk``, so its period is twice that of ``clk`` and its rising edge coincides with every other
  ``clk`` rising edge, as the specification requires at the ports.
- Both resets are held for nine ``clk`` cycles at the start. During a run a reset pin falls and rises a quarter
  period after a clock edge, away from every edge, as an asynchronous source would. In the reset sweep at the
  end of the core_reset run ``rst_n`` falls at 24 points spread over the cycle instead.
- Every input changes at a falling edge of ``clk``, and every output is sampled at a rising edge. Verilator lets a
  process that writes at a rising edge reach the design's flops at that same edge, so writes at the rising edge
  would be taken a cycle early.
- The pixel driver offers one pixel per cycle. Random gaps (a percentage per pixel) and fixed gaps at a given column
  can be added. A pixel once offered stays offered until it is taken.
- The record sink drives ``rec_ready`` high with a set probability, from always to never.
- The AXI4-Lite master runs one read or write at a time, with optional random delays on each valid and ready. It
  checks OKAY responses and that ``bvalid``, ``rvalid`` and their data hold until taken.
- A watchdog stops a run that exceeds the cycle budget in its program, a pixel that waits 50,000 cycles and a bus
  transfer that waits 2,000 ``aclk`` cycles.

Scene rules
-----------

The bench numbers the lines that it starts in a run from 0 (scene lines). One-pixel lines and a line that a core
reset gives up count as well. A program may set the number back to replay earlier lines. Pixel (l, c) of scene line
l and column c is drawn as follows.

#. The noise state starts at s = seed XOR (l × 0x9E3779B9) mod 2³², or 1 where that is 0. Before each column it
   advances once by xorshift32: s ^= s << 13, s ^= s >> 17, s ^= s << 5, on 32 bits.
#. The noise of each channel is n₀ = s[9:0] AND m₀, n₁ = s[20:11] AND m₁ and n₂ = s[31:22] AND m₂, with masks mᵢ of
   at most ten bits.
#. The level is the alternative one for columns where bit (c mod 32) of the alternative mask is set, and the main
   one elsewhere.
#. xᵢ = levelᵢ + nᵢ, then x₁ += (n₀·k₁) >> 2 and x₂ += (n₁·k₂) >> 2 with coupling factors k₁ and k₂.
#. Every defect rectangle that covers the pixel adds its amplitude on each channel. A rectangle has a first line
   l₀, a height h, a line pitch q and a line repeat count s, and a first column c₀, a width w, a pitch p and a repeat
   count r. It covers (l, c) when e = l − l₀ ≥ 0, e / q < s, e mod q < h, d = c − c₀ ≥ 0, d / p < r and
   d mod p < w (integer division). A plain rectangle has q = h and s = 1.
#. Each sample saturates at 4,095.

Noise restarts at every line from the seed and the line number, so gaps, stalls and resets never shift it. Because
the noise is uniform, a stationary background never exceeds a d² of about 9, and at the default thresholds the only
detections are the planted defects and the start-up and step effects that the models predict.

Expected files
--------------

``gen_cases.py`` builds each run with the same operations as the bench, draws the same pixels, takes each line's
settings from the register writes that reach it, and runs both models on the stream, with the core-reset points and
the per-line settings. ``python3 tests/gen_cases.py`` rewrites every run, or only the runs named on its command
line. It writes two files per run, whose first line says that the generator wrote them.

- ``NAME.hex``: the program, one 32-bit word a line (operation in bits 31:24, argument in 23:0, then its words),
  headed by the cycle budget and the number of expected records.
- ``NAME.rec.hex``: one 128-bit entry a record, holding a kind, a core-reset epoch, an AXI-reset number, a group
  and the 64-bit record.

A group is the set of records that one line end closes. The specification leaves the order inside a group free, so
the bench accepts a group's records in any order and the groups in order. A line end that comes while the labeler
still reads the records of an older line end joins the newer set of closures, and the records of that set come
together in label order. The generator therefore puts a line end's records into the group of the line end before it
when the reads of all earlier line ends may still be running when it comes. For that bound it takes the lines back to
back (the least time they can take), two cycles for each of the first 32 records of a line end and one for each
further record, with 16 cycles of slack, and one cycle lost to the pixel path for each detected pixel in between.
Records below MIN_AREA count, because they are read as well. The bound errs towards larger groups, which only loosens
the order that the bench checks. A line queued after the program has waited for every record so far cannot join an
earlier set, so its records start a new group. Kinds mark the exceptions:

- a record that a core reset may catch in the queue is optional, and the bench drops it when the reset acts. A
  record can be taken at the second ``clk`` edge after ``rst_n`` falls at the latest, and it still belongs to the
  traffic before the reset;
- a record of the line after an AXI reset comes as a pair, one for the old settings and one for the defaults.
  The bench decides which of the two is right from the edges it has seen (below);
- a counted entry stands for a number of records of consecutive groups that the bench counts without comparing
  them. It is used only where a run needs tens of thousands of records of a regular pattern;
- a droppable record is one that a full queue may drop, where records close faster than the queue sends them.
  Droppable records form the last group of a run. The program clears the counters and flags at a quiet point
  before them and gives the number of records received until then. Once the queue reads empty, the bench requires
  COUNT_RECORDS to count the records received since the clear, COUNT_DROPPED the droppable records still missing,
  and IRQ_STATUS bit 1 to show whether any is missing.

Register reads carry their expected value in the program. The generator derives counters and flags from the models:
line ends and marker errors from the stream and the marker table of the interface chapter, forced folds from the
background model, exhausted pixels, closed records and swath ends from the labeler model, and drops from a queue of
512 with the sink stopped. Counter reads are placed where the pipeline has drained. The generator refuses a
setting written while lines may be running, a replay that gives other records, and an AXI reset that changes more
than one record.

A write to MIN_AREA waits for the labeler's record reads, and the generator cannot predict its response edge. Such
a write is therefore issued at a mark on the last pixel of a line that closes defects, and the program waits for
its response before it queues the next line, which is the first to take the new value. The lines already queued
behind the closing line keep the old value. The generator checks that their pixels are fewer than the records
closed at the mark, so that those lines have started before the reads, and the response, can be over.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - check
     - rule
   * - records
     - each transfer matches an expected record of the current group; none is missing at the end
   * - record link
     - ``rec_valid`` and ``rec_data`` hold until the transfer, except in core reset
   * - port timing
     - no output of the design changes except in the time step of a ``clk`` rising edge
   * - core reset
     - ``pix_ready`` and ``rec_valid`` are 0 from the second ``clk`` edge after ``rst_n`` falls, stay 0 for the first
       three edges after it rises, and ``pix_ready`` is 1 at the fourth
   * - AXI reset
     - every AXI ready and valid and ``irq`` are 0 from the third ``aclk`` edge after ``aresetn`` falls until the
       third edge after it rises
   * - unknowns
     - ``pix_ready``, ``rec_valid``, the AXI controls, ``irq`` and every record are never X
   * - bus
     - responses are OKAY, and a response or read data holds until taken
   * - line acceptance
     - every line, full or short, is accepted within 2,064 cycles, counted as its pixels plus the cycles in which
       one of its pixels is offered and not taken, not counting core reset and the first three edges after it
   * - event lines
     - each one-pixel line of a latency measurement or a race is taken at the first edge at which it is offered

The specification accepts a line in at most 2,064 cycles, counted from the first cycle in which its first pixel is
offered to the transfer of its last pixel, whatever idle time, swath end or short line comes before it. The bench's
own gaps and stalls do not count, so a line offered back to back is measured exactly and a full line may see 16
cycles of back-pressure. The gaps run prints ``FIGURE line_cycles`` as 2,048 plus the most back-pressure that any
full line of the run saw. No other run prints it, so the sign-off takes the figure from the gaps run. The sign-off
reads figures only from runs that pass, so a figure above 2,064 shows only in the log of a failing run, which prints
it also when its errors stop it early.

A program can also bound the edge of its next write or read, counted in ``clk`` edges from a mark. A write's edge is
the one at which its ``s_axi_bvalid`` rises, and a read's the one at which it samples. The run prints each bounded
access with its distance.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - run
     - what it checks
     - review case
   * - ``+test=workload``
     - 16 lines back to back at one pixel per clock with the sink always ready, then 4,000 idle cycles. Prints the
       load and idle windows (``load_start_ns``, ``load_end_ns``, ``idle_start_ns``, ``idle_end_ns``) and gives the
       activity for power.
     - R1 (with the RTL's assertion)
   * - ``+test=swaths``
     - A defect on a swath's last line, then 30,000 idle cycles: the records, STATUS bit 16, the swath_done flag and
       ``irq`` within 3,000 cycles. Then two swaths back to back with other backgrounds, and a swath whose first
       pixel is a defect, so that its start-up mean lies 1,500 LSB from the background. Last, on a flat
       background, eleven swaths whose last line has 1, 2, 33, 34, 66, 97 or 1,025 pixels and ends with
       ``pix_eos`` alone, with a defect of 9 LSB (d² 1,296) in its last bin of one or two pixels, and the next
       swath in the next cycle (for 33 pixels also after one idle cycle). Each defect gives one record, and
       COUNT_RECORDS counts them. Then nine times a swath of three lines of 256 pixels, whose defect closes at the
       end of its second line, and at once a swath of five pixels with a defect at column 0, then idle, each time
       one edge later against the bus; and nine times the first swath alone. STATUS is read back to back across
       every swath end (section Swath-complete flag). Then a swath whose short last line closes the last of its
       250 defects while the other 249 are still read, and at once a swath of a line of 100 pixels and 3,000
       one-pixel lines, in which every third line end closes a defect. STATUS bit 16, IRQ_STATUS bit 0 and ``irq``
       must show the first swath complete within one read of its last record being queued, as the queue level
       shows it (section Swath-complete flag behind a short last line). Last, a swath whose end closes 200 defects,
       and at once a swath of a line of 100 pixels and 6,000 one-pixel lines, every other one a defect. STATUS bit
       16 must fall at the first swath's end, and STATUS bit 16, IRQ_STATUS bit 0 and ``irq`` must show that swath
       complete once its last record is out, while the one-pixel lines still stream (section Swath-complete flag
       behind short lines).
     - R3, R4 (swath start), R9, E2, E5, H4, J1, J4
   * - ``+test=gaps``
     - The same six lines twice, the second time with 40-cycle gaps at columns 64, 1,056 and 1,030 and between
       lines, must give the same records. A defect in bin 2 of line 0 must not be detected. Then random stalls.
       Then a swath in which three lines have a one-pixel defect at column 0 and take column 1 after a gap of
       1, 2 or 40 cycles. Last, on a flat background, 200 one-pixel defects at columns 4 to 1,596 of one line
       close at the end of the next, 20 times. The line after the closing one follows at once or after 4 to 240
       idle cycles (0, 4, 8, 12, 16, 24, 48, 96 and 240), with and without ``pix_eos`` on the closing line, or
       behind a short line of 24 or 100 pixels, and must be taken within the line acceptance limit. Then six
       swaths of ten lines, in which the same 200 defects close at the end of line 4, 20 one-pixel defects of
       line 4 (columns 1,602 to 1,792) at the end of line 5 and a defect at column 0 of line 5 at the end of
       line 6. Lines 5 and 6 are short (1 and 1, 1 and 24, 24 and 1, 24 and 24, 100 and 100, 4 and 8 pixels),
       so their line ends reach the labeler while the 200 records are being read, and the full line 7 behind
       them is measured. Last, without defects, a full line behind two, three or eight one-pixel lines, behind
       one, and behind one line of 2, 6 or 11 pixels. Prints ``line_cycles``.
     - S2
   * - ``+test=core_reset``
     - A core reset in mid-line with records in the queue, the sink taking some and clipped pixels in the
       pipeline: records before it are exact or lost, the pixel offered through the reset is taken at the fourth
       edge as column 0 of a new swath with another background, counters and flags read 0 in the first access
       after it, settings are kept. A second reset with
       the link idle: settings written and read during it, commands without effect, a marker error at the first
       transfer after it counted. Last, a sweep of 24 core resets under a pixel offered in every cycle, whose
       ``rst_n`` falls at (i + 0.5)/24 of the period after a ``clk`` edge for i from 0 to 23 and stays low through
       4 to 12 edges. No pixel may be taken at the third edge after the fall or later, and each reset prints the
       edges at which it took pixels. Each round closes records that must arrive before its reset and records that
       the reset may catch, and counters, flags, STATUS and ``irq`` read 0 after it (section Core reset across the
       cycle).
     - R4 (core reset), R7, E4
   * - ``+test=axi_reset``
     - Seven AXI resets during traffic, two with a read or a write response left open, five at 1 to 17 cycles from a
       line start. The line after each must use the old settings or the defaults exactly as the settings rule gives
       for the edges seen; settings and IRQ_ENABLE read default in the first access after the reset. Last, an AXI
       reset at the last pixel of a line whose end closes 200 defects, with MIN_AREA 2 and every other setting at
       its default. The bus reads MIN_AREA 1 at once, the full line that has started keeps 2, and the line after
       it, which starts once the records are read, must keep the one-pixel defects that close at its end.
     - R7, S4
   * - ``+test=events``
     - The latency from the pixel port to COUNT_LINES, COUNT_MARKER and IRQ_STATUS bit 3 is measured. COUNT_CLEAR and
       IRQ_STATUS writes then race marker-error lines 13 and 14 cycles apart, both phases, and one-pixel lines in
       consecutive cycles, and every counter and the flag must be exact. Marker errors of every kind with a defect
       across a short line, unmapped addresses, a read and a write of one register together, each byte strobe on
       every read-write register, every setting written in mid-line under low thresholds, and 65,540 one-pixel lines
       for saturation.
     - R6
   * - ``+test=labels``
     - 300 live components at once, then a bar that meets labelled and unlabelled pixels (COUNT_EXHAUSTED, the
       incomplete bit, the other records exact) and a run without a label that reaches a labelled one; an arch
       with a defect between its arms, nested arches and a comb of 30 teeth that merge in one line; fields that
       saturate (width, area, a defect 70 lines tall); MIN_AREA. In a second swath, codes 1 to 254 are all
       allocated, codes 128 to 254 to the left of the others, and a bar led by code 128 takes in the other 253 in
       one line. Then all 254 codes are allocated again and merged in pairs of neighbours. In a last swath,
       160 defects three lines tall hold codes 1 to 160 while the last pixel of one line and the first pixel
       of the next each take a new code, in consecutive decisions. Last, four swaths whose two-pixel defects
       (39, 200, 120 and 39 of them) close at the ``pix_eos`` of a full line, during which MIN_AREA changes
       from 1 to 4, 1 to 4, 2 to 3 and 4 to 1 for the short lines behind it (24 and 20 pixels, or one pixel
       each). The records are judged by the closing line's MIN_AREA, so 39, 200, 120 and 0 are queued, and
       COUNT_RECORDS and STATUS are read after each swath. Then twice a MIN_AREA write (1 to 2, then 2 to 1) issued
       at the last pixel of a line whose end closes 200 defects of one and two pixels, with six short lines of 1 to 6
       pixels behind it that close 22 more (section MIN_AREA write). Its response must come 200 to 340 ``clk`` edges
       after that pixel, COUNT_RECORDS read right after it must count every record closed so far, and the full line
       queued after the response takes the new value. The second time an IRQ_ENABLE write and a STATUS read go first
       and must finish within 24 and 48 edges. Last, twice a MIN_AREA write (1 to 3, then 3 to 1) at the pixel of a
       one-pixel line whose end closes 200 one-pixel defects and nothing else, followed at once by lines of 24, 4
       and 2 pixels. The response must again come 200 to 340 edges after that pixel, and the two-pixel defect that
       the last short line closes is judged with the old value (section MIN_AREA write after a lone line end).
     - R8, S3
   * - ``+test=overflow``
     - Five rows of 128 defects with the sink stopped: 512 queued, 128 dropped, STATUS level 512, the flag and
       ``irq``; then the sink drains the queue and later records are exact. Then a swath of 4,125 lines of 64
       pixels that closes 65,920 one-pixel defects: COUNT_RECORDS reads 64,000 exactly and then stops at 65,535,
       and the records of the last 40 lines, where y_min wraps past 4,095, are compared.
     - queue overflow
   * - ``+test=background``
     - A flat channel (singular covariance) with 1 and 2 LSB steps on it; a background that moves in 30 of every 32
       columns, which the estimate must follow through forced folds; a defect wider than a forced-fold run of 3
       with retain_min 0, so that empty bins stay unfolded; a step of 2,100 LSB on channel 0 over 10-bit noise,
       which the forced fold takes in whole, so that the coarse mean offset needs all 17 bits and the spread
       product lies within a factor of four of its saturation; FORGET 0, which acts as 12, and a step with forced
       folds off, after which the run of unfolded bins stops at 255. Last, ten times a swath A whose last bin is
       full (one line of 256 pixels ending with ``pix_eos``, or 32, 64, 2,048 or 2,080 pixels), a swath B of 1
       to 4 pixels and a swath C of two full lines with defects, each in the cycle after the one before or after
       one idle cycle. A lies 60 LSB above C on channel 0, so that a bin of C scored with a set of A that holds
       two folds is detected whole. C's records are compared, and the RTL's assertion on the set number fails
       when C's bin 2 is not scored with the set after C's bin 0.
     - R4, R9, S1
   * - ``+test=noise +seed=3``
     - Three swaths on other backgrounds and noise shapes, one with strongly correlated channels, in which the noise
       itself is detected. DETECT_THRESHOLD (7.5 to 10.0), EXCL_THRESHOLD (4.5 to 6.5), FORGET, FORCE_FOLD and
       MIN_AREA change at every line, written early in the line before. About 900 records check the scoring
       arithmetic through the many pixels near a threshold, and the labeler through random merges, allocations and
       some exhaustion. Two more swaths replay the first lines. In the first, two-bit noise on two channels and
       k = 12 leave d² few distinct values, and EXCL_THRESHOLD (0x41) sits one LSB above a value that about 300
       pixels share. In the second, exclusion at 4.0 with retain_min 1 makes many bins fold with 3 to 6 pixels,
       whose table weights are odd, and k = 1.
     - settings per line
   * - ``+test=stalls +seed=1`` and ``+seed=2``
     - Random gaps on the pixel link (30%), a sink ready 40% of the time, random bus delays and register reads during
       traffic. The first swath runs at thresholds of 8.0 (detection) and 5.0 (exclusion), where the noise alone
       gives about 80 small defects of random shape a line, with merges, exhaustion and many exclusion decisions
       near the threshold. The second has planted defects at the default thresholds.
     - stalls on both links

Event timing
------------

The interface chapter gives the edge at which a bus command acts and the edge at which a read samples, but not the
number of cycles from a pixel at the port to its counter. The bench measures that latency in the events run. It
sends one marker-error line at a chosen distance before a read's sampling edge, 16 times, and the smallest distance
at which the read shows the event gives the latency. A COUNT_CLEAR or IRQ_STATUS write then races a burst of such
lines. The command acts at the ``clk`` edge after the ``aclk`` edge at which its ``bvalid`` rises, and an event at
that edge still counts, so the bench knows the exact value to expect. A command that acted at both ``clk`` edges
of its strobe would lose an event that lands on the first of them. Such an event lands on the command's edge in the
COUNT_CLEAR race of lines 13 cycles apart, in the first of lines 14 cycles apart (the second puts one an edge
before) and in the flag race whose last event falls there.

The link takes a line end in every cycle, so the races are also run with one-pixel lines in consecutive cycles,
where events of one counter land on both ``clk`` edges of the command's ``aclk`` cycle. Three COUNT_CLEAR races of
40 such lines start 1, 4 and 5 edges after the race's ``aclk`` edge, so that the first event is counted four edges
before the command acts, one edge before it and at its edge. Seven flag races of three such lines move the last
event from two edges before the command's edge to two edges after it. The measured latency holds only if no event
line is held, so each one must be taken at the first edge at which it is offered.

The same edges settle the AXI-reset cases. The settings clear at the third ``aclk`` edge after ``aresetn`` falls, the
rewrite takes effect where its ``bvalid`` rises, and a line takes the defaults exactly when its first pixel is taken
at or after the first of these edges and before the second.

MIN_AREA write
--------------

A MIN_AREA write completes only when no closed defect waits to be read and no line end is on its way to the labeler.
Writes to other registers and reads do not wait for the labeler. The bench sees only the response, so the labels run
measures its edge from the transfer of the last pixel of a line whose end closes 200 defects (100 of one pixel, 100
of two) and that carries the mark. Six short lines follow at once:

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - line
     - pixels
     - content
   * - C
     - 1
     - the last pixel of a column-0 defect that holds the lowest label; its end closes the 20 defects of the
       closing line
   * - D
     - 1
     - background, so the column-0 defect closes at its end
   * - E
     - 3
     - a defect at column 2, closed at the end of F
   * - F
     - 1
     - background
   * - G
     - 6
     - background
   * - H
     - 5
     - defects at column 0 (one pixel) and columns 3 and 4, closed at the end of the full line I

The ends of D and F come while the 200 records are still being read, so they join the set of C, and the record of the
column-0 defect comes ahead of the 20 of higher labels. The response must come at least 200 ``clk`` edges after the
mark, because the 200 records are read at most one a cycle. It must come within 340 edges. The 222 reads of a trial
take about 250 cycles at one a cycle, with one more for each group of eight labels and five pixel reads of the short
lines, which leaves about 90 cycles for the way to the labeler and the ``aclk`` edge. COUNT_RECORDS, read right after
the response, must count every record closed through H. The full line I is queued only after the response, so it is
the first line under the new value, and the records closed at its end (those of H) are judged with it. Half of the
defects of every line have one pixel, so that MIN_AREA 2 drops them and MIN_AREA 1 keeps them.

MIN_AREA write after a lone line end
------------------------------------

In the trials above a short line follows the closing line at once, so another line end is always on its way while
the labeler starts on the closures. The last part of the labels run checks the wait when the closing line end is the
only one in flight and nothing else is left to read. Each of its two trials opens a swath on the same flat background
with MIN_AREA at the old value (1, then 3), and the write (3, then 1) is issued at the mark:

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - line
     - pixels
     - content
   * - 0, 1
     - 2,048
     - background
   * - 2
     - 2,048
     - 200 one-pixel defects at columns 4, 12, 20 to 1,596
   * - 3
     - 1
     - background at column 0 (marker error), with the mark; its end closes the 200 defects
   * - 4
     - 24
     - background
   * - 5
     - 4
     - a defect at columns 1 and 2
   * - 6
     - 2
     - background, so the defect of line 5 closes at its end
   * - 7 to 9
     - 2,048
     - queued after the response; a defect at columns 1 and 2 of line 7, and ``pix_eos`` on line 9

Line 3 extends none of the 200 defects, so all of them close at its end, and the generator checks this and the
closure of line 5's defect at the end of line 6 against the models. Line 4 is longer than the twelve edges that a line
end spends on its way, so the end of line 3 is the only one in flight when it reaches the labeler. The write must wait
for that line end and then for its 200 closed defects, which are read at most one a cycle, so its response comes 200
edges after the mark at the earliest. The bound of 340 edges is kept from the trials above. The link never holds a
line, so lines 4 to 6 start within 30 edges of the mark and take the old value, and the defect of two pixels that
closes at the end of line 6 is judged with it. Its record must therefore come in the first trial and not in the
second. Lines 7 to 9 take the new value, so the defect of line 7 gives a record in the second trial only.
COUNT_RECORDS, read right after the response, must read 201 and then 0.

On the RTL of commit 10dd317 both responses come 244 ``clk`` edges after the mark (run tbk-4). The trial was written
against the mutant of ``live_any`` in ``records_pending``, which it does not catch (section Results). We saw it fail in
a copy of the RTL, not kept, whose count of line ends in flight lets a line end go in the cycle in which the labeler
takes it, with the clock enable still on the count and the mutant applied. The hold then drops for one cycle after
the end of line 3, and the run reports:

.. code-block:: text

   ERROR at 3385887.500 ns (clk edge 270871): write of 0c came 12 clk edges after mark 7, outside 200 to 340
   ERROR at 3385987.500 ns (clk edge 270879): read of 20: 00000002, expected 000000c9 under mask 0000ffff
   ERROR at 3712893.750 ns (clk edge 297031): 1895 records after 20000 cycles, expected 1896

The second trial responds 12 edges after its mark too, and COUNT_RECORDS reads 2 against 1 at its end. The same copy
without the mutant passes, with both responses 244 edges after the mark.

Swath-complete flag
-------------------

STATUS bit 16 is cleared when the pixel with ``pix_eos`` reaches the labeler and set when every record of its swath
is queued. That pixel reaches the labeler 8 ``clk`` edges after its transfer at the earliest, one edge into the
input register and seven cycles from ``px_valid`` to ``sc_valid`` (specification, chapter Scoring and background
loop, section Scoring stages). A read returns the value held just before its sampling edge, so a read that samples 8
edges or fewer after the transfer still shows the swath before.

The swaths run checks the flag when a short swath follows a complete one (review row E2). The first swath (S) has
three lines of 256 pixels. Its only defect closes at the end of the second line, so its record is queued during the
third line. A swath of five pixels follows in the next cycle, with a defect at column 0 and ``pix_eos`` at column 4,
and then the link stays idle. The five pixels lie in the swath's start-up bins, where nothing is detected, so the
short swath closes nothing.

Reads back to back without bus delays sample STATUS every 8 ``clk`` edges (4 ``aclk`` cycles), as often as one read
in flight allows. Each trial therefore polls STATUS through the swath end, and the program starts the pixels one
edge later in each of nine trials. Together the trials read bit 16 at every edge from 8 before to 56 after the last
pixel, and the ninth trial reads the edges of the first again. Nine more trials drive S alone and give the edges of
a lone swath end. The bench counts the edges from the transfer of the last pixel and checks:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - check
     - rule
   * - coverage
     - every edge of the window is read in both sets of trials, and an edge read twice reads the same
   * - lone swath end
     - the flag reads 1 up to edge 8, falls at an edge F, rises once and then reads 1 to the end of the window
   * - short swath
     - the flag reads 0 at edge F and at some edge after 8, and reads 1 at the end of the window

The short swath's end takes the same fixed path as the end of S, so it clears the flag at edge F too, and the short
swath cannot be complete at that same edge. After the trials COUNT_RECORDS must read 18, one record for each S, and
STATUS must read the flag set and the queue empty.

Core reset across the cycle
---------------------------

The interface chapter clears the whole ``clk`` domain, its port flops included, at the second ``clk`` edge after
``rst_n`` falls. A pixel can therefore be taken at the first and second edges after the fall and at no later edge
while the pin is low. The core_reset run ends with a sweep that offers a pixel in every cycle and lets ``rst_n``
fall 24 times, at (i + 0.5)/24 of the period after a ``clk`` edge, so that no fall shares a time step with an edge.
The program gives the offset in 48ths of the period. The pin stays low through 4 to 12 edges, and for at least four
periods, and rises a quarter period after an edge. The bench counts the edges from the fall and prints, for each
reset of the sweep, the edges at which a pixel was taken while the pin was low. A pixel taken at the third edge or
later is an error that names the reset, numbered from 1 within the sweep, and its offset.

Before the sweep the program writes DETECT_THRESHOLD and MIN_AREA back to their defaults, removes the defects of
the earlier parts and sets a background and noise of its own, so that the sweep's records do not depend on what
came before. The scene repeats a round of four lines of 512, 512, 256 and 512 pixels, each ending with ``pix_eol``
and so a marker error. Seven defects of the first line close at the end of the second, and forty defects of the
second close at the end of the third. The reset falls 8 to 238 columns into the fourth line, a little later in each
round. The seven records must arrive before the reset, and the forty are optional, because the reset may catch them
in the labeler or the queue. With the sink ready half the time, the first seventeen resets lose 40 down to 1 of the
forty and the last seven none. In twelve resets ``rec_valid`` is high at the first or second edge after the fall,
and in six of them a record is taken at the second edge, where it still counts with the traffic before the reset.
We took these figures from a copy of the bench that printed them and was not kept. COUNT_LINES, COUNT_RECORDS,
IRQ_STATUS and STATUS read 0 after each reset and ``irq`` is low, all before the first line end after it. A last
round without a reset ends the run with ``pix_eos``.

The settling wait of a program counts every record received, optional ones included, so it would return before the
last round's records are out. The run therefore waits 1,000 cycles after the last pixel before it reads the
counters.

Swath-complete flag behind short lines
--------------------------------------

The labeler chapter lets the swath done event wait only for the ended swath's own records, whatever line ends of the
next swath come meanwhile (review row E5). The swaths run ends with two swaths, A and B, on a flat background of
(1,000, 2,000, 3,000) without noise, with EXCL_THRESHOLD 0x100, DETECT_THRESHOLD 0x190, FORGET 6, MIN_AREA 1, forced
folds off with retain_min 1 and IRQ_ENABLE 0x01. A defect pixel has channel 0 raised by 10 LSB. Swath A has three
lines of 2,048 pixels, with 200 defects of one pixel at columns 4 to 1,596 of line 1 that close at A's ``pix_eos``.
Swath B follows in the next cycle with a line of 100 pixels, 6,000 one-pixel lines with ``pix_eol``, each a marker
error, and a full line with ``pix_eos``. Every pixel follows the transfer of the one before. The 100 pixels fill
three bins that all fold, so the one-pixel lines are scored with a set of two folds. The models detect the defect on
every other one-pixel line (d² 1,599.75) and close each alone at the next line end, and the generator checks this
before it writes the run. A's last line is full. The trial before it covers a short last line of the swath behind
short first lines of the next (section Swath-complete flag behind a short last line).

Before A the program clears the counters and the flags, and IRQ_STATUS must then read 0 and ``irq`` be low. The swath
before A is complete, so STATUS bit 16 reads 1 when A starts. The program reads STATUS 16 to 160 edges after A's last
pixel, where bit 16 must read 0. A's end reaches the labeler 8 edges after its transfer at the earliest, and its 200
records take at least 200 reads. Because the flag was set before, this read also shows that A's end has cleared it. The
program then reads STATUS back to back until 400 edges after the first pixel of B's last line, and the bench checks:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - check
     - rule
   * - not early
     - no read shows bit 16 at or before 208 edges after A's last pixel
   * - complete
     - every read that samples 8 or more edges after the transfer of A's last record shows bit 16, and at least one
       such read comes before B's last line starts
   * - flag and irq
     - after the first such read, IRQ_STATUS bit 0 reads 1 and ``irq`` is high, still before B's last line starts
   * - steady
     - bit 16 does not fall again while it is polled

The bound of 8 edges follows from the interface chapter, which sets STATUS[16] when the swath's last record has
been queued. The labeler pulses ``ev_swath_done`` in the cycle after that record, and the flag follows the pulse.
A record is queued before it can leave at the ``rec_`` port, and a read returns the value held just before its
sampling edge, so 8 edges leave room to spare. Reads back to back sample 8 edges apart, so the first read that must
show the flag samples within 15 edges of the transfer. The program gives the number of records that the run
delivers ahead of A's, 1,330, all of them required and in earlier groups, so A's last record is record 1,530 of the
run.

B closes a record every other cycle, and a full queue sends one record every 2.5 cycles with ``rec_ready`` held
high (labeler chapter, section Record queue). The queue therefore fills during the one-pixel lines and drops
records, so B's records are droppable (section Expected files). A's 200 records are all required and must come
first. After B's last pixel the bench waits for the queue to read empty and checks COUNT_RECORDS, COUNT_DROPPED and
IRQ_STATUS bit 1 against the records received since the clear before A. The other counters, the flags and STATUS
come from the models as in every run.

Swath-complete flag behind a short last line
--------------------------------------------

The interface chapter sets STATUS bit 16 and IRQ_STATUS bit 0 when all records of a swath have been queued, and the
labeler chapter pulses ``ev_swath_done`` in the cycle after the last of them is handed to the queue, also when the
last line of a swath and the first lines of the next are both shorter than the reads, which takes a marker error on
each (section Close line ends). So the flag must come with the swath's last record whatever the next swath streams. The swaths run checks this
in a trial ahead of the one above, with the same settings, background and defect pixels. Swath A ends with a short
line and swath B follows in the next cycle. Every pixel follows the transfer of the one before.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 64

   * - swath
     - line
     - pixels
     - content
   * - A
     - 0
     - 2,048
     - background
   * - A
     - 1
     - 2,048
     - defect pixels at columns 4, 12, 20 to 1,996 (250 defects)
   * - A
     - 2
     - 2,048
     - a defect pixel at column 4 only, so the other 249 defects close at its end
   * - A
     - 3
     - 10
     - a defect pixel at column 4 and ``pix_eos`` at column 9 (marker error). The column-4 defect, three lines tall,
       closes at A's end
   * - B
     - 0
     - 100
     - ``pix_eol`` at column 99 (marker error). Its three bins fold, so detection is on
   * - B
     - 1 to 3,000
     - 1 each
     - ``pix_eol`` at column 0 (marker error), in groups of three whose first two lines hold a defect pixel, so each
       group closes one defect at its third line end
   * - B
     - 3,001
     - 2,048
     - background, ``pix_eos``

A's line 3 and B's line 0 reach the labeler while the 249 records of A's line 2 are still read, and so do the first
line ends of B. The generator checks that the models close 249 defects at the end of A's line 2, one at A's end with
x_min 4 and a height of 3, and one at the third line end of each group of B. B closes a record every third cycle,
slower than the queue sends them, so its 1,000 records are required. The generator's bound on the read sets puts A's
last record and all of B's in one group, whose order is free.

A's last record waits in the queue behind 160 others (826 edges from A's last pixel to its transfer in the runs
below), so its transfer cannot time the flag. The bench takes the queue from the interface chapter instead. Records
leave the ``rec_`` port in queue order, so a record's place among the transfers is its place among the records
queued, and STATUS bits 9 to 0 give the records held, including the one on ``rec_data``. The bench locates A's 250
entries in the expected file, and A's last record in queue order is the one of them transferred last (record 330 of
the run). The labeler chapter lets the level read one record high in the cycle after a transfer (section Record
queue). A read therefore counts as queued, by the edge before its sampling edge, the level plus the transfers up to
two edges before that edge. The first read of the trial that counts A's last record this way gives edge Q. The same
read also returns bit 16, so both come from one sampling edge.

The specification places the event in the cycle after the record is handed over and the queue's write in the next cycle,
but gives no latency from either to STATUS. We allow one read interval, 8 edges, either way. A flag that shows up to 8
edges before or after the level passes at every phase of the reads, and a flag 16 or more edges late fails at every
phase. The program polls STATUS back to back from the transfer of A's last pixel until 400 edges after the first pixel
of B's last line, and the bench checks:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - check
     - rule
   * - not early
     - no read that samples more than 12 edges after A's last pixel (where A's end has cleared the flag) and more
       than 8 edges before Q shows bit 16
   * - complete
     - every read that samples at Q + 8 or later shows bit 16, and at least one such read comes before B's last line
       starts
   * - flag and irq
     - right after the first read that shows bit 16, IRQ_STATUS bit 0 reads 1 and ``irq`` is high
   * - steady
     - within the complete rule, bit 16 does not fall again before polling ends

After B the program waits for every record and reads the counters, the flags and STATUS against the models, as at
the end of every part. The next trial starts only then, and its records keep a group of their own because the
generator starts a new group after such a wait.

We also swept the phase in copies of the program, not kept, with 1 to 8 idle cycles ahead of A, and with none or one
ahead of A and a wait of 1 to 7 cycles before the polling. Together they move the reads over all eight edges of their
interval. On the RTL of commit e22fa77 the level first counts A's last record in a read that samples 350
edges after A's last pixel, and bit 16 first reads 1 at 351, so the flag shows in the same read or in the next one. On
commit 26de2a7 bit 16 first reads 1 at 468, 118 edges after the level, so the complete rule fails in every phase, 112 to
120 edges after Q. A copy of the program that named 30 of B's records as A's, not kept, fails the not-early rule on the
RTL of commit e22fa77.

Results
-------

The RTL of commit 26de2a7 holds the swath done event for the next swath's records when a short last line of a swath is
followed by short lines. The RTL of commit e22fa77 does not. We ran the sign-off bench check on a work
tree of 26de2a7 with this bench and these cases (run tbk-1) and on a copy of it with the RTL of commit
e22fa77 (run tbk-2). On tbk-2 all twelve runs pass (bench check 16 of 16 items), with ``line_cycles`` 2,048. On tbk-1
eleven runs pass and the swaths run fails with one error, in the trial of section Swath-complete flag behind a short
last line. The swaths run takes 1.8 s (tbk-1) and 2.0 s (tbk-2) of processor time, and all twelve runs 18.0 s and 19.2 s
(``rtl_simulation_s``), on a loaded machine. Earlier runs of the check on the same cases, with the bench differing only
in one printed line, gave 0.9 s and 1.1 s for the swaths run and 10.4 s and 11.0 s for all twelve. The trial prints, on
tbk-2:

.. code-block:: text

   the read at edge 153976 counts 331 records queued, level 161 and 170 sent
   swath end at clk edge 153625, its last record (record 330 of the run) queued after the read at edge 153968 and by the read at edge 153976 (351 edges after the swath end), transferred at edge 154451, the short lines stop at edge 156726
   STATUS[16] first reads 1 at edge 153976, 351 edges after the swath end and 0 edges after the first read that counts its last record queued

On tbk-1 the first two lines are the same, and then:

.. code-block:: text

   STATUS[16] first reads 1 at edge 154096, 471 edges after the swath end and 120 edges after the first read that counts its last record queued
   ERROR at 1964162.500 ns (clk edge 157133): STATUS[16] reads 0 at edge 153984, 8 edges after the first read that counts the swath's last record (record 330 of the run) queued, 14 such reads, where every read from 8 edges on must show the swath complete

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - edges after A's last pixel
     - 26de2a7 (tbk-1)
     - e22fa77 (tbk-2)
   * - first read that counts A's last record queued (Q)
     - 351
     - 351
   * - A's last record transferred
     - 826
     - 826
   * - first read of STATUS bit 16
     - 471
     - 351
   * - reads of 0 from Q + 8 on
     - 14
     - 0
   * - outcome of the swaths run
     - fails, one error
     - passes

On both RTLs IRQ_STATUS bit 0 reads 1 and ``irq`` is high right after the first read of bit 16, and the counters, flags
and STATUS after B match the models. The other parts of the swaths run give the same results on both. With this trial
ahead of it, A's last pixel in the trial of section Swath-complete flag behind short lines is taken at edge 165,129, its
last record (record 1,530 of the run) at edge 166,003, and STATUS[16] reads 1 from edge 165,376. The edges of that trial
given below come from the program before this trial was added.

The RTL of commit 287c6fb clears the ``clk`` domain at the second edge after ``rst_n`` falls and lets the swath done
event pass the next swath's line ends. The reset sweep at the end of the core_reset run and the last part of the
swaths run check both changes, and the core reset rule of every run now takes the second edge. On the RTL of
287c6fb all twelve runs pass, alone and in the sign-off bench check (design check 14 of 14 items, bench check 16 of
16), and on de2fca0 in run tbj-3. On a
work tree of commit ff3eafe with the same bench and cases, ten runs pass and core_reset and swaths fail. The two
runs take about 0.9 s and 1.6 s of processor time alone, and 1.1 s and 2.5 s in the sign-off bench check, whose
limit is 40 s a run.

On 287c6fb every reset of the sweep takes pixels at edges 1 and 2 after the fall, and on ff3eafe at edges 1, 2 and
3, whatever the offset. On ff3eafe the core_reset run reports ``pix_ready is not 0 during core reset`` at its first
two resets, as before, and stops at its tenth error in the fourth reset of the sweep:

.. code-block:: text

   ERROR at 136093.750 ns (clk edge 10887): pix_ready is not 0 during core reset
   ERROR at 266256.250 ns (clk edge 21300): pix_ready is not 0 during core reset
   ERROR at 389293.750 ns (clk edge 31143): pix_ready is not 0 during core reset
   core reset 1 of the sweep: rst_n fell 1/48 of a period after a clk edge, low through 4 edges, pixels taken at edges 1 2 3
   ERROR at 389309.375 ns (clk edge 31145): core reset 1 of the sweep, rst_n falling 1/48 of a period after a clk edge: pixels taken at edges 1 2 3, later than edge 2

A copy of the bench with a higher error limit, not kept, shows pixels taken at edges 1, 2 and 3 for all 24 offsets
on ff3eafe.

In the last part of the swaths run, A's last pixel is taken at edge 153,615, A's last record (record 280 of the
run) at edge 154,489 and the first pixel of B's last line at edge 159,716. The read of STATUS 23 edges after A's
last pixel shows bit 16 cleared on both RTLs. On 287c6fb STATUS[16] reads 1 from edge 153,862, which is 247 edges
after A's last pixel and 627 edges before its last record leaves the queue. On both, 740 of B's 3,000 records are
dropped at the full queue. On ff3eafe the flag reads 1 only from edge 159,744, which is 5,255 edges after A's last
record and 28 edges after the one-pixel lines stop. The earlier parts of the run pass there, and the last part
fails with three errors:

.. code-block:: text

   ERROR at 1931412.500 ns (clk edge 154513): IRQ_STATUS reads 00000008 21 edges after the transfer of the swath's last record (record 280 of the run), swath_done not set
   ERROR at 1931431.250 ns (clk edge 154514): irq is 0 25 edges after the transfer of the swath's last record (record 280 of the run)
   ERROR at 2001537.500 ns (clk edge 160123): STATUS[16] reads 0 13 edges after the transfer of the swath's last record (record 280 of the run), 654 such reads, where every read from 8 edges on must show the swath complete

A copy of the RTL of 287c6fb in which swath ends do not clear STATUS[16], not kept, fails the flag trials and also
the last part, with the read 23 edges after A's last pixel and the not-early rule:

.. code-block:: text

   ERROR at 1920512.500 ns (clk edge 153641): read of 1c: 00010006, expected 00000000 under mask 00010000
   ERROR at 2001537.500 ns (clk edge 160123): STATUS[16] reads 1 31 edges after the swath's last pixel, before its 200 records can have been read

The results below come from the RTL before 287c6fb.

The RTL moved from e81428f to ff3eafe while these cases were written, so we ran them on both. On the RTL of commit
ff3eafe, all twelve runs pass the sign-off bench check in run tbi-3 (main at 23333df, whose RTL is that of ff3eafe),
which records ``line_cycles`` 2,048 from the gaps run. All twelve take about 11 s of processor time together
(``rtl_simulation_s`` 11.36). On a work tree of commit e81428f with the same bench and cases (run tbi-e81-2), eleven
runs pass and the swaths run fails in its flag trials. Before those trials were added, the bench and cases of
268f458 passed on both (runs tbh-full-3 and tbh-e81-1). On both, no line of any run sees a cycle of back-pressure.
In the labels run both MIN_AREA writes take effect 269 ``clk`` edges after the mark, COUNT_RECORDS then reads 222
and 111, and the IRQ_ENABLE write and the STATUS read ahead of the second take 7 and 15 edges (tbi-3 and
tbh-full-3).

The flag trials of the swaths run (section Swath-complete flag) give these reads of STATUS bit 16, counted in
``clk`` edges from the last pixel:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - trials
     - e81428f (tbi-e81-2)
     - ff3eafe (tbi-3)
   * - lone swath end, bit 16 reads 0 at
     - edges 3 to 13
     - edge 13
   * - five-pixel swath behind S, bit 16 reads 0 at
     - edges −2 to 8
     - edges 8 and 13
   * - outcome
     - fails, two errors
     - passes

On e81428f the flag is cleared three edges after the transfer, at the input stage, as early as the line counters
count. S then completes 9 edges after the short swath's last pixel and sets the flag, which reads 1 from then on,
so the short swath's end never clears it. The run ends with two errors:

.. code-block:: text

   lone swath end: STATUS[16] reads 0 3 edges after its last pixel, before the pixel can reach the labeler
   five-pixel swath: STATUS[16] reads 1 at every edge from 9 to 56 after its last pixel, so its end never cleared it

On ff3eafe a swath end clears the flag at edge 13 and its completion sets it one edge later. Behind the short swath
the flag falls at edge 8 for S and again at edge 13 for the short swath, and the ninth trial of each kind reads the
same values as the first. COUNT_RECORDS reads 18 after the trials, and STATUS reads the flag set with the queue
empty. We saw the other rules fail on ff3eafe with changed programs, run with the bench alone and not kept:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - change to the flag trials
     - messages
   * - gaps of 0 to 7 cycles ahead of the trials (0 and 1 start a line at the same edge)
     - STATUS[16] was not read at 16 of the edges in the window
   * - one more lone trial, whose S closes a defect at its own end
     - STATUS[16] read 1 and 0 in two trials, 16 edges after the swath's last pixel; lone swath end: STATUS[16]
       falls again 16 edges after its last pixel
   * - the lone trials end S with ``pix_eol`` instead of ``pix_eos``
     - lone swath end: STATUS[16] never reads 0 inside the window
   * - every S closes 60 defects at its own end
     - lone swath end: STATUS[16] does not read 1 again inside the window; five-pixel swath: STATUS[16] does not
       read 1 at the end of the window
   * - the five-pixel trials timed from column 3 of the short swath
     - five-pixel swath: STATUS[16] reads 1 13 edges after its last pixel, where a lone swath end has cleared it

We copied the bench, the generator, the cases and ``design.json`` into a work tree of commit fdb5637 and ran the
sign-off bench check there (run tbh-fdb-2). Nine runs pass, the last case of the axi_reset run among them, and the
gaps, events and labels runs fail:

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - case
     - fdb5637 (tbh-fdb-2)
     - e81428f and ff3eafe
   * - gaps, full line 7 behind lines 5 and 6 of 1 and 1 pixels
     - 2,285 cycles
     - 2,048 cycles
   * - the same behind 1 and 24, 24 and 1, 24 and 24, 100 and 100, 4 and 8 pixels
     - 2,251, 2,262, 2,239, 2,087, 2,267
     - 2,048 each
   * - gaps, full line behind two, three or eight one-pixel lines
     - 2,070 each
     - 2,048 each
   * - gaps, full line behind one one-pixel line, or one line of 2, 6 or 11 pixels
     - 2,059, 2,058, 2,054, 2,049 (within the limit)
     - 2,048 each
   * - gaps, ``line_cycles``
     - 2,285 (in the log of the failing run)
     - 2,048
   * - events, one-pixel lines in consecutive cycles
     - every line after the third waits 11 cycles, and the counts and flag come out wrong
     - taken at once, counts and flag exact
   * - labels, MIN_AREA write after 200 closures
     - response 7 and 23 edges after the mark, COUNT_RECORDS 0 and 5
     - 269 edges each, 222 and 111

On fdb5637 the gaps run still receives all 5,341 records exactly, so it fails on line acceptance alone. In the
labels run the early response lets the short lines behind the closing line take the new MIN_AREA, so records are
lost, and the run stops at its tenth error in the first trial. The figures of the four gaps cases within the limit
and of the second MIN_AREA trial come from a copy of the bench that prints every line with back-pressure and does
not stop at ten errors, run on fdb5637 and not kept. With a group for each line end, the labels run also fails on
e81428f, where the record of the column-0 defect arrives ahead of the 20 closed one line end earlier. The gaps
cases with 200 closures pass that way, because their labels rise from one line end to the next.

On the RTL frozen at beb0778 the trials of the earlier bench (run bench-1) fail: the line acceptance check finds up
to 225 cycles of back-pressure on one full line (``line_cycles`` 2,273 in the log), the swath restarts stop at the
assertion on the set number in ``ddp_score``, the swath-ending bins of one or two pixels lose all 11 records, and
the MIN_AREA trials queue 18, 18, 0 and 21 records against 39, 200, 120 and 0.

The measured latency from the pixel port to COUNT_LINES, COUNT_MARKER and the marker_error flag of a single line is
2 ``clk`` edges (run tbh-full-3). Of the first seven AXI resets, the line used the defaults after resets 1, 2, 6 and
7 and the old settings after 3, 4 and 5, which includes a line whose first pixel was taken at the very edge at which
the settings cleared.

In run tbk-4 (commit 10dd317 with this bench and these cases) the sign-off coverage check reaches 99.65% of lines
(1,713 of 1,719) and 97.66% of branches (627 of 642), and the bench check passes 16 of 16 items. In run tbj-1
(commit 15de758, the RTL of 287c6fb with the fourteen runs of that commit) the coverage check
reaches 99.65% of lines (1,718 of 1,724) and 97.66% of branches (627 of 642). The swath done logic of 287c6fb added
points, and as many stay uncovered as before, 6 lines and 15 branches. On ff3eafe it reached 99.6% of lines (1,704
of 1,710) and 97.6% of branches (621 of 636) in runs tbh-full-3 and tbi-3, and the same points stayed uncovered on
e81428f (run tbh-full). The input stage lost its skid register in e81428f, so there are fewer points than in run
func-1 (1,717 lines and 639 branches). Apart from the synchronizer's test-mode arm (``test_mode`` stays 0), the
branches left in tbi-3 are saturation and range arms that no scene drives: in the factor (mantissas, 22-bit
products, Σᵢⱼ′ below its range, the state mean at its limits), the multiplier's negative limit, a negative square
saturated at the hand-over, a negative residual that clips, the reciprocal's upper range, and in the merge stage the
third history register and the saturated feature sum. The third history register serves a pixel read of a label
written three decisions earlier, with writes of other labels in the two decisions between. Three run ends in
consecutive decisions are the last pixel of a line, a one-pixel line and column 0 of the line after it. The last two
carry one label, and the fourth decision reads only from those two lines, so one-pixel lines in consecutive cycles
do not reach the register either. This comes from reading the RTL, not from a proof.

The sign-off mutant check on commit 10dd317 with this bench and these cases (run tbk-4) catches 27 of 30 mutants
over all modules and 15 of 20 in control logic, against bars of 26 and 14, that is 90% and 75% (13 more set aside by
rule, and 2 over all modules and 2 in control logic proved equivalent). Its eight survivors are the seven of tbi-3
below and ``live_any`` stuck at 0 in ``records_pending``, which the table answers with the others. The check on
commit 15de758 (the RTL of 287c6fb, with the fourteen runs of that commit) caught 28 of 30 and 14 of 20 (run tbj-1).
One of its survivors lay in the line-end condition of ``swath_old``, which commit e22fa77 removed when the swath
done event came to follow marks on the swath's own labels.

On the RTL of commit ff3eafe the check caught 28 of 30 mutants over all modules and 15 of 20 in control logic (run
tbi-3, 13 more set aside by rule and 4 proved equivalent). Run tbh-full-3, without the flag trials of the swaths
run, gave the same figures. Before the last case of the axi_reset run, ``min_area_owed`` stuck at 0 survived on
ff3eafe (run tbh-full-2, 27 of 30 and 15 of 20), and the check on e81428f caught 28 of 30 and 15 of 20 (run
tbh-full). The seven survivors of tbi-3 and tbh-full-3 are the same and all of kinds answered below: ``n != 0`` in
the fold decision, bit 18 of the ``term_high`` constant, ``wr_select`` of the d² sum memory's merge stage,
``clip_delay`` without reset, ``label != 8'd255`` in the run-end write enable, and the EXCL_THRESHOLD and FORGET
copies in ``ddp_pixel_in`` taken in every cycle. Of these, only ``ddp_pixel_in`` changed after fdb5637, and its copy
is still taken at the edge at which the line's first pixel leaves the input register, which is the value that S1
takes one edge later. The run func-1 (RTL of fdb5637, cases of commit d72b0eb) caught 27 of 30 and 15 of 20. The
runs answer the survivors of that and earlier checks as follows:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutant that survived before
     - answer
   * - bit 2 of the exclusion carry vector stuck at 1 (``ddp_score``)
     - Caught by the noise run. Its swath with two-bit noise puts about 300 pixels one LSB of d² under
       EXCL_THRESHOLD, and an error of 4 in R excludes some of them.
   * - bit 1 of the saturation position in multiplier 0 stuck at 0, and bit 0 of its width register stuck at 0
     - Caught by the background run. The step of 2,100 LSB gives a coarse mean offset above 2¹⁵ and a spread
       product above a quarter of its range in the forced fold.
   * - bit 0 of the fold weight stuck at 0 for counts up to 11
     - Caught by the noise run. Only 3, 5 and 6 have odd weights in that range, and the swath with retain_min 1
       folds many such bins.
   * - ``live_any`` stuck at 0 in ``records_pending`` (``ddp_label``)
     - Cannot be caught at the ports. The labels run caught it through the swath done event until commit e22fa77,
       whose event follows the marked labels and no longer reads ``records_pending``. The term decides only in the
       cycle after a line end that closes live labels while no label is held, and from the next cycle the held
       labels keep ``records_pending`` high. In that cycle ``line_end_taken`` is high, and the count of line ends in
       flight still holds the line end, because ``line_end_taken`` lowers it only at the next edge. The register
       block sees ``records_pending`` only through ``min_area_hold``, beside ``line_end_pending``, and the clock
       enable sees it beside ``line_end_taken``, so both follow the design at every edge. A copy of the RTL that ran
       the mutant's register beside the design's, not kept, found the two apart in 2,263 cycles of the twelve runs
       and never with either of those signals low. The mutant applied by hand to a copy passes all twelve runs and
       prints the same lines as the design. The last part of the labels run was built for this case and sees the
       gap when the count releases a line end one cycle earlier (section MIN_AREA write after a lone line end).
       This comes from reading the RTL, not from a proof.
   * - COUNT_RECORDS kept counting past 65,535
     - Caught by the overflow run with 65,920 records.
   * - ``n != 0`` stuck at 1 in the fold decision for the count with the pixel
     - Cannot be caught. That count is the count before the pixel plus one, so it lies in 1 to 33. Fully excluded
       bins with retain_min 0, which use the other count, are in the background run.
   * - bit 18 of the constant that clears ``term_high`` at a swath's first pixel
     - Cannot be caught at the ports. The first pixel of a swath is scored with the start-up set, which has no
       folds, so it is neither excluded nor detected, and the labeler reads d² only for detected pixels. The swaths
       run now opens a swath on a defect all the same.
   * - ``clip_delay`` without reset
     - Cannot be caught at the ports. The stale bits leave the pipeline beside pixels whose valid bits the reset
       cleared. The core reset in the core_reset run now falls while clipped pixels are in flight.
   * - the EXCL_THRESHOLD and FORGET copies in ``ddp_pixel_in`` taken in every cycle
     - Cannot be seen at the ports. S1 takes the copy only while a line's first pixel is in S0, and in that cycle
       the copy holds the value of the edge at which that pixel left the input register, however often it is
       taken otherwise. The AXI-reset cases move a settings change across 1 to 17 cycles around line starts. We
       did not add a sweep of register writes across those cycles.
   * - ``s1_valid`` stuck at 0 where the early decision enable picks the line end (``eol_next`` in
       ``ddp_label``)
     - Caught by the gaps run. When the input stage holds a pixel with nothing behind it, the enable then looks
       at the line end of the decision stage, which after a line end still belongs to the old line. Column 0 of
       the next line is decided before column 1 arrives, its run end is judged from its own detect bit, which
       the input stage still holds, and a defect alone at column 0 is never written to the feature memories.
       The gaps run now gives such a defect on three lines and holds column 1 back by 1, 2 and 40 cycles.
   * - the second-found flag of the free-label tree inverted at its node for codes 148 to 151 (``free_pair``
       in ``ddp_label``)
     - Caught by the labels run. The flag reaches the design only through the second lowest free code, which is
       used only when allocations fall in consecutive decisions, as at the last pixel of one line and the first
       of the next. With codes 1 to 160 in use, the mutant reports code 151 as the second free code, so the
       second allocation takes the code of a live defect. That defect's record then comes out wrong and the
       record of the single pixel never arrives. The labels run now has this case in its last swath.
   * - ``wr_select`` of the d² sum memory's merge stage stuck at 1 (``ddp_label_merge``)
     - Cannot be caught at the ports. The write address and data registers change only together, at a real
       write, and the macro stores that pair at the next edge. Every extra write stores again the word that the
       addressed location already holds, and after a core reset it writes 0 to word 0, which no code reads. On
       silicon the extra writes would meet reads of the last label written at the same edge, which the
       macro does not allow. The kit's model only prints a warning (78 times in the labels run) and returns the
       same data.
   * - ``label != 8'd255`` stuck at 1 in the run-end write enable (``write`` in ``ddp_label``)
     - Cannot be caught at the ports. The mutant adds a write to word 255 of the four feature memories at the
       end of every run without a label. Feature reads address a label from 1 to 254 only, so word 255 is never
       read. The extra write also takes a slot in the recent-write bypass and moves the merge stages' history
       registers along, but both follow the same enable, so every bypassed read still finds its own word. In
       the labels run 135 runs end without a label, and the mutant survives them.
   * - ``min_area_owed`` stuck at 0 (``ddp_regs``)
     - Caught by the axi_reset run. The flag carries the default MIN_AREA to the core when an AXI reset ends while
       the labeler still has records to read, and the mutant keeps the old value there until the next MIN_AREA
       write. The axi_reset run now ends with such a reset, and the mutant drops the 10 one-pixel defects that
       close at the end of the second line after it.

The answers that say a mutant cannot be caught come from reading the RTL around it, not from a proof. A counted
entry was checked by raising its count by one, which fails at the record after the window.

To see the checks fail, we built the bench around a shell that changes the real top's ports:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - fault at the ports
     - first message
   * - one bit of the third record inverted
     - record 3 does not match
   * - the fifth record taken without ``rec_valid``
     - record 12 does not match
   * - ``rec_valid`` cleared straight from ``rst_n``
     - a port output changed 3.125 ns after the last clk edge
   * - ``pix_ready`` forced high in core reset
     - pix_ready is not 0 during core reset
   * - COUNT_LINES read one high
     - read of 34: 00000011, expected 00000010
   * - ``pix_ready`` stuck low after 5,000 pixels
     - record 1 does not match (then the watchdog)

Limits
------

- The settings rule for an AXI reset assumes that the first pixel of a line leaves the input register one edge
  after its transfer, as the interface chapter states.
- Which set a close line end joins depends on the labeler's read timing, which the bench cannot see. The groups of
  the generator's bound may therefore be larger than the sets, and the order inside them is not checked.
- The program waits for a MIN_AREA write's response before it queues the next line, so no line starts within a
  few edges of the response, where the settings rule alone decides which value it gets. The response's edge is
  bounded only in the labels run.
- In the random-stalls part of the gaps run, the scene places a defect on line 14, but that part draws lines 6
  to 11 only, so that defect is never drawn.
- Record fields come from one model that the labeler's author wrote. A fault shared by the model and the RTL passes.
- COUNT_DROPPED, COUNT_EXHAUSTED and COUNT_FORCED stop at 65,535, and no run reaches that. COUNT_RECORDS
  saturation and the y_min wrap at 4,096 lines are tested in the overflow run, and COUNT_LINES and COUNT_MARKER
  saturation in the events run.
- In the overflow run, the 65,216 records closed at the ends of lines 8 to 4,083 of the long swath (counted from
  0) are counted but not compared.
- Scan shift and test mode are not exercised here. ``scan_en`` and ``test_mode`` stay 0. The scan shift
  simulation below covers shift mode on the gate-level netlist.
- The short swath of review row E2 closes nothing. A defect is detected at the 97th pixel of a swath at the
  earliest, and a swath that long ends far behind the completion of the swath before, which sets the flag 14 edges
  after that swath's last pixel in the flag trials (run tbi-3 on ff3eafe). No case can therefore hold a record of a
  swath that follows a complete one this closely, and the flag trials check the flag without one.
- The flag trials assume that every trial takes the same edges. The repeated trial checks this for one edge in
  eight.
- In a simulation without delays the reset synchronizer sees ``rst_n`` only at clock edges, so the 24 offsets of
  the reset sweep give the same edges. None of them lies in the setup and hold window of an edge, where the
  interface chapter lets every step come one edge later. They check the bench's edge count and the port rule at
  every phase of the pin, not the synchronizer's behaviour close to an edge.
- Which of B's records the full queue drops is not checked, only how many are missing against COUNT_DROPPED, and
  B's records form one group whose order is free.
- The trial behind a short last line counts the records queued as the transfers plus the level. This holds only
  while no queued record of the run has been lost, so the trial must not follow a core reset in its run. The level's
  extra record after a transfer comes from the labeler chapter, as the interface chapter does not state it.
- The kept program reads STATUS in one phase against the queue. The other seven were run only in copies of it.
- The AXI-reset cases vary only DETECT_THRESHOLD between the old settings and the defaults, because a change of
  the other settings would alter the background and every later record. Whole-register copies of the other
  settings are tested by writes that land between lines. The old MIN_AREA that line starts keep after an AXI reset
  is tested only in the last case of the axi_reset run, where no line starts while the labeler still reads.

Scan shift simulation
---------------------

``tests/scan/run.sh NETLIST [OUT]`` shifts patterns through the eight scan chains of a gate-level netlist written
from a placed or routed database (``scripts/write_netlist.tcl``). It ends with ``SCAN PASS``, or with ``SCAN FAIL``
and the reasons. A missing tool, file or cell model, a failed build, a time-out and a simulation without a result
all end in ``SCAN FAIL``.

The netlist runs in Verilator (``--binary --timing``). Yosys writes the cell models at run time from the functions in
the kit's tt Liberty. Their flip-flops sample through non-blocking assignments, so the clock buffers and gates in
front of a flip-flop cannot race its data in zero-delay simulation. The Liberty gives ``sdlclkp`` no function, and
``tests/scan/cells.v`` models it. The SRAMs use the kit's OpenRAM models.

The bench holds ``scan_en``, ``test_mode``, ``rst_n`` and ``aresetn`` at 1 and runs both clocks at 50 ns from random
flip-flop values. In each pass all eight chains take a flush of 0011 for L cycles, a pseudo-random stretch of
2L + 1 bits and a second flush, where L is twice the mean chain length. For each chain the bench looks for the delay
at which ``scan_out`` repeats ``scan_in`` bit for bit over the whole pass, and exactly one delay must match. In the
first pass both clocks rise together, as the tester drives them. In two more passes first ``clk`` and then ``aclk``
is 12.5 ns late. Only the lockup latch carries a bit from an ``aclk`` flip-flop to a ``clk`` one in both passes, so a
chain that changes clock without it loses or gains a bit.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - check
     - rule
   * - shift
     - in every pass, each chain repeats its whole pattern at exactly one delay
   * - coverage
     - the lengths add up to the scan flip-flops of the netlist, and the netlist has no other flip-flop
   * - balance
     - each length lies within 5% of the mean
   * - lockup
     - one ``dlxtn`` named ``scan_lockup_latch`` and no other latch outside the clock gates, and every chain keeps
       its length with either clock late
   * - SRAMs
     - the OpenRAM models report no read or write, so every chip select stays inactive in test mode

On the netlist of run place-5 the check failed. The chains held all 10,067 scan flip-flops, but 155 of the 167
``aclk`` flip-flops lay inside chains 4, 5 and 7, and those chains lost up to 12 bits with a clock late. The chain
stitching had compared the timer's names with the database's, which escape the brackets of a bus index (fixed in
commit 347be7d). On the netlist of run place-6 it passes in 133 s (128 s of it the Verilator build):

.. code-block:: text

   SCAN chain  length  clk late  aclk late
   SCAN     0    1258      1258       1258
   SCAN     2    1259      1259       1259
   SCAN chains hold 10067 flip-flops, the netlist 10067, a chain 1258.4 on average, skew 12.5 ns
   SCAN PASS

It was seen to fail on changed copies of a passing netlist: a chain cut at its 601st flip-flop, the scan inputs of
two flip-flops exchanged, the lockup latch bypassed, one SRAM chip select tied active, one flip-flop without scan
and the lockup latch renamed.

Its limits: the simulation has no delays, so the skew passes show only where a chain changes clock; Verilator has
two states; there is no reference chain order, so a consistent reordering passes; the clock gates' own enables are
not exercised, because ``scan_en`` holds every gate open.

Idle power ratio
----------------

The specification limits the standard-cell power in idle (clocks running, no pixels, bus quiet) to 15% of the
power at full load, clock tree included, with the testbench's activity. The sign-off power check measures one
window and does not judge the ratio, so ``scripts/idle_power.sh NETLIST SPEF [OUT]`` measures both windows of the
workload run. ``scripts/idle_power.sh --estimate ODB [OUT]`` estimates parasitics from placement instead, for use
before routing. The last line is ``IDLE POWER PASS ratio=R`` or ``IDLE POWER FAIL ratio=R``.

- Yosys writes cell models without delays from the typical Liberty, and ``scripts/idle_power_cells.v`` supplies the
  clock gate and the lockup latch. The SRAMs use the kit's models.
- Verilator builds the testbench with the netlist in place of the RTL and traces only the nets of ``ddp``.
- A first run of ``+test=workload`` must pass, and its ``FIGURE`` lines give the window edges. Verilator writes its
  SAIF only at the end of a run, so four more runs stop at the four edges, and ``scripts/idle_power_saif.py`` takes
  each window as the difference of two dumps.
- OpenROAD (``scripts/idle_power.tcl``) reads the typical Liberty (``tt_025C_1v80``), the netlist, ``sdc/ddp.sdc`` in
  mode ``func`` with propagated clocks, the SPEF and each window's activity, and sums the clock, sequential and
  combinational groups. The SRAMs form the macro group and are left out.

.. list-table::
   :header-rows: 1

   * - window
     - ``FIGURE`` lines
     - length
     - activity
   * - load
     - ``load_start_ns`` to ``load_end_ns``
     - 32,768 ``clk`` cycles
     - 16 lines back to back at one pixel per clock
   * - idle
     - ``idle_start_ns`` to ``idle_end_ns``
     - 4,000 ``clk`` cycles
     - clocks running, no pixels, bus quiet

The check fails when fewer than 90% of the pins carry activity in a window, when the two windows annotate different
pins, when the macro group differs from the SRAMs' own power, and when the ratio exceeds 0.15 (``IDLE_POWER_LIMIT``
sets another limit, which we use only to see the check fail). It was seen to fail with a limit of 0.010, with
activity whose instance names the netlist does not have (4.0% of pins annotated) and with a missing SPEF.

OpenROAD takes the activity of the ungated clock trunk, and of the clock pins of registers on it, from the SDC's
clocks rather than from the simulation, and that part is nearly all of the idle figure. The check therefore also
counts the toggles that the simulation gives in each window at the two clock pins, the roots of both trunks and the
clock pin of a free-running register-block flop (two a cycle are expected), and at the scoring pipeline's gate
output, which must run in the load window and stay still in idle. It fails when any of these is missing or wrong,
when a window's length differs from the ``FIGURE`` lines, and when the cell classes (clock network, sequential,
combinational, SRAM) do not add up to OpenROAD's own groups within 0.1%. A copy of the testbench that holds both
clocks low through the idle window gave the same ratio with the old check and fails with this one. Each window's
breakdown by class and by group (ungated trunk, unit gates, gated branches, registers on the trunk, register block,
pixel input registers) is printed, so that the figure can be checked (``runs/idle-power-route-1.rst``).

On the clock-tree database of run cts-8 with parasitics estimated from placement the ratio is 0.018 (1.954 mW
against 110.024 mW), in about 6 minutes. All 19 clock gates stay closed through the idle window, so the idle power is
the ungated trunk: 1.040 mW in the 44 clock buffers from the roots to the gates and the free flip-flops, 0.715 mW in
the 38 ``clkbuf_16`` delay buffers that the tree builder placed ahead of the gates, 0.181 mW in the 54 flip-flops and
the latch on ungated clocks, and 0.016 mW in the gates. The figure on the routed netlist is in the README.

Its limits: no delays, so glitches are not counted (they would add to the load window, so the ratio errs high);
only the typical corner; each window edge is the stop time of a run of its own and can gain or lose one clock edge.

