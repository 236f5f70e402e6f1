Labeler and record queue
------------------------

``ddp_label`` groups detected pixels into 8-connected defects in one pass over the detection stream, keeps
their features in four per-label memories and closes a defect once a line passes without extending it. Each
closed defect leaves as one 64-bit record through ``ddp_record_queue`` to the ``rec_`` port. The pixel link
never waits for the record port, and the labeler never stalls the detection stream.

We keep one label code per pixel of the previous line in ``u_line_labels``. A pixel is decided when the next
pixel of its line has arrived (or when it is the last pixel of its line), so that the end of a run is known at
its last pixel. Runs of detected pixels collect their features in a merge stage beside each feature memory and
write them back once, at the end of the run.

Detection stream
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``sc_valid``
     - 1
     - one entry per pixel, at most one per cycle, never stalled
   * - ``sc_detect``
     - 1
     - the pixel is detected
   * - ``sc_d2``
     - 24
     - squared distance, Q20.4, saturating
   * - ``sc_col``
     - 11
     - column, 0 at the first pixel of every line
   * - ``sc_line``
     - 16
     - line index within the swath, wrapping at 65,536
   * - ``sc_eol``
     - 1
     - last pixel of a line
   * - ``sc_eos``
     - 1
     - last pixel of a swath, always with ``sc_eol``

Columns of a line arrive in order from 0. A line that ends early (a marker error) is short, and its missing
columns count as background, both for its own defects and as the previous line of the next one. The line after
an ``sc_eos`` and the first line after a core reset have no previous line. ``cfg_min_area`` is taken with the
first pixel of each line (``sc_col`` = 0) and applies to the records that close at the end of that line.

Label codes
~~~~~~~~~~~

Codes are 8 bits. Code 0 is background, codes 1 to 254 are labels and code 255 is a detected pixel that got no
label. Allocation always takes the lowest free label.

Labelling rules
~~~~~~~~~~~~~~~

For a detected pixel at column x the neighbours are the previous line's codes at x-1, x and x+1, each read
through the equivalence table (below), so that a neighbour is always a live label, 0 or 255. A run is a maximal
set of adjacent detected pixels in one line, and it carries one label R.

- At the first pixel of a run, R is the first label among the neighbours at x-1, x and x+1. If there is none, a
  new label is allocated. If no label is free, R is 255.
- At every pixel of a run, a neighbour at x+1 that is a label other than R joins the run. If R is a label, the
  newcomer's features are merged into the run and the newcomer is retired, with R surviving. If R is 255, the
  run takes the newcomer as its R (an acquisition) and nothing is retired.
- The pixel's code is R after these steps. A detected pixel with code 255 is counted (``ev_label_exhausted``).
- A run is marked incomplete when any of its pixels has code 255 or has a neighbour with code 255. The mark
  travels with the features into the record of the defect.
- A run without a label at its end leaves no features. Its pixels keep code 255 in the line memory, so a later
  run that touches them is marked incomplete.

Only the neighbour at x+1 is new at each pixel of a run, because the others were seen by the pixel before. At
the first pixel of a run the neighbours at x-1 and x+1 can be two different labels only when x itself has no
label, so a pixel causes at most one merge. Two merges are at least two decided pixels apart.

Merges and stale codes
~~~~~~~~~~~~~~~~~~~~~~

A merge leaves codes of the retired label in the line memory. In the arch case, defect B has arms at columns 10
and 30 and defect A lies between them at column 20. On line L column 10 is written with code B, then A's run
reaches B's right arm and one of the two is retired, so codes of the retired label stay in line L for line L+1
to read, whichever label survives. A plain equivalence table would form chains as merges repeat, and flattening
253 entries at a line end does not fit in the 16 spare cycles of a line.

