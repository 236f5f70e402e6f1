Ports and registers
===================

The detector has three links and a register interface. Pixels enter on the west edge on a valid/ready link at
``clk``, closed defects leave on the east edge as 64-bit records on a second valid/ready link at ``clk``, and a
32-bit AXI4-Lite slave on ``aclk`` holds the settings and reports events. Every input is registered next to its
pin and every output comes from a flop, so no path runs combinationally from an input port to an output port.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 8 58

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 80 MHz
   * - ``aclk``
     - in
     - 1
     -
     - register clock, 40 MHz, rising with every other rising edge of ``clk``
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, may change at any time
   * - ``aresetn``
     - in
     - 1
     -
     - AXI reset, active low, may change at any time
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs
   * - ``irq``
     - out
     - 1
     - ``aclk``
     - interrupt, active high level
   * - ``pix_valid``
     - in
     - 1
     - ``clk``
     - a pixel is offered
   * - ``pix_ready``
     - out
     - 1
     - ``clk``
     - the block takes the pixel offered
   * - ``pix_ch0``, ``pix_ch1``, ``pix_ch2``
     - in
     - 12 each
     - ``clk``
     - unsigned samples of the three collection channels
   * - ``pix_eol``
     - in
     - 1
     - ``clk``
     - last pixel of a line (column 2047)
   * - ``pix_eos``
     - in
     - 1
     - ``clk``
     - last pixel of a swath, and so also of a line
   * - ``rec_valid``
     - out
     - 1
     - ``clk``
     - a record is offered
   * - ``rec_ready``
     - in
     - 1
     - ``clk``
     - the receiver takes the record offered
   * - ``rec_data``
     - out
     - 64
     - ``clk``
     - defect record
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[7:0]``
     -
     -
     - ``aclk``
     - write address channel
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     -
     -
     - ``aclk``
     - write data channel
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     -
     -
     - ``aclk``
     - write response channel, ``bresp`` always 0 (OKAY)
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[7:0]``
     -
     -
     - ``aclk``
     - read address channel
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     -
     -
     - ``aclk``
     - read data channel, ``rresp`` always 0 (OKAY)

Clocks and resets
-----------------

Both clocks come from one source. The rising edge of ``aclk`` must coincide at the ports with every other rising
edge of ``clk``, and paths between the two domains are timed as synchronous paths with no synchronizer. In this
chapter a transfer happens at the rising edge of its clock at which both valid and ready are high.

Each reset passes a two-flop synchronizer in its own domain, so assertion and release both act at clock edges and
the clock must run while a reset is low. Counting the rising edges of the domain's clock after the reset pin
changes, for a change outside the setup and hold window of the first edge (inside it, every step below comes one
edge later):

- at the second edge the whole ``clk`` domain, its port flops included, is cleared (or released), so ``pix_ready``
  and ``rec_valid`` are 0 from the second ``clk`` edge after ``rst_n`` falls;
- at the third edge the whole ``aclk`` domain is cleared (or released), so ``irq`` and every AXI ready and valid
  output are 0 from the third ``aclk`` edge after ``aresetn`` falls;
- after release the ports of either domain work normally from the third edge on. The earliest transfer is at the
  fourth edge.

A reset pin must stay low for at least four cycles of its clock. A pixel transferred at or before the edge at which
``pix_ready`` falls and still inside the block is discarded, as is an AXI transfer at that edge of ``aclk``. In test
mode both synchronizers pass their reset pin straight through.

Pixel link
----------

A pixel is transferred when ``pix_valid`` and ``pix_ready`` are both high at a rising edge of ``clk``. The block can
take one pixel in every cycle. ``pix_ready`` is a flop that does not depend on ``pix_valid`` in the same cycle, and it
is high whenever the block is out of reset, including while the link is idle. The block applies no back-pressure,
so a line is taken in as many cycles as it has pixels, whatever came before it, and line ends may come in
consecutive cycles (lines of one pixel). A line of 2,048 pixels is taken in 2,048 cycles, within the limit of 2,064.
The data and markers are sampled only at a transfer, so they may change freely while ``pix_valid`` is low.
``pix_valid`` may fall without a transfer, and only transferred pixels count.

The block counts columns and lines itself. The column counter starts at 0 with the first pixel after a reset or a
line end, and the line counter starts at 0 with the first pixel after a reset or a swath end. A line ends at a pixel
that carries ``pix_eol`` or ``pix_eos``, or at column 2047 whatever its markers. The next pixel is column 0 of the
next line, and after ``pix_eos`` it is column 0 of line 0 of a new swath. The labeler treats the missing columns of a
short line as background.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - markers on the pixel
     - outcome
   * - ``pix_eol`` at column 2047
     - normal line end
   * - ``pix_eos`` at column 2047, with or without ``pix_eol``
     - normal line and swath end
   * - ``pix_eol`` or ``pix_eos`` at columns 0 to 2046
     - marker error, the line (and with ``pix_eos`` the swath) ends at this pixel
   * - neither marker at column 2047
     - marker error, the line ends at this pixel and the swath goes on
   * - neither marker at columns 0 to 2046
     - normal pixel

Every marker error adds one to COUNT_MARKER and sets IRQ_STATUS bit 3. Every line end, normal or not, adds one to
COUNT_LINES.

Record link
-----------

A record is transferred when ``rec_valid`` and ``rec_ready`` are both high at a rising edge of ``clk``. ``rec_valid``
and ``rec_data`` come from flops and hold their values until the transfer. A core reset clears ``rec_valid`` only, so
``rec_data`` keeps its last record, or an unknown value after power-up, while ``rec_valid`` is 0. The receiver may
hold ``rec_ready`` low for any time, because the queue behind the port absorbs 512 records and a record that closes
while the queue is full is dropped and counted, without stalling the pixel link. The record fields, the order of
records and the outcome of a record closing while the queue is full are given in the labeler chapter of the
specification.

Register interface
------------------

The slave follows AXI4-Lite with one transaction in flight per direction. Address bits [1:0] are ignored, so every
access reads or writes the whole word that contains its address. Reads of unmapped addresses return 0 and writes to
them are ignored, and every response is OKAY.

- The slave raises a ready only after it has seen the matching valid, so each address or data transfer takes at least
  two ``aclk`` cycles from valid. AW and W may come in either order or together.
- A write takes effect at the first ``aclk`` edge after the last of its address transfer, its data transfer and the
  transfer of the previous response, and for MIN_AREA after the labeler's wait (section Settings).
  ``s_axi_bvalid`` rises at that edge and stays high until ``s_axi_bready``.
- A read samples its register at the first ``aclk`` edge after the later of its address transfer and the transfer of
  the previous read data. ``s_axi_rvalid`` rises at that edge with the data and both stay until ``s_axi_rready``.