We keep a 254-entry equivalence table in flip-flops, ``eq[i]``, that always points straight at a live label.
Allocating label N sets ``eq[N] = N``. A merge that retires P into R replaces every entry equal to P by R in one
cycle. An allocation and a merge are never decided in the same cycle, so every entry loads the same
registered value (N or R) and only its enable is its own. The table is applied to every code that comes out of
the line memory, and the three neighbour registers and the first eight codes of the previous line (held in
flip-flops, see below) follow each merge directly. The table is written one cycle after the merge, so the code
read in that cycle is redirected once more by the registered merge.

Label reuse
~~~~~~~~~~~

A label that is retired during line L, or whose defect closes at the end of line L, becomes free at the end of
line L+1. Its stale codes are then read for the last time, and the record of a closed defect has been read
from the feature memories. Every line end does the following in this order:

#. components that no pixel of the line extended are closed (at ``sc_eos``, every live component);
#. labels retired or closed one line end earlier become free;
#. labels retired or closed at this line end wait for the next one.

The free set grows only at line ends. A record read that is still pending at a line end holds its label back to
the line end after it. This happens only when a line is shorter than the reads of the previous line end, which
takes a marker error, and it changes the outcome only when labels run out. The reference model assumes that it
never happens.

Each label is in one of six states, held in three flags per label: ``owner`` (the label carries a component,
open or closed), ``touched`` (extended or retired on this line) and ``ending`` (on its way back to the free set).

.. list-table::
   :header-rows: 1

   * - state
     - owner, touched, ending
     - meaning
   * - free
     - 000
     - may be allocated
   * - live
     - 100
     - component in progress, not yet extended on this line
   * - seen
     - 110
     - component in progress, extended on this line
   * - retired
     - 011
     - merged into another label on this line
   * - waiting
     - 001
     - retired or closed, its record read, free at the next line end
   * - held
     - 101
     - closed, its record not yet read

Every flag is the same few gates for each label. An allocation or an extension sets ``owner`` and ``touched``,
a merge clears ``owner`` and sets the other two, and a record read clears ``owner``. A line end then clears
``touched`` and moves ``ending`` along, so that seen becomes live (held at ``sc_eos``), live becomes held,
retired becomes waiting and waiting becomes free, including the events of the same cycle.

Two registers hold the lowest and the second lowest free label, both found in one tree over the free labels
(and the waiting ones when a line end is decided). An allocation takes the first, and in the next cycle the
decision uses the second, so the decision only selects between registers.

The record reads look for held labels in groups of eight. A register holds the lowest group that has a held
label, found from the state one cycle earlier, and the read takes the lowest held label within that group. A
read moves its label from held to waiting one cycle after it is issued, from the registered read address, and
until then the label is masked from the search. Reads therefore run back to back within a group and lose one
cycle when they move to the next group. The closures of a line end reach the record reads one cycle after
the line end.

Features
~~~~~~~~

Each label has one 32-bit word in each feature memory, addressed by the label code. A word is written at the end
of every run of its label, before any read of it, so the memories need no clearing.

.. list-table::
   :header-rows: 1

   * - memory
     - bits
     - field
   * - ``u_feat_area``
     - [10:0]
     - area in pixels, saturating at 2,047
   * -
     - [26:11]
     - y_min, the earliest line of the defect (16 bits)
   * -
     - [27]
     - tall: at some write the defect spanned more than 64 lines
   * -
     - [28]
     - incomplete
   * - ``u_feat_bbox``
     - [10:0], [21:11]
     - x_min, x_max
   * -
     - [27:22]
     - bits [5:0] of the line of the last write
   * - ``u_feat_peak``
     - [23:0]
     - largest d\ :sup:`2`
   * - ``u_feat_sum``
     - [31:0]
     - sum of d\ :sup:`2` (Q20.4), saturating at 2\ :sup:`32` - 1

Merging takes the sum of areas and d\ :sup:`2` sums, the minimum and maximum of the columns, the larger peak and
the older y_min. Lines wrap, so "older" means the larger age, (line - y) mod 65,536, counted from the current
line. The tall bit is set at a write when the age of y_min exceeds 63. A live defect is written on every line
that it spans, so tall is set exactly when the defect's height exceeds 64 lines, and the last-line bits then
give the height of shorter defects without a 16-bit line in the bbox word.