- Byte strobes select the bytes written. Bytes that hold no field are ignored.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 20 8 46 18

   * - address
     - name
     - access
     - fields
     - reset
   * - 0x00
     - EXCL_THRESHOLD
     - RW
     - [23:0] exclusion threshold on d², Q20.4
     - 0x000100 (16.0)
   * - 0x04
     - DETECT_THRESHOLD
     - RW
     - [23:0] detection threshold on d², Q20.4
     - 0x000190 (25.0)
   * - 0x08
     - FORGET
     - RW
     - [3:0] k, forgetting factor λ = 1 − 2\ :sup:`−k`, read back as written
     - 6
   * - 0x0C
     - MIN_AREA
     - RW
     - [9:0] defects with a smaller area are not queued
     - 1
   * - 0x10
     - FORCE_FOLD
     - RW
     - [7:0] run length R, [21:16] minimum retained pixels per bin
     - R = 8, retain = 16
   * - 0x14
     - IRQ_ENABLE
     - RW
     - [4:0] one enable per IRQ_STATUS flag
     - 0
   * - 0x18
     - IRQ_STATUS
     - R/W1C
     - [4:0] sticky flags, see below
     - 0
   * - 0x1C
     - STATUS
     - RO
     - [9:0] records in the queue (0 to 512), [16] swath complete
     - 0
   * - 0x20
     - COUNT_RECORDS
     - RO
     - [15:0] records queued
     - 0
   * - 0x24
     - COUNT_DROPPED
     - RO
     - [15:0] records dropped at a full queue
     - 0
   * - 0x28
     - COUNT_EXHAUSTED
     - RO
     - [15:0] detected pixels that got label code 255
     - 0
   * - 0x2C
     - COUNT_MARKER
     - RO
     - [15:0] marker errors
     - 0
   * - 0x30
     - COUNT_FORCED
     - RO
     - [15:0] forced folds
     - 0
   * - 0x34
     - COUNT_LINES
     - RO
     - [15:0] line ends
     - 0
   * - 0x38
     - COUNT_CLEAR
     - WO
     - [5:0] a 1 in bit i clears counter i (bit 0 COUNT_RECORDS to bit 5 COUNT_LINES), reads 0
     - 0

Unlisted bits read 0. The effect of FORGET values 0 and 13 to 15 is given in the background chapter of the
specification. MIN_AREA bits [9:8] are written with strobe 1, FORCE_FOLD bits [21:16] with strobe 2, and IRQ_STATUS
and COUNT_CLEAR with strobe 0.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - bit
     - IRQ_STATUS flag
     - set when
   * - 0
     - swath_done
     - all records of a swath have been queued
   * - 1
     - queue_overflow
     - a record was dropped at a full queue
   * - 2
     - label_exhausted
     - a detected pixel got label code 255
   * - 3
     - marker_error
     - a line ended with a marker error
   * - 4
     - forced_fold
     - a bin was folded without exclusion after R bins in a row went unfolded

The counters and flags live in the ``clk`` domain beside the events that drive them, so an event of one ``clk``
cycle is never missed. Each counter stops at 65,535. STATUS bit 16 is cleared at the twelfth ``clk`` edge after the
transfer of the pixel with ``pix_eos``, when that pixel reaches the labeler, and set when all records of that swath
have been queued, so it always describes the last swath that reached the labeler. It is 0 after a core reset. A
swath that reaches the labeler before the records of the swath before it have all been queued takes over that
swath's event, so STATUS bit 16 and IRQ_STATUS bit 0 are then set once, when the records of both have been queued.

``irq`` is high while any flag of IRQ_STATUS is set with its IRQ_ENABLE bit. It is registered on ``aclk`` and
follows a change of either register at the next ``aclk`` edge.

Settings
~~~~~~~~

The core takes a copy of EXCL_THRESHOLD, DETECT_THRESHOLD, FORGET, MIN_AREA and FORCE_FOLD when the first pixel of
a line leaves the input register, one ``clk`` edge after its transfer, and every unit uses that copy for the whole
line. A setting written in mid-line therefore takes effect at the next line start. A write takes effect at the edge
at which its ``s_axi_bvalid`` rises, and a line gets the new value if its first pixel is transferred at or after
that edge. A line whose first pixel was transferred earlier gets the old value. Each register is copied whole,
because it changes only at an ``aclk`` edge and the copy is taken at a ``clk`` edge on a timed path.

A write to MIN_AREA waits, with ``s_axi_bvalid`` low, while the labeler has a closed defect to read or a line end is
on its way from the input register to the labeler, and goes through at the first ``aclk`` edge at which neither
holds. A line end is on its way from the ``clk`` edge after its transfer to the twelfth edge after it. The labeler
keeps only two minimum areas for the defects it has still to read, and the wait keeps a third from reaching it. After
a line end that closes defects the wait lasts as long as their record reads, one per cycle with about one more for
each group of eight labels. They share the memories' read port with the pixel reads of the next line, which come
first, and end within a line of 2,048 pixels. A stream of lines shorter than about twelve pixels, or of short lines
that close defects, can make the wait longer. Reads go on during the wait. A write to another register that follows a
waiting MIN_AREA write waits behind it, because the slave takes one write at a time.