Closure and records
~~~~~~~~~~~~~~~~~~~

At the end of a line, every live component that no pixel of the line extended is closed. At the end of a swath
(``sc_eos``) every live component is closed. The closed labels are read one per free cycle of the feature
memories' read ports, lowest label first, and each gives one record. A record whose area is below
``cfg_min_area`` (of the line at whose end it closed) is not queued. Records of one line end are queued in
ascending label order, which is an implementation choice: the specification leaves the order within one line
end free, and a testbench compares them as a set. Records of an earlier line end are queued first, except for line ends
that come while an older set is still being read (after lines shorter than the reads, which takes marker
errors). Those are served together in label order (section Close line ends).

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [63]
     - incomplete
   * - [62]
     - saturated: width, height, area or d\ :sup:`2` sum clipped
   * - [61:51]
     - x_min
   * - [50:44]
     - width - 1 = x_max - x_min, saturating at 127
   * - [43:32]
     - y_min mod 4,096
   * - [31:26]
     - height - 1, saturating at 63
   * - [25:16]
     - area, saturating at 1,023
   * - [15:8]
     - peak d\ :sup:`2`, e5m3 of its integer part (d\ :sup:`2` >> 4)
   * - [7:0]
     - sum of d\ :sup:`2`, e5m3 of its integer part

The e5m3 code of a value v is v itself for v < 8. Otherwise, with p the index of the most significant bit of v,
it is ((p - 2) << 3) | v[p-1:p-3], truncated. Height - 1 is 63 with the saturated bit when tall is set, and
(last line - y_min) mod 64 otherwise. The d\ :sup:`2` sum counts as clipped when it reads 2\ :sup:`32` - 1. A
swath's last line closes at its last pixel, so its defects are queued without waiting for more pixels (review
case R3).

The labeler pulses ``ev_swath_done`` once all records of a swath (those closed at its ``sc_eos`` and every
earlier one) have been handed to the queue, in the cycle after the last one. Records that the queue drops
count as handed over, and so do records below the minimum area. ``ddp_events`` sets STATUS[16] from this pulse.
The event waits for no record of the next swath's line ends, though some of them can be read first (section Close
line ends).

Exhaustion
~~~~~~~~~~

A run that finds no free label gets code 255. Labels closed or retired at a line end stay taken until the next
line end, also across a swath end. After a swath that ends with 254 live defects, every run of the next swath's
first line therefore gets code 255. Each 255 pixel is counted, the pixel link never waits, and the features of
every labelled defect stay exact. A defect that touches a 255 pixel is reported with the incomplete bit, and the
255 pixels that never meet a label are lost. A run that starts without a label and later meets one keeps its
earlier pixels in its features (review case R8).

Line memory
~~~~~~~~~~~

``u_line_labels`` holds one line of codes, four to a word, and uses port 0 only. Each line is written in place
over the previous one, because the word for columns 4g to 4g+3 of the previous line is read about eight pixels
before the current line writes it. That is one read and one write every four pixels, 1,024 accesses in a line of
2,048 cycles. Writes take the port first.

The code at x+2 is picked from the two read words when pixel x enters the labeler, looked up in the
equivalence table while the pixel waits in the input stage and held in a register until the decision, where
the merge of that cycle redirects it. The read of columns 4g+8 to 4g+11 is therefore issued at the decision of
column 4g, and its data is captured in the cycle before column 4g+6 can arrive. This has no margin. The read
never waits, because writes fall on columns 4g+3 and on line ends, where no read is asked for.

The first eight codes of a line are also kept in flip-flops, where merges redirect them. The next line takes
its first three codes from them, so its first memory read (columns 8 to 11) is needed only five decisions after
the line end and a line of any length can follow another. Codes beyond the previous line's last column read as
background.

Feature memory pipeline
~~~~~~~~~~~~~~~~~~~~~~~

Every decided pixel makes at most one feature read, on port 1 of all four memories at once with the same
address. It reads the run's label at the start of a run, or a newcomer at a merge. When the next pixel starts a
run and the current pixel (background) already shows its label, the read is issued one pixel early, so the start
of a run never needs two reads. A run writes its label's four words once, at its end, on port 0.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - c
     - decision; read address registered
   * - c+1
     - macro takes the address at the edge that ends the cycle
   * - c+2
     - read data after the falling edge, captured in the wrapper at the edge that ends the cycle
   * - c+3
     - merge stage: run accumulator, read data and pixel combined; write data registered
   * - c+4
     - macro takes the write at the edge that ends the cycle
   * - c+5
     - macro writes after the falling edge

A read decided at c sees every write decided at c-4 or earlier. Writes decided at c-3 to c-1 are not yet in the
macro, and a write decided at c-3 would meet the read at the same edge, which the macro does not allow. The
decision stage therefore keeps the labels of its last three writes. When a read matches one, no macro read is
issued and the merge stage takes the data from its own copy of that write (the write register or one of two
history registers). Three entries are enough because at most three writes fall in three cycles, which needs
one-pixel lines.

Each memory's merge stage sits at the memory's port-0 edge. Only the registered read data and the pixel's
d\ :sup:`2`, column and line cross to it, with the operation flags and the write label. Its longest path is
the read data through the bypass select and the three-input saturating d\ :sup:`2` sum into the write
register (section Timing).

Read port budget
~~~~~~~~~~~~~~~~

The pixel path has priority on port 1. A line has at most 1,024 runs and at most 253 merges (each merge
retires one of at most 254 labels in use), so it makes at most 1,277 reads in 2,048 cycles. The record reads of
up to 254 closed defects fit in the 771 cycles left, and a line's records are queued before the next line ends.

Close line ends
~~~~~~~~~~~~~~~

The closed defects of several line ends can wait to be read at once, in two sets. At a line end that finds no old
label and no old read in flight, every held label still to be read is marked old (flag ``old``), and the labels
that this line end closes form the newer set. The record reads take the old labels first. Each record is compared
with the minimum area of the line at whose end its defect closed: ``old_min_area`` for the old set and
``batch_min_area`` for the newer one, with a flag (``op_old``) that follows each read to the record.

When the newer set becomes old, its reads in flight become old reads too. A line end that comes while old
labels wait or their reads are in flight (``old_busy``) adds its closures to the newer set. This happens only after a line shorter than the reads of the line end before it, which takes a marker
error. Records of such line ends are queued together in label order. The pixel link is never held for the
labeler, so every line is accepted in as many cycles as it has pixels.

Joining the newer set is exact only if that set's minimum area is the one of the joining line end. The register
block therefore holds a MIN_AREA write while any closed defect waits to be read or is being read
(``closures_pending``) or a line end is on its way from ``ddp_pixel_in`` to the decision stage
(``line_end_pending``, a count of line ends in flight that ``line_end_taken`` decrements). When the write goes
through, every earlier line end has reached the labeler and been read, so the line ends of the old value form at
most one set and the new value opens the other. The next write waits until both are read. The register block keeps
the value that line starts take (``core_min_area``) apart from the register that the bus reads, and after an AXI
reset the default reaches the core under the same condition. A line end closes at
most 254 defects, read one per cycle with one extra cycle for each group of eight labels in the cycles that the
pixel reads leave (section Read port budget), so the wait after a line of 2,048 pixels ends within the next such
line.

``records_pending``, formed from the state registers, is high while any closed defect waits to be read. At a line
end it counts every label that was live before the line end, and it can stay high one cycle too long after the
last read or when the last pixel of a line extends the only such label.