After an AXI reset the bus reads the default MIN_AREA at once, but the value that line starts take keeps the old
setting until the labeler has no closed defect to read and no line end in flight, and becomes the default then.

Commands
~~~~~~~~

A write to IRQ_STATUS or COUNT_CLEAR is carried into the ``clk`` domain and acts exactly once, at the ``clk`` edge
that follows the ``aclk`` edge at which its ``s_axi_bvalid`` rises. Writes of 0 bits and writes without strobe 0 have
no effect.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - a W1C of a flag and the event that sets it at the same ``clk`` edge
     - the flag stays set
   * - a counter clear and an event of that counter at the same ``clk`` edge
     - the counter reads 1
   * - a swath end and the completion of the previous swath at the same ``clk`` edge
     - STATUS bit 16 is cleared, because it describes the swath that just ended
   * - a read and a write of one register that take effect at the same ``aclk`` edge
     - the read returns the old value, and a read that samples at a later edge the new one
   * - a read of a counter or flag that changes at the ``clk`` edge between two ``aclk`` edges
     - the read returns the value the register holds just before the ``aclk`` edge at which ``s_axi_rvalid`` rises
   * - a setting changed in mid-line
     - the line keeps the copy taken at its start, and the next line start takes the new value
   * - a MIN_AREA write while the labeler has closed defects to read or a line end on its way
     - the write waits with ``s_axi_bvalid`` low until both are done; reads and the pixel link go on
   * - AW before W, W before AW, or both together
     - the same write, order free
   * - a read and a write in flight together
     - independent, except for the same-edge rule above
   * - a record closing while the queue is full
     - the record is dropped, COUNT_DROPPED and IRQ_STATUS bit 1 record it, and the queue and other records are
       unchanged; the labeler chapter of the specification gives the details
   * - a core reset during a pixel or record transfer
     - see below
   * - an AXI reset during a bus transfer
     - see below

Resets of one domain
--------------------

A core reset alone (``rst_n``) clears the pixel pipeline, the background statistics, the labels, the record queue,
the counters, IRQ_STATUS and STATUS. The registers on ``aclk`` keep their settings and the bus keeps working. During
the reset the counters, flags and queue level read 0, settings can be written and read, and W1C or COUNT_CLEAR writes
have no effect. ``pix_ready`` and ``rec_valid`` are 0 from the second ``clk`` edge after ``rst_n`` falls. Records
still in the queue are lost, and a record transferred at the edge at which ``rec_valid`` falls is complete. After
release the first pixel transferred is column 0 of line 0 of a new swath, and the start-up rules of the background
chapter apply. An event in the first cycle after the release is counted and flagged normally.

An AXI reset alone (``aresetn``) clears the bus state machines, the settings, IRQ_ENABLE and ``irq``, all at one
``aclk`` edge (the third after ``aresetn`` falls). The core keeps running. The line in progress keeps its copy and the
next line start takes the default settings, with MIN_AREA as section Settings gives. Counters, flags and the queue are kept. A write whose response has not
been taken, or a read whose data has not been taken, is lost and must be repeated after the reset. A command whose
``s_axi_bvalid`` rose before the reset has already acted. An access started in the first cycle after the release is
taken normally, with its ready at the third ``aclk`` edge after ``aresetn`` rises at the earliest.

Test ports
----------

In functional mode ``scan_en`` and ``test_mode`` are held at 0, and each ``scan_out`` follows the last flip-flop of
its chain. In scan shift both are 1 and ``scan_in[7:0]`` to ``scan_out[7:0]`` are eight chains at 20 MHz on both
clock ports. With ``test_mode`` high every SRAM chip select is inactive and the reset synchronizers pass ``rst_n``
and ``aresetn`` directly.