The swath done event cannot follow the two sets. After a short last line of a swath, the labels that its end
closes can form the newer set while old labels are still read, and line ends of the next swath that come meanwhile
join that set, so its reads mix the two swaths in label order. The labeler therefore marks the swath's labels
(``swath_labels``). In the cycle in which the ``sc_eos`` pixel is decided, every label still owned after the events
of that cycle (allocations, merges and the read issued in it) belongs to the ended swath or an earlier one, and each
gets a mark, as do the record reads in flight (``swath_op``). The marks are copied from the owner flags in the next
cycle, which hold exactly that set, to keep them off the decision path. A record read clears its label's mark in the cycle in
which it takes the label, and carries the mark to the record stage. The event comes in the cycle after the last
marked read leaves the record stage, where its record is handed to the queue or falls below the minimum area. With
nothing marked it comes two cycles after the ``sc_eos`` decision. Records of the next swath's line ends that joined
the set can be read before the swath's last one, but nothing that the next swath adds later is waited for.

A later ``sc_eos`` marks every owned label again, so a swath whose records are still read when the next one ends
raises no event of its own and shares the later swath's event. Only when its last marked read leaves the record
stage in the cycle of the later ``sc_eos`` decision does its event still come, in the cycle in which STATUS[16] is
cleared for the later swath (interface chapter, concurrent requests). An assertion checks that every marked label is
still owned.

An assertion in ``ddp_label`` checks at every line end that joins the newer set that its minimum area is that
set's.

Record queue
~~~~~~~~~~~~

``ddp_record_queue`` stores records in ``u_queue_lo`` (bits 31:0) and ``u_queue_hi`` (bits 63:32), 512 words
each, on port 0. A record from the labeler is written in the next cycle. Reads use the cycles without a write and
fill the output register and one stage register, with at most two records in those registers and in flight
together. With ``rec_ready`` held high a full queue drains at one record every 2.5 cycles.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``lq_valid``, ``lq_data[63:0]``
     - in
     - one record, never refused
   * - ``rec_valid``, ``rec_data[63:0]``
     - out
     - registered; a record is transferred at a rising edge with ``rec_valid`` and ``rec_ready`` high
   * - ``rec_ready``
     - in
     - DMA ready
   * - ``queue_level[9:0]``
     - out
     - records held, 0 to 512, including the one on ``rec_data`` (STATUS[9:0])
   * - ``ev_record_queued``, ``ev_queue_drop``
     - out
     - one pulse per record taken or dropped

- The queue holds 512 records, counting the one presented on ``rec_data``. A record that arrives while 512 are
  held is dropped and counted, even if one leaves in the same cycle. Other records are not touched.
- ``rec_valid`` stays high with ``rec_data`` unchanged until the transfer.
- ``rec_ready`` is registered at its pin together with ``rec_valid``, and the queue counts a transfer from
  these two flip-flops, one cycle after it. ``queue_level`` therefore reads one record high for one cycle after
  each transfer, and the queue is full only while it reads 512 with no counted transfer waiting.
- ``rec_ready`` also enables the load of the output bank directly (``rec_valid``, ``rec_data`` and the bit
  that marks which stage entry was taken, 66 flip-flops). Under the valid/ready rule the record on ``rec_data``
  must change at the edge of its transfer, and a registered ready would see that edge one cycle late. No output
  stage can hide this, so this enable is the one input path that is not registered at the pin. It is one
  buffered enable from the pin.
- A core reset empties the queue. ``rec_valid`` and ``rec_data`` clear at the clock edge where the reset is
  seen, from the synchronizer's output, and stay 0 until it is released.

Reset and clock gating
~~~~~~~~~~~~~~~~~~~~~~

A core reset clears every register of both units except the equivalence table. All labels become free, and the
first line after the release has no previous line. The table is left as it is because an entry is written when its
label is allocated, before any code can refer to it, which lets it use enable flip-flops without a reset. The memories are not cleared: a feature word is written before it is read, the line memory
is read only within the previous line's length and the queue only below its write pointer.

``busy`` of the labeler is high while a pixel is in its pipeline or at its input, while closed defects wait, while
a line memory access or equivalence update is pending and while a record or event is on its way out. ``busy`` of
the queue is high while it holds a record or has one arriving. The top gates each unit's clock with it, so after
a swath's records are queued and sent both units stop.

Timing
~~~~~~

We synthesize each unit as the flow does (``read_slang``, hierarchy kept, ``-noabc`` with the Kogge-Stone
adders, the ABC area script at 12.5 ns), but map it to the ss 1.60 V 100 C library, with the SRAMs as black
boxes. OpenROAD then places it globally on a square floorplan at 35% utilization, runs ``repair_design``
and times it on estimated wires. The clock is 12.5 ns with 0.375 ns of setup uncertainty, a late derate of
1.05 and 1.10 on the SRAMs. Unit inputs come from a flip-flop at the clock edge, except ``rec_ready``, which
arrives 6.2 ns after it. The SRAM views are typical only, so every figure here is an estimate. The budget for a
path between registers is 10.0 ns of data arrival.

.. list-table::
   :header-rows: 1

   * - endpoint
     - arrival (ns)
   * - ``ahead`` (table lookup of the code at x+2)
     - 12.2
   * - ``lq_data`` (record from the feature read data)
     - 12.2
   * - label states
     - 11.4
   * - lowest free label registers
     - 11.3
   * - windows and first-code caches
     - 10.4
   * - record read group
     - 10.0
   * - line memory read scheduling (``read_group``, ``reads_owed``, ``lm_addr``)
     - 9.2
   * - merge stages (write and accumulator registers)
     - 9.4
   * - ``ddp_record_queue``, between registers
     - 5.1
   * - ``rec_ready`` to the output bank
     - 9.2

Fifteen register groups of ``ddp_label`` are still over the budget, most of them on the decision. The paths
run from the window registers through the label choice to the state of every label, and the placement spreads
the 254 labels over a large area, so wires and fan-out buffers take about half of each path. The ``lq_data``
path is mostly wire, because the placement puts the feature wrappers' read registers far from the record
register. The SRAM read
data reaches the wrapper registers 7.9 ns after the rising edge, because it is launched at the falling edge.

Area
~~~~

The same synthesis gives these counts, wrappers included.

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - flip-flops
   * - ``ddp_label``, total
     - 30,756
     - 4,252
   * - of which the four merge stages
     - 5,400
     - 470
   * - ``ddp_record_queue``
     - 1,315
     - 308

The equivalence table holds 2,032 of the labeler's flip-flops, and the label states 762. The table with its
lookup of the code at x+2 is the largest part, about 11,600 cells. The state flags, the tree for the two
lowest free labels and the group search for the record reads follow.

Verification
~~~~~~~~~~~~

The reference model is model/labeler.py, and tests/test_model_labeler.py checks it (106 checks) against a
separate flood-fill labelling of random images, arches, spirals and combs, and against hand-worked cases for
saturation, exhaustion, line wrap, short lines, reuse and the minimum area. A unit testbench of both units
behind their clock gates, driven through a pixel-port latency that obeys ``line_hold``, compared records and
events with the model in 15 cases: sparse and dense defects, the arch case with spirals and combs, more than 254
live components, swath ends with long idle gaps (R3), a full queue with the DMA stalled, short lines, random
stream gaps, random DMA stalls, a core reset mid-swath, saturation and line wrap, per-line minimum areas and three
random mixes. 14 cases match. The case with lines of 1 to 13 pixels under heavy exhaustion does not (2,693
exhausted pixels against the model's 2,553), because pending record reads delayed label reuse, as the section on
label reuse says. The testbench failed when the line memory read was moved one decision later and when the
output bank stopped marking the stage entry that it took, so both hazards are covered. The top-level testbench passes
with these units. The four-state simulation has not been run on them, and no timing was run after detailed
placement or with the SRAMs placed.
