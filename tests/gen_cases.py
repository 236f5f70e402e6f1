#!/usr/bin/env python3

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import background  # noqa: E402
import labeler  # noqa: E402

# OPCODES
OP_END = 0x00
OP_HEADER = 0x01
OP_LEVELS = 0x10
OP_NOISE = 0x11
OP_DEFECT = 0x12
OP_CLEAR_DEFECTS = 0x13
OP_LINES = 0x20
OP_GAP = 0x21
OP_STALLS = 0x22
OP_MARK = 0x23
OP_LINE_MARK = 0x24
OP_WAIT_SINK = 0x25
OP_FIGURE = 0x26
OP_SCENE_LINE = 0x27
OP_LINE_GAP = 0x28
OP_WRITE = 0x30
OP_READ = 0x31
OP_SINK = 0x32
OP_WAIT_MARK = 0x33
OP_WAIT_DRIVER = 0x34
OP_WAIT_RECORDS = 0x35
OP_WAIT_CYCLES = 0x36
OP_CORE_RESET = 0x37
OP_AXI_RESET = 0x38
OP_CHECK_IRQ = 0x39
OP_READ_WRITE = 0x3A
OP_BUS_DELAYS = 0x3B
OP_CALIBRATE = 0x3C
OP_RACE = 0x3D
OP_CORE_ASSERT = 0x3E
OP_CORE_RELEASE = 0x3F
OP_BOUND = 0x40
OP_POLL_FLAG = 0x41
OP_CHECK_FLAG = 0x42
OP_CORE_RESET_AT = 0x43
OP_SWATH_DONE = 0x44
OP_CHECK_DROPS = 0x45
OP_SWATH_QUEUED = 0x46

KIND_REQUIRED = 0
KIND_OLD = 1
KIND_DEFAULT = 2
KIND_OPTIONAL = 3
KIND_COUNT = 4
KIND_DROPPABLE = 5

FIGURES = {"load_start_ns": 1, "load_end_ns": 2, "idle_start_ns": 3, "idle_end_ns": 4, "line_cycles": 5}

LINE_PIXELS = 2048
CALIBRATION_TRIALS = 16
# Slack of the labeler's record reads over one read a cycle and one lost cycle for each group of eight labels
READ_SLACK = 16
HEADER = "// Written by tests/gen_cases.py from the reference models; do not edit."

# REGISTERS
EXCL_THRESHOLD = 0x00
DETECT_THRESHOLD = 0x04
FORGET = 0x08
MIN_AREA = 0x0C
FORCE_FOLD = 0x10
IRQ_ENABLE = 0x14
IRQ_STATUS = 0x18
STATUS = 0x1C
COUNT_RECORDS = 0x20
COUNT_DROPPED = 0x24
COUNT_EXHAUSTED = 0x28
COUNT_MARKER = 0x2C
COUNT_FORCED = 0x30
COUNT_LINES = 0x34
COUNT_CLEAR = 0x38

DEFAULTS = {
    EXCL_THRESHOLD: 0x000100,
    DETECT_THRESHOLD: 0x000190,
    FORGET: 6,
    MIN_AREA: 1,
    FORCE_FOLD: (16 << 16) | 8,
    IRQ_ENABLE: 0,
}
FIELDS = {
    EXCL_THRESHOLD: 0xFFFFFF,
    DETECT_THRESHOLD: 0xFFFFFF,
    FORGET: 0xF,
    MIN_AREA: 0x3FF,
    FORCE_FOLD: 0x3F00FF,
    IRQ_ENABLE: 0x1F,
}
SETTINGS = (EXCL_THRESHOLD, DETECT_THRESHOLD, FORGET, MIN_AREA, FORCE_FOLD)
COUNTERS = ("records", "dropped", "exhausted", "marker", "forced", "lines")
QUEUE_DEPTH = 512


# SCENE
def xorshift(state):
    state ^= (state << 13) & 0xFFFFFFFF
    state ^= state >> 17
    state ^= (state << 5) & 0xFFFFFFFF
    return state


class Defect:
    def __init__(self, line, height, column, width, amplitude, pitch, repeat, line_pitch, line_repeat):
        self.line = line
        self.height = height
        self.column = column
        self.width = width
        self.pitch = pitch
        self.repeat = repeat
        self.line_pitch = line_pitch
        self.line_repeat = line_repeat
        self.amplitude = tuple(amplitude)

    def words(self):
        return [self.line, self.height, self.column, self.width, self.pitch, self.repeat, self.line_pitch,
                self.line_repeat, *self.amplitude]

    def last_line(self):
        return self.line + self.line_pitch * (self.line_repeat - 1) + self.height

    def covers(self, line, column):
        rows = line - self.line
        if rows < 0 or rows // self.line_pitch >= self.line_repeat or rows % self.line_pitch >= self.height:
            return False
        offset = column - self.column
        return offset >= 0 and offset // self.pitch < self.repeat and offset % self.pitch < self.width


class Scene:
    """The bench's pixel synthesis, bit for bit."""

    def __init__(self):
        self.level_main = [0, 0, 0]
        self.level_alt = [0, 0, 0]
        self.alt_columns = 0
        self.seed = 1
        self.mask = [0, 0, 0]
        self.coupling = [0, 0, 0]
        self.defects = []

    def line(self, line, length):
        active = [defect for defect in self.defects if defect.line <= line < defect.last_line()]
        state = (self.seed ^ (line * 0x9E3779B9)) & 0xFFFFFFFF
        if state == 0:
            state = 1
        pixels = []
        for column in range(length):
            state = xorshift(state)
            noise = [state & 0x3FF & self.mask[0], (state >> 11) & 0x3FF & self.mask[1], (state >> 22) & 0x3FF & self.mask[2]]
            levels = self.level_alt if (self.alt_columns >> (column % 32)) & 1 else self.level_main
            value = [levels[channel] + noise[channel] for channel in range(3)]
            value[1] += (noise[0] * self.coupling[1]) >> 2
            value[2] += (noise[1] * self.coupling[2]) >> 2
            for defect in active:
                if defect.covers(line, column):
                    for channel in range(3):
                        value[channel] += defect.amplitude[channel]
            pixels.append(tuple(min(4095, channel) for channel in value))
        return pixels


# CASE
class Line:
    """One line as the bench drives it."""

    def __init__(self, index, pixels, eol, eos, settings):
        self.index = index  # the bench's scene line, which seeds noise and places defects
        self.pixels = pixels
        self.eol = eol
        self.eos = eos
        self.settings = settings  # registers in force when the line starts
        self.cut = None  # pixels taken before a core reset gave the line up
        self.reset_before = False  # a core reset falls before this line
        self.variant = None  # AXI reset number when the line may take the defaults instead
        self.axi_defaults = None


class Case:
    """A bench program, the scene it draws, and what the design must answer."""

    def __init__(self, name, kilocycles, description):
        self.name = name
        self.kilocycles = kilocycles
        self.description = description
        self.operations = []  # (opcode, argument, words, comment)
        self.scene = Scene()
        self.scene_line = 0
        self.lines = []
        self.registers = dict(DEFAULTS)
        self.settings_from = 0  # first line that a bus write reaches now, or None while lines may be running
        self.marks = {}
        self.next_mark = 1
        self.last_mark = None
        self.axi_resets = 0
        self.counts_from = {name: 0 for name in COUNTERS}  # first line of each counter's window, None when unknown
        self.flags_from = 0
        self.pending_variant = None
        self.reset_pending = False
        self.reset_lines = []
        self.stopped_sinks = []
        self.optional_windows = []
        self.droppable_windows = []
        self.count_windows = []
        self.same_batches = None
        self.held_writes = []
        self.claims = []
        self.drained = []  # lines queued only after every record before them has arrived

    def add(self, opcode, argument=0, words=(), comment=None):
        self.operations.append((opcode, argument, list(words), comment))

    # scene
    def levels(self, main, alt=None, alt_columns=0):
        alt = main if alt is None else alt
        self.scene.level_main = list(main)
        self.scene.level_alt = list(alt)
        self.scene.alt_columns = alt_columns
        self.add(OP_LEVELS, 0, [*main, *alt, alt_columns])

    def noise(self, seed, mask, coupling=(0, 0, 0)):
        self.scene.seed = seed
        self.scene.mask = list(mask)
        self.scene.coupling = list(coupling)
        self.add(OP_NOISE, 0, [seed, *mask, coupling[1], coupling[2]])

    def defect(self, line, height, column, width, amplitude, pitch=None, repeat=1, line_pitch=None, line_repeat=1):
        """A rectangle of width columns and height lines, repeated repeat times every pitch columns and
        line_repeat times every line_pitch lines."""
        item = Defect(line, height, column, width, amplitude, pitch or width, repeat, line_pitch or height, line_repeat)
        self.scene.defects.append(item)
        self.add(OP_DEFECT, 0, item.words())

    def clear_defects(self):
        self.scene.defects = []
        self.add(OP_CLEAR_DEFECTS)

    def set_scene_line(self, index):
        self.scene_line = index
        self.add(OP_SCENE_LINE, index)

    def new_line(self, length, eol, eos):
        settings = dict(self.registers)
        line = Line(self.scene_line, self.scene.line(self.scene_line, length), eol, eos, settings)
        self.scene_line += 1
        if self.reset_pending:
            line.reset_before = True
            self.reset_pending = False
        if self.pending_variant is not None:
            line.variant = self.pending_variant
            line.axi_defaults = dict(DEFAULTS)
            self.pending_variant = None
        self.lines.append(line)
        return line

    def drive(self, count, length=LINE_PIXELS, eol=True, eos_last=False, eos_every=False):
        """Queue count lines; returns their positions in self.lines."""
        flags = int(eol) | (int(eos_last) << 1) | (int(eos_every) << 2)
        first = len(self.lines)
        for number in range(count):
            self.new_line(length, eol, eos_every or (eos_last and number == count - 1))
        self.add(OP_LINES, count, [length, flags])
        self.settings_from = None
        return list(range(first, first + count))

    def gap(self, cycles):
        self.add(OP_GAP, cycles)

    def line_gap(self, column, cycles):
        self.add(OP_LINE_GAP, cycles, [column])

    def stalls(self, percent):
        self.add(OP_STALLS, percent)

    def line_mark(self, column):
        """A mark set when the given column of the next queued line is taken."""
        identifier = self.next_mark
        self.next_mark += 1
        self.marks[identifier] = (len(self.lines), column)
        self.add(OP_LINE_MARK, identifier, [column])
        return identifier

    def wait_sink(self, count):
        self.add(OP_WAIT_SINK, count)

    def figure(self, name):
        self.add(OP_FIGURE, FIGURES[name])

    # bus and control
    def write(self, address, data, strobe=0xF, quiet=False):
        """A register write. A setting may only be written where the bench knows which line it reaches first."""
        if address in SETTINGS and self.settings_from is None:
            raise ValueError(f"{self.name}: setting {address:#x} written while lines may be running")
        if address in FIELDS:
            value = self.registers[address]
            for byte in range(4):
                if (strobe >> byte) & 1:
                    value = (value & ~(0xFF << (8 * byte))) | (data & (0xFF << (8 * byte)))
            self.registers[address] = value & FIELDS[address]
            if address in SETTINGS:
                for line in self.lines[self.settings_from:]:
                    line.settings = dict(self.registers)
        elif address == COUNT_CLEAR and not quiet:
            raise ValueError("COUNT_CLEAR goes through clear_counters() or race()")
        self.add(OP_WRITE, 0, [address, data, strobe])

    def write_after_reads(self, address, data):
        """A MIN_AREA write at the mark on the last pixel of a line whose end closes defects. Its response waits
        for their record reads, so the lines already queued are under way before it takes effect, and the
        program waits for the response before it queues the next line, which takes the new value."""
        position, column = self.marks[self.last_mark]
        if address != MIN_AREA or column != len(self.lines[position].pixels) - 1:
            raise ValueError(f"{self.name}: a held write goes to MIN_AREA at the last pixel of a line")
        self.held_writes.append((position, len(self.lines)))
        self.settings_from = len(self.lines)
        self.write(address, data)

    def bound_next_access(self, mark, earliest, latest):
        """The next write or read must take effect between earliest and latest clk edges after the mark."""
        self.add(OP_BOUND, mark, [earliest, latest])

    def read(self, address, expected, mask=0xFFFFFFFF, alternative=None):
        """expected may be a number or a function of the case, evaluated once the models have run."""
        other = expected if alternative is None else alternative
        self.add(OP_READ, 0, [address, expected, mask, other])

    def poll_flag(self, lone, mark, delay, after):
        """Read STATUS back to back from delay clk edges on until after edges past the mark, and keep bit 16 in
        the map of a lone swath end (lone) or of the five-pixel swath."""
        self.add(OP_POLL_FLAG, 0 if lone else 1, [mark, delay, after])

    def check_flag(self, first, last):
        self.add(OP_CHECK_FLAG, 0, [first, last])

    def poll_swath_done(self, records, end, stop):
        """Read STATUS back to back until well past the stop mark. STATUS[16] must not read 1 before the swath end
        at the end mark can have reached the labeler and its records been read. Once the swath's last record has
        been transferred, STATUS[16], IRQ_STATUS bit 0 and irq must show the swath complete while the driver has
        not reached the stop mark. The swath's records close at the end of the marked line, and the bench finds
        the last of them behind every record of the run that comes before."""
        position, _column = self.marks[end]
        self.add(OP_SWATH_DONE, records, [end, stop, lambda case: case.records_ahead(position)])

    def poll_swath_queued(self, first, end, stop):
        """Read STATUS back to back from the end mark until well past the stop mark. The swath's records are the
        entries of the lines from first through the marked line. The bench finds the swath's last record in queue
        order from the rec_ port, and the read that first counts it as queued from the level and the transfers.
        STATUS[16] may differ from that read by one read interval, and no more."""
        position, _column = self.marks[end]
        self.add(OP_SWATH_QUEUED, lambda case: case.entries_between(first, position + 1), [end, stop,
                 lambda case: case.entries_between(0, first)])

    def claim(self, text, holds):
        """A property of the models' answer that the case relies on, checked once the models have run."""
        self.claims.append((text, holds))

    def read_register(self, address):
        self.read(address, self.registers[address])

    def read_write(self, address, data, old, mask=0xFFFFFFFF):
        if address in SETTINGS and self.settings_from is None:
            raise ValueError(f"{self.name}: setting {address:#x} written while lines may be running")
        self.add(OP_READ_WRITE, 0, [address, data, old, mask])
        self.registers[address] = data & FIELDS[address]
        if address in SETTINGS:
            for line in self.lines[self.settings_from:]:
                line.settings = dict(self.registers)

    def sink(self, percent):
        self.add(OP_SINK, percent)

    def bus_delays(self, percent):
        self.add(OP_BUS_DELAYS, percent)

    def wait_mark(self, identifier):
        self.add(OP_WAIT_MARK, identifier)
        line, column = self.marks[identifier]
        self.last_mark = identifier
        # A write issued at a mark early in a line lands long before the next line starts
        self.settings_from = line + 1 if column < 1900 else None

    def wait_driver(self):
        self.add(OP_WAIT_DRIVER)
        self.settings_from = len(self.lines)

    def wait_records(self, cycles=20000):
        """Wait until every record of the lines so far has arrived."""
        count = len(self.lines)
        self.drained.append(count)
        self.add(OP_WAIT_RECORDS, 0, [cycles])
        self.operations[-1] = (OP_WAIT_RECORDS, lambda case: case.records_through(count), [cycles], None)

    def wait_cycles(self, cycles):
        self.add(OP_WAIT_CYCLES, cycles)

    def settle(self):
        self.wait_driver()
        self.wait_records()
        self.wait_cycles(64)

    def core_reset(self, hold, steps=None):
        """A core reset while the line of the last line mark runs; that line is given up. The pin falls a quarter
        period after a clk edge, or steps 48ths of a period after it, and stays low through hold edges."""
        position, column = self.marks[self.last_mark]
        self.lines[position].cut = column + 1
        if position + 1 < len(self.lines):
            self.lines[position + 1].reset_before = True
        else:
            self.reset_pending = True
        if steps is None:
            self.add(OP_CORE_RESET, hold)
        else:
            self.add(OP_CORE_RESET_AT, hold, [steps])
        self.after_core_reset(position + 1)

    def core_assert(self, hold):
        """A core reset while the driver is idle; it stays low until core_release()."""
        self.add(OP_CORE_ASSERT, hold)
        self.reset_pending = True
        self.after_core_reset(len(self.lines))

    def core_release(self):
        self.add(OP_CORE_RELEASE)

    def after_core_reset(self, first_line):
        self.reset_lines.append(first_line)
        for name in COUNTERS:
            self.counts_from[name] = first_line
        self.flags_from = first_line

    def axi_reset(self, hold, pending=0):
        """An AXI reset at the last line mark. The next line to start may take either settings, by the rule
        the bench checks; the first write after the reset must restore the settings."""
        position, _column = self.marks[self.last_mark]
        self.axi_resets += 1
        if position + 1 < len(self.lines):
            line = self.lines[position + 1]
            line.variant = self.axi_resets
            line.axi_defaults = dict(DEFAULTS)
        else:
            self.pending_variant = self.axi_resets
        self.registers = {address: value if address not in SETTINGS and address != IRQ_ENABLE else DEFAULTS[address]
                          for address, value in self.registers.items()}
        self.settings_from = None
        self.add(OP_AXI_RESET, (pending << 16) | hold)

    def axi_reset_after_reads(self, hold):
        """An AXI reset at the mark on the last pixel of a line whose end closes defects, with every setting but
        MIN_AREA at its default. The full line queued next has started and keeps the old MIN_AREA. The core takes
        the default once the records are read, within that line, so the lines queued after it start with it."""
        position, column = self.marks[self.last_mark]
        if column != len(self.lines[position].pixels) - 1 or len(self.lines[position + 1].pixels) != LINE_PIXELS:
            raise ValueError(f"{self.name}: the reset goes at the last pixel of a line with a full line behind it")
        if any(self.registers[address] != DEFAULTS[address] for address in SETTINGS if address != MIN_AREA):
            raise ValueError(f"{self.name}: only MIN_AREA may differ from its default at this reset")
        self.axi_resets += 1
        self.registers = {address: value if address not in SETTINGS and address != IRQ_ENABLE else DEFAULTS[address]
                          for address, value in self.registers.items()}
        for line in self.lines[position + 2:]:
            line.settings = dict(self.registers)
        self.settings_from = None
        self.add(OP_AXI_RESET, hold)

    def check_irq(self, level):
        self.add(OP_CHECK_IRQ, level)

    def event_lines(self, count):
        for _number in range(count):
            self.new_line(1, True, False)

    def calibrate(self, address, mask):
        self.event_lines(CALIBRATION_TRIALS)
        self.add(OP_CALIBRATE, 0, [address, mask])
        self.settings_from = len(self.lines)
        self.counts_from["lines"] = None
        self.counts_from["marker"] = None
        self.flags_from = None

    def race(self, address, data, count, spacing, offset):
        self.event_lines(count)
        self.add(OP_RACE, 0, [address, data, count, spacing, offset])
        self.settings_from = len(self.lines)
        self.counts_from["lines"] = None
        self.counts_from["marker"] = None
        self.flags_from = None

    def clear_counters(self):
        """Clear every counter at a quiet point; the generator counts again from here."""
        self.write(COUNT_CLEAR, 0x3F, quiet=True)
        for name in COUNTERS:
            self.counts_from[name] = len(self.lines)

    def clear_flags(self):
        self.write(IRQ_STATUS, 0x1F)
        self.flags_from = len(self.lines)

    def check_counters(self):
        """Read every counter, expecting the model's events since each one's window began (settle first)."""
        end = len(self.lines)
        for offset, name in enumerate(COUNTERS):
            begin = self.counts_from[name]
            if begin is None:
                continue
            self.read(COUNT_RECORDS + 4 * offset, lambda case, name=name, begin=begin: case.count(name, begin, end), 0xFFFF)

    def check_flags(self):
        begin, end = self.flags_from, len(self.lines)
        if begin is None:
            raise ValueError("flags unknown; clear them first")
        self.read(IRQ_STATUS, lambda case: case.flags(begin, end))

    def check_status(self, level=0):
        begin = max([0] + self.reset_lines)
        end = len(self.lines)
        self.read(STATUS, lambda case: (case.swath_complete(begin, end) << 16) | level)

    def check_settings(self):
        for address in (*SETTINGS, IRQ_ENABLE):
            self.read_register(address)

    # models
    def model_input(self, choice=None):
        """Pixels, per-line settings and reset points for the models; choice names an AXI reset whose line takes
        the defaults."""
        pixels, background_settings, labeler_settings, resets = [], [], [], []
        self.line_first_pixel = []
        for line in self.lines:
            if line.reset_before:
                resets.append(len(pixels))
            self.line_first_pixel.append(len(pixels))
            settings = line.axi_defaults if (line.variant is not None and line.variant == choice) else line.settings
            background_settings.append({"excl": settings[EXCL_THRESHOLD], "detect": settings[DETECT_THRESHOLD],
                                        "forget": settings[FORGET], "retain_min": (settings[FORCE_FOLD] >> 16) & 0x3F,
                                        "run": settings[FORCE_FOLD] & 0xFF})
            labeler_settings.append({"min_area": settings[MIN_AREA]})
            taken = line.pixels if line.cut is None else line.pixels[:line.cut]
            for column, pixel in enumerate(taken):
                last = line.cut is None and column == len(line.pixels) - 1
                pixels.append((*pixel, int(last and line.eol), int(last and line.eos)))
        self.line_first_pixel.append(len(pixels))
        return pixels, background_settings, labeler_settings, resets

    def line_of_pixel(self, index):
        low, high = 0, len(self.lines)
        while high - low > 1:
            middle = (low + high) // 2
            if self.line_first_pixel[middle] <= index:
                low = middle
            else:
                high = middle
        return low

    def run_models(self, choice=None):
        pixels, background_settings, labeler_settings, resets = self.model_input(choice)
        scored = background.run(pixels, background_settings, resets)
        stream = labeler.detection_stream(pixels, scored, resets)
        labelled = labeler.run(stream, labeler_settings, resets, trace=True)
        return pixels, scored, labelled

    def evaluate(self):
        pixels, scored, labelled = self.run_models()
        self.pixels, self.scored, self.labelled = pixels, scored, labelled
        self.events = {name: [0] * len(self.lines) for name in COUNTERS}
        self.eos_lines = [index for index, line in enumerate(self.lines) if line.eos and line.cut is None]
        for index in scored["forced"]:
            self.events["forced"][self.line_of_pixel(index)] += 1
        for index, line in enumerate(self.lines):
            if line.cut is not None:
                continue
            self.events["lines"][index] += 1
            length = len(line.pixels)
            last = length - 1
            if length < LINE_PIXELS:
                self.events["marker"][index] += int(line.eol or line.eos)
            elif not (line.eol or line.eos):
                self.events["marker"][index] += 1
        # lines the labeler closed, in its own numbering of lines, map one to one onto self.lines
        codes = labelled["codes"]
        ended = [index for index, line in enumerate(self.lines) if line.cut is None]
        if len(codes) != len(ended):
            raise AssertionError(f"{self.name}: labeler saw {len(codes)} line ends, the case has {len(ended)}")
        self.detected = [0] * len(self.lines)
        for index, line_codes in zip(ended, codes):
            self.events["exhausted"][index] += sum(1 for code in line_codes if code == labeler.UNLABELED)
            self.detected[index] = sum(1 for code in line_codes if code)
        self.batches = []
        epoch = 0
        reset_lines = set(self.reset_lines)
        epochs = []
        for index in range(len(self.lines)):
            if index in reset_lines:
                epoch += 1
            epochs.append(epoch)
        self.line_epochs = epochs
        for batch in labelled["batches"]:
            self.batches.append({"line": batch["line"], "records": list(batch["records"]), "epoch": epochs[batch["line"]],
                                 "kinds": [KIND_REQUIRED] * len(batch["records"]), "selectors": [0] * len(batch["records"]),
                                 "reads": len(batch["records"]) + len(batch["filtered"])})
        for position, end in self.held_writes:
            reads = sum(batch["reads"] for batch in self.batches if batch["line"] == position)
            queued = sum(len(line.pixels) for line in self.lines[position + 1:end])
            if reads <= queued:
                raise AssertionError(f"{self.name}: {queued} pixels queued behind line {position}, whose end closes only "
                                     f"{reads} defects, may reach a held write's response")
        self.apply_variants()
        self.apply_queue()
        for batch in self.batches:
            kept = sum(1 for kind in batch["kinds"] if kind != KIND_DEFAULT)
            self.events["records"][batch["line"]] += kept
            self.events["dropped"][batch["line"]] += batch.get("dropped", 0)

    def apply_variants(self):
        """Pair each record that an AXI-reset line changes with its default-settings counterpart."""
        for choice in sorted({line.variant for line in self.lines if line.variant is not None}):
            _pixels, _scored, other = self.run_models(choice)
            if len(other["batches"]) != len(self.batches):
                raise AssertionError(f"{self.name}: AXI reset {choice} changes the number of record batches")
            changed = 0
            for batch, variant in zip(self.batches, other["batches"]):
                old = [record for record, kind in zip(batch["records"], batch["kinds"]) if kind != KIND_DEFAULT]
                new = list(variant["records"])
                if sorted(old) == sorted(new):
                    continue
                only_old = [record for record in old if record not in new]
                only_new = [record for record in new if record not in old]
                if len(only_old) != 1 or len(only_new) != 1:
                    raise AssertionError(f"{self.name}: AXI reset {choice} must change exactly one record of a batch")
                position = batch["records"].index(only_old[0])
                if batch["kinds"][position] != KIND_REQUIRED:
                    raise AssertionError(f"{self.name}: two AXI resets change one record")
                batch["kinds"][position] = KIND_OLD
                batch["selectors"][position] = choice
                batch["records"].insert(position + 1, only_new[0])
                batch["kinds"].insert(position + 1, KIND_DEFAULT)
                batch["selectors"].insert(position + 1, choice)
                changed += 1
            if changed != 1:
                raise AssertionError(f"{self.name}: AXI reset {choice} changes {changed} records, one expected")

    def apply_queue(self):
        """Records lost at a full queue (sink stopped), and records that a core reset may catch in the queue."""
        for stop in self.stopped_sinks:
            first, last = stop
            held = 0
            for batch in self.batches:
                if not first <= batch["line"] < last:
                    continue
                room = QUEUE_DEPTH - held
                if 0 < room < len(batch["records"]):
                    raise AssertionError(f"{self.name}: the queue fills inside a batch, whose order is free")
                if room <= 0:
                    batch["dropped"] = len(batch["records"])
                    batch["records"], batch["kinds"], batch["selectors"] = [], [], []
                held += len(batch["records"])
        for first, last in self.optional_windows:
            for batch in self.batches:
                if first <= batch["line"] < last:
                    batch["kinds"] = [KIND_OPTIONAL] * len(batch["kinds"])
        for first, last in self.droppable_windows:
            for batch in self.batches:
                if first <= batch["line"] < last:
                    batch["kinds"] = [KIND_DROPPABLE] * len(batch["kinds"])

    def stop_sink(self, first_line, last_line):
        """The sink is stopped while the lines first_line to last_line - 1 close their defects."""
        self.stopped_sinks.append((first_line, last_line))

    def optional(self, first_line, last_line):
        """Records closed at the ends of these lines may still sit in the queue when a core reset comes."""
        self.optional_windows.append((first_line, last_line))

    def droppable(self, first_line, last_line):
        """Records closed at the ends of these lines come faster than the queue sends them, and a full queue may drop
        some. They must form the run's last group, and check_drops() accounts for them."""
        self.droppable_windows.append((first_line, last_line))

    def check_drops(self):
        """Once the queue is empty, COUNT_RECORDS and COUNT_DROPPED must count the records received since the
        counters were last cleared and the droppable ones missing, and IRQ_STATUS bit 1 must show whether any was
        dropped. The counters and flags must have been cleared together at a quiet point."""
        first = self.counts_from["records"]
        if self.reset_lines or first is None or self.counts_from["dropped"] != first or self.flags_from != first:
            raise ValueError(f"{self.name}: the drop check needs counters and flags cleared together and no core reset")
        self.add(OP_CHECK_DROPS, lambda case: case.records_ahead(first))

    def count_only(self, first_line, last_line):
        """Records closed at the ends of these lines are counted by the bench but not compared."""
        self.count_windows.append((first_line, last_line))

    def count(self, name, begin, end):
        return min(0xFFFF, sum(self.events[name][begin:end]))

    def flags(self, begin, end):
        value = 0
        if any(begin <= index < end for index in self.eos_lines):
            value |= 1
        if sum(self.events["dropped"][begin:end]):
            value |= 2
        if sum(self.events["exhausted"][begin:end]):
            value |= 4
        if sum(self.events["marker"][begin:end]):
            value |= 8
        if sum(self.events["forced"][begin:end]):
            value |= 16
        return value

    def swath_complete(self, begin, end):
        return int(any(begin <= index < end for index in self.eos_lines))

    def records_ahead(self, line):
        """Records of the run that arrive before those closed at the end of the given line. Each of them must be
        certain to arrive, so that the bench can count them."""
        ahead = [batch for batch in self.batches if batch["line"] < line]
        if any(kind not in (KIND_REQUIRED, KIND_OLD, KIND_DEFAULT) for batch in ahead for kind in batch["kinds"]):
            raise AssertionError(f"{self.name}: records ahead of line {line} may be lost")
        return sum(1 for batch in ahead for kind in batch["kinds"] if kind != KIND_DEFAULT)

    def entries_between(self, begin, end):
        """Entries of the expected file for the records closed at the ends of lines begin to end - 1."""
        if any(first < end and begin < last for first, last in self.count_windows):
            raise AssertionError(f"{self.name}: counted records between lines {begin} and {end}")
        return sum(len(batch["records"]) for batch in self.batches if begin <= batch["line"] < end)

    def records_through(self, end):
        return sum(len(batch["records"]) for batch in self.batches if batch["line"] < end
                   and all(kind != KIND_OPTIONAL for kind in batch["kinds"])) - \
            sum(1 for batch in self.batches if batch["line"] < end for kind in batch["kinds"] if kind == KIND_DEFAULT)

    def read_sets(self):
        """A set number for each batch. A line end that comes while the labeler still reads the records of line
        ends before the previous one joins the previous one's set, whose records are read together in label
        order. The bound takes the lines back to back, the least time they can take, and lets every detected
        pixel in between take a read cycle from the records."""
        def ends(line):
            return self.line_first_pixel[line + 1]

        def steals(after, through):
            return sum(self.detected[after + 1:through + 1])

        def counted(line):
            return any(first <= line < last for first, last in self.count_windows)

        # the program waits for every record of the lines before a drained line, so no read runs past it
        def apart(earlier, later):
            return any(earlier < line <= later for line in self.drained)

        sets, done = [], []
        number = -1
        for index, batch in enumerate(self.batches):
            line, reads = batch["line"], batch["reads"]
            joins = index >= 2 and self.batches[index - 2]["epoch"] == batch["epoch"] and not counted(line) \
                and not counted(self.batches[index - 1]["line"]) and not apart(self.batches[index - 2]["line"], line) \
                and done[index - 2] + steals(self.batches[index - 2]["line"], line) > ends(line)
            if not joins:
                number += 1
            sets.append(number)
            ready = ends(line)
            if index and self.batches[index - 1]["epoch"] == batch["epoch"] \
                    and not apart(self.batches[index - 1]["line"], line):
                ready = max(ready, done[-1] + steals(self.batches[index - 1]["line"], line))
            done.append(ready + reads + min(reads, 32) + READ_SLACK)
        return sets

    def expected_entries(self):
        entries = []
        for batch, group in zip(self.batches, self.read_sets()):
            window = [index for index, (first, last) in enumerate(self.count_windows) if first <= batch["line"] < last]
            if window:
                if any(kind != KIND_REQUIRED for kind in batch["kinds"]):
                    raise AssertionError(f"{self.name}: a counted window holds optional or paired records")
                if entries and entries[-1][0] == KIND_COUNT and entries[-1][5] == window[0]:
                    kind, epoch, selector, first_group, count, index = entries[-1]
                    entries[-1] = (kind, epoch, selector, first_group, count + len(batch["records"]), index)
                elif batch["records"]:
                    entries.append((KIND_COUNT, batch["epoch"], 0, group, len(batch["records"]), window[0]))
                continue
            for record, kind, selector in zip(batch["records"], batch["kinds"], batch["selectors"]):
                entries.append((kind, batch["epoch"], selector, group, record, None))
        kinds = [entry[0] for entry in entries]
        if KIND_DROPPABLE in kinds:
            first = kinds.index(KIND_DROPPABLE)
            if any(kind != KIND_DROPPABLE for kind in kinds[first:]) or entries[first][3] != entries[-1][3] \
                    or (first and entries[first - 1][3] == entries[first][3]):
                raise AssertionError(f"{self.name}: droppable records must form the last group of the run")
        return [entry[:5] for entry in entries]

    # output
    def program_words(self, entries):
        words = [((OP_HEADER << 24), f"{self.name}: {self.description}"), (self.kilocycles, "kilocycles"),
                 (len(entries), "expected records")]
        names = {value: name[3:].lower() for name, value in globals().items() if name.startswith("OP_")}
        for opcode, argument, extra, comment in self.operations:
            argument = argument(self) if callable(argument) else argument
            extra = [value(self) if callable(value) else value for value in extra]
            words.append(((opcode << 24) | (argument & 0xFFFFFF), comment or names[opcode]))
            words += [(value & 0xFFFFFFFF, None) for value in extra]
        words.append((OP_END << 24, "end"))
        return words

    def write_files(self, folder):
        entries = self.expected_entries()
        with open(os.path.join(folder, f"{self.name}.hex"), "w") as file:
            file.write(HEADER + "\n")
            for value, comment in self.program_words(entries):
                file.write(f"{value:08x}" + (f" // {comment}" if comment else "") + "\n")
        with open(os.path.join(folder, f"{self.name}.rec.hex"), "w") as file:
            file.write(HEADER + "\n")
            for kind, epoch, selector, group, record in entries:
                file.write(f"{kind:02x}{epoch:02x}{selector:02x}00{group:08x}{record:016x}\n")
        return entries

    def mark(self):
        """A mark set when the driver reaches this point of its queue."""
        identifier = self.next_mark
        self.next_mark += 1
        self.marks[identifier] = (len(self.lines), -1)
        self.add(OP_MARK, identifier)
        return identifier


# SCENES
BACKGROUND_A = (600, 900, 1400)
BACKGROUND_B = (1500, 700, 2200)
BACKGROUND_C = (300, 2000, 800)
NOISE_MASKS = (63, 63, 31)
NOISE_COUPLING = (0, 2, 1)
STRONG = (300, 80, 0)
MEDIUM = (200, 0, 40)
BACKGROUND_D = (1200, 1800, 2400)
BACKGROUND_E = (1000, 2000, 3000)
OLD_DETECT = 0x000C80  # 200.0, far above the default 25.0
NOISE_DETECT = 0x000080  # 8.0
NOISE_EXCL = 0x000050  # 5.0


def standard_scene(case, seed, levels=BACKGROUND_A):
    case.levels(levels)
    case.noise(seed, NOISE_MASKS, NOISE_COUPLING)


def flat_scene(case, levels, force_fold=1 << 16):
    """A background without noise, with forced folds off and every bin with a retained pixel folded."""
    case.wait_driver()
    case.write(FORCE_FOLD, force_fold)
    case.clear_defects()
    case.levels(levels)
    case.noise(1, (0, 0, 0))


def finish(case, level=0):
    case.settle()
    case.check_counters()
    if case.flags_from is not None:
        case.check_flags()
    case.check_status(level)


def workload():
    case = Case("workload", 120, "back-to-back lines at one pixel per clock, then an idle window")
    standard_scene(case, 0x5EED0001)
    case.defect(2, 3, 100, 3, STRONG, pitch=160, repeat=12)
    case.defect(5, 1, 300, 90, MEDIUM)
    case.defect(8, 5, 1200, 20, (200, 60, 20))
    case.defect(3, 10, 1800, 1, (400, 0, 0))
    for step in range(6):
        case.defect(9 + step, 1, 600 + 3 * step, 3, STRONG)
    case.defect(12, 1, 50, 1, (250, 0, 0), pitch=97, repeat=20)
    case.figure("load_start_ns")
    case.drive(16, eos_last=True)
    case.figure("load_end_ns")
    case.wait_sink(lambda case: case.records_through(len(case.lines)))
    case.gap(200)
    case.figure("idle_start_ns")
    case.gap(4000)
    case.figure("idle_end_ns")
    finish(case)
    return case


def swaths():
    case = Case("swaths", 340, "swath ends: idle gap, back-to-back swaths, short swaths and the flag behind short "
                "lines and a short last line")
    case.write(IRQ_ENABLE, 0x01)
    standard_scene(case, 0x5EED0002)
    case.defect(2, 2, 400, 4, STRONG, pitch=300, repeat=5)
    case.defect(6, 2, 1000, 6, MEDIUM)
    case.defect(7, 1, 1500, 40, STRONG)
    case.drive(8, eos_last=True)
    gap_mark = case.mark()
    case.gap(30000)
    case.wait_mark(gap_mark)
    case.wait_records(3000)
    case.read(STATUS, 1 << 16)
    case.read(IRQ_STATUS, 1, 0x1)
    case.check_irq(1)
    case.write(IRQ_STATUS, 0x1)
    case.check_irq(0)
    case.read(IRQ_STATUS, 0, 0x1)
    case.wait_driver()
    case.clear_defects()
    case.levels(BACKGROUND_B)
    case.defect(10, 2, 700, 5, (300, 0, 100), pitch=250, repeat=4)
    case.drive(6, eos_last=True)
    case.levels(BACKGROUND_C)
    case.defect(16, 1, 200, 30, (250, 100, 0))
    case.defect(18, 2, 1600, 3, STRONG)
    case.drive(6, eos_last=True)
    # The first pixel of this swath is a defect, so the start-up mean lies 1,500 LSB from the background and
    # the first two bins are scored and summed far off centre.
    line = case.scene_line
    case.levels(BACKGROUND_A)
    case.defect(line, 1, 0, 1, (1500, 0, 600))
    case.defect(line + 3, 2, 600, 5, STRONG, pitch=300, repeat=4)
    case.drive(6, eos_last=True)
    finish(case)
    short_last_bins(case, SHORT_LAST_BINS)
    short_swath_after_swath(case, SHORT_SWATH_SHIFTS)
    swath_done_behind_short_last_line(case, 1000)
    swath_done_behind_short_lines(case, 6000)
    return case


# (length of a swath's last line, column of its defect, idle cycles before the next swath)
SHORT_LAST_BINS = ((1, 0, 0), (2, 1, 0), (2, 0, 0), (33, 32, 0), (33, 32, 1), (34, 33, 0), (34, 32, 0), (66, 65, 0),
                   (66, 64, 0), (97, 96, 0), (1025, 1024, 0))


def short_last_bins(case, trials):
    """A swath ends with pix_eos in a last bin of one or two pixels, one of them a defect, and the next swath
    follows at once. The short bin is scored with the set of the next numbered bin."""
    flat_scene(case, BACKGROUND_E)
    for length, column, idle in trials:
        case.defect(case.scene_line + 2, 1, column, 1, (9, 0, 0))
        case.drive(2)
        case.drive(1, length=length, eol=False, eos_last=True)
        if idle:
            case.gap(idle)
    case.drive(1, eos_last=True)
    case.wait_driver()
    case.write(FORCE_FOLD, DEFAULTS[FORCE_FOLD])
    finish(case)


# trials of each kind, one clk edge apart. Back-to-back STATUS reads are 8 edges apart, so the ninth trial reads
# the edges of the first again, and the bench compares them.
SHORT_SWATH_SHIFTS = 9
# clk edges from the swath's last pixel that the STATUS[16] maps must cover, and the edge at which polling starts
SHORT_SWATH_WINDOW = (-8, 56)
SHORT_SWATH_POLL_DELAY = 700


def short_swath_after_swath(case, shifts):
    """A swath S of three lines of 256 pixels, whose defect closes at the end of its second line, and at once a
    swath of five pixels with a defect at column 0, then idle. S is complete before the short swath reaches the
    labeler, and STATUS[16] must then read 0 until the short swath is complete. The short swath lies in the
    start-up bins, so its defect is not detected and it closes nothing. The same trials without the short swath
    give the edges of a lone swath end."""
    case.wait_driver()
    case.clear_counters()
    standard_scene(case, 0x5EED0015)
    case.clear_defects()
    line = case.scene_line
    case.defect(line, 1, 150, 4, STRONG)
    case.defect(line + 3, 1, 0, 1, (1500, 0, 600))
    first, last = SHORT_SWATH_WINDOW
    # the read lines the program up with aclk, so that every trial polls in the same phase
    case.read(STATUS, 1 << 16)
    for lone in (True, False):
        for shift in range(shifts):
            case.set_scene_line(line)
            # gaps of 0 and 1 both start the line at the second falling edge
            case.gap(shift + 1)
            case.drive(2, length=256)
            if lone:
                end = case.line_mark(255)
                case.drive(1, length=256, eol=False, eos_last=True)
            else:
                case.drive(1, length=256, eol=False, eos_last=True)
                end = case.line_mark(4)
                case.drive(1, length=5, eol=False, eos_last=True)
            case.poll_flag(lone, end, SHORT_SWATH_POLL_DELAY, last)
    case.check_flag(first, last)
    finish(case)


def gaps():
    case = Case("gaps", 500, "identical data with and without gaps in the pixel stream, then random stalls")
    standard_scene(case, 0x5EED0003)
    # bin 2 of line 0 is scored before detection starts; bin 4 is the first that a wrongly early start would not change
    case.defect(0, 1, 70, 4, STRONG)
    case.defect(0, 1, 140, 4, STRONG)
    case.defect(2, 2, 1050, 10, MEDIUM)
    case.defect(3, 3, 300, 5, STRONG, pitch=400, repeat=4)
    first = case.scene_line
    case.drive(6, eos_last=True)
    case.set_scene_line(first)
    case.line_gap(64, 40)
    case.drive(1)
    case.line_gap(1056, 40)
    case.drive(1)
    case.gap(40)
    case.line_gap(1030, 40)
    case.drive(4, eos_last=True)
    case.stalls(25)
    case.sink(50)
    case.defect(14, 2, 500, 8, STRONG, pitch=200, repeat=6)
    case.drive(6, eos_last=True)
    case.stalls(0)
    case.sink(100)

    # A defect alone at column 0 with column 1 late. The previous line's end is still in the labeler's decision
    # stage, and column 0 must wait for column 1 all the same.
    case.wait_driver()
    case.clear_defects()
    line = case.scene_line
    case.defect(line + 1, 1, 0, 1, STRONG, line_pitch=2, line_repeat=3)
    case.drive(1)
    for cycles in (1, 2, 40):
        case.line_gap(1, cycles)
        case.drive(1)
        case.drive(1, eos_last=cycles == 40)
    finish(case)
    case.same_batches = (0, 6, 6, 12)
    line_acceptance(case, HOLD_TRIALS)
    reads_behind_short_lines(case, SHORT_PAIRS)
    full_line_behind_short_lines(case, SHORT_RUNS)
    case.figure("line_cycles")
    return case


# (idle cycles, swath end on the closing line, length of a short line before the measured one)
HOLD_TRIALS = tuple((idle, False, None) for idle in (0, 4, 8, 12, 16, 24, 48, 96, 240)) + \
    tuple((idle, True, None) for idle in (0, 4, 8, 12, 16, 24, 48, 96, 240)) + ((0, False, 24), (0, False, 100))


def line_acceptance(case, trials):
    """200 defects close at one line end, and the records are read while the next full line runs. That line must
    be taken within the hold limit whatever idle time, swath end or short line comes before it."""
    flat_scene(case, BACKGROUND_D)
    case.drive(3)
    for idle, swath_end, short in trials:
        case.defect(case.scene_line, 1, 4, 1, (10, 0, 0), pitch=8, repeat=200)
        case.drive(2, eos_last=swath_end)
        if idle:
            case.gap(idle)
        if short:
            case.drive(1, length=short)
        case.drive(1)
        # bins 0 to 2 of a new swath detect nothing, so the next defects wait one more line
        if swath_end:
            case.drive(1)
    case.wait_driver()
    case.write(FORCE_FOLD, DEFAULTS[FORCE_FOLD])
    finish(case)


# lengths of the two short lines behind a line end that closes 200 defects
SHORT_PAIRS = ((1, 1), (1, 24), (24, 1), (24, 24), (100, 100), (4, 8))


def reads_behind_short_lines(case, pairs):
    """200 defects close at the end of line 4, 20 at the end of line 5 and one at the end of line 6. Lines 5
    and 6 are short, so their line ends reach the labeler while the 200 records are still being read, and the
    full line 7 must still be taken within the acceptance limit."""
    flat_scene(case, BACKGROUND_D)
    for first, second in pairs:
        line = case.scene_line
        case.defect(line + 3, 1, 4, 1, (10, 0, 0), pitch=8, repeat=200)
        case.defect(line + 4, 1, 1602, 1, (10, 0, 0), pitch=10, repeat=20)
        case.defect(line + 5, 1, 0, 1, (10, 0, 0))
        case.drive(5)
        case.drive(1, length=first)
        case.drive(1, length=second)
        case.drive(3, eos_last=True)
    case.wait_driver()
    case.write(FORCE_FOLD, DEFAULTS[FORCE_FOLD])
    finish(case)


# lengths of the short lines between two full lines and the full line measured behind them
SHORT_RUNS = ((1, 1), (1, 1, 1), (1,) * 8, (1,), (2,), (6,), (11,))


def full_line_behind_short_lines(case, runs):
    """Short lines without defects in a row, each a marker error, and a full line right behind them."""
    flat_scene(case, BACKGROUND_D)
    for lengths in runs:
        case.drive(2)
        for length in lengths:
            case.drive(1, length=length)
        case.drive(1)
    case.wait_driver()
    case.write(FORCE_FOLD, DEFAULTS[FORCE_FOLD])
    finish(case)


def core_reset():
    case = Case("core_reset", 280, "core reset in mid-traffic, with the link idle and at 24 points of the clk cycle")
    case.write(MIN_AREA, 2)
    case.write(DETECT_THRESHOLD, 0x000200)
    case.write(IRQ_ENABLE, 0x1F)
    standard_scene(case, 0x5EED0004)
    case.defect(1, 2, 200, 3, STRONG, pitch=300, repeat=6)
    case.defect(2, 1, 100, 5, STRONG, pitch=500, repeat=4)
    case.defect(3, 2, 900, 4, MEDIUM)
    # channel 2 clips around the column at which the reset falls
    case.defect(5, 1, 585, 30, (0, 0, 2600))
    case.drive(2)
    stop = case.line_mark(1500)
    case.drive(3)
    cut = case.line_mark(600)
    case.drive(1)
    case.levels(BACKGROUND_B)
    case.defect(8, 2, 300, 4, (300, 0, 120), pitch=350, repeat=5)
    case.drive(5, eos_last=True)
    case.optional(2, 6)
    case.wait_mark(stop)
    case.sink(0)
    case.wait_mark(cut)
    case.sink(50)
    case.core_reset(10)
    for address in (COUNT_LINES, COUNT_RECORDS, IRQ_STATUS, STATUS):
        case.read(address, 0)
    case.read(MIN_AREA, 2)
    case.read(DETECT_THRESHOLD, 0x000200)
    case.sink(60)
    finish(case)

    # with the link idle: settings and commands during the reset, a marker error at the first transfer after it
    case.core_assert(8)
    case.read(COUNT_LINES, 0)
    case.read(STATUS, 0)
    case.write(DETECT_THRESHOLD, 0x000300)
    case.read(DETECT_THRESHOLD, 0x000300)
    case.write(COUNT_CLEAR, 0x3F, quiet=True)
    case.write(IRQ_STATUS, 0x1F)
    case.read(IRQ_STATUS, 0)
    case.drive(1, length=1)
    case.wait_cycles(20)
    case.core_release()
    case.settle()
    case.read(COUNT_MARKER, 1)
    case.read(COUNT_LINES, 1)
    case.read(IRQ_STATUS, 0x08)
    case.check_irq(1)
    case.defect(14, 2, 1000, 5, STRONG, pitch=100, repeat=3)
    case.drive(4, eos_last=True)
    finish(case)
    reset_sweep(case, RESET_STEPS)
    return case


# 48ths of a period after a clk edge at which rst_n falls, (i + 0.5)/24 of the period for i = 0 to 23
RESET_STEPS = tuple(2 * index + 1 for index in range(24))


def reset_edges(steps):
    """Edges with rst_n low for each offset: 4 to 12, and never less than four periods."""
    holds = []
    for index, step in enumerate(steps):
        hold = 4 + (5 * index) % 9
        if hold + 0.25 - step / 48 < 4:
            hold += 1
        holds.append(hold)
    return holds


def reset_sweep(case, offsets):
    """A pixel offered in every cycle and a core reset whose rst_n falls at each offset, in 48ths of a period after
    a clk edge. Each round closes 7 records that must arrive before its reset and 40 that the reset may catch."""
    case.wait_driver()
    case.write(DETECT_THRESHOLD, DEFAULTS[DETECT_THRESHOLD])
    case.write(MIN_AREA, DEFAULTS[MIN_AREA])
    case.write(IRQ_ENABLE, 0x1F)
    case.clear_defects()
    standard_scene(case, 0x5EED0017)
    case.sink(50)
    first = len(case.lines)
    cuts = []
    for index, (steps, hold) in enumerate(zip(offsets, reset_edges(offsets))):
        line = case.scene_line
        case.defect(line, 1, 420, 3, STRONG, pitch=12, repeat=7)
        case.defect(line + 1, 1, 120, 2, STRONG, pitch=7, repeat=40)
        case.drive(2, length=512)
        closing = case.drive(1, length=256)[0]
        cut = case.line_mark(8 + 10 * index)
        case.drive(1, length=512)
        case.optional(closing, closing + 1)
        cuts.append((cut, steps, hold))

    # last round without a reset
    line = case.scene_line
    case.defect(line, 1, 420, 3, STRONG, pitch=12, repeat=7)
    case.defect(line + 1, 1, 120, 2, STRONG, pitch=7, repeat=40)
    case.drive(2, length=512)
    case.drive(1, length=256, eos_last=True)

    # counters, flags and irq cleared by each reset, before the first line end after it
    for cut, steps, hold in cuts:
        case.wait_mark(cut)
        case.core_reset(hold, steps)
        for address in (COUNT_LINES, COUNT_RECORDS, IRQ_STATUS, STATUS):
            case.read(address, 0)
        case.check_irq(0)
    case.sink(100)
    # The optional records that arrived count towards the records that the settling waits for, so it would not
    # wait for the last round's records.
    case.wait_driver()
    case.wait_cycles(1000)
    finish(case)
    case.claim("every round of the sweep closes 7 records at its second line end and 40 at its third",
               lambda case: [len(batch["records"]) for batch in case.batches if batch["line"] >= first]
               == [7, 40] * (len(offsets) + 1))


def axi_reset():
    case = Case("axi_reset", 200, "AXI reset alone in mid-traffic and just before line starts, accesses right after")
    case.write(DETECT_THRESHOLD, OLD_DETECT)
    case.write(IRQ_ENABLE, 0x1F)
    standard_scene(case, 0x5EED0005)
    case.drive(2)
    trials = [(1500, 1), (1500, 2), (2047, 0), (2043, 0), (2041, 0), (2039, 0), (2030, 0)]
    plans = []
    for column, pending in trials:
        line = case.scene_line
        # a line that detects 40 columns under the default threshold and 20 under the old one
        case.defect(line + 1, 1, 800, 20, (140, 0, 0))
        case.defect(line + 1, 1, 820, 20, (400, 0, 0))
        reset_mark = case.line_mark(column)
        case.drive(1)
        restore_mark = case.line_mark(100)
        case.drive(1)
        case.drive(1)
        plans.append((reset_mark, restore_mark, pending))
    case.drive(1, eos_last=True)
    for reset_mark, restore_mark, pending in plans:
        case.wait_mark(reset_mark)
        case.axi_reset(4, pending)
        case.read(DETECT_THRESHOLD, DEFAULTS[DETECT_THRESHOLD])
        case.read(IRQ_ENABLE, 0)
        case.wait_mark(restore_mark)
        case.write(DETECT_THRESHOLD, OLD_DETECT)
        case.write(IRQ_ENABLE, 0x1F)
    finish(case)
    case.check_settings()
    min_area_after_axi_reset(case)
    return case


def min_area_after_axi_reset(case):
    """An AXI reset while the records of 200 defects wait to be read and MIN_AREA is 2. The full line that has
    started keeps 2, and the default 1 reaches the core only after the reset, when the reads are over. The line
    after it must keep the one-pixel defects that close at its end."""
    case.wait_driver()
    case.write(DETECT_THRESHOLD, DEFAULTS[DETECT_THRESHOLD])
    case.write(MIN_AREA, 2)
    line = case.scene_line
    case.defect(line + 1, 1, 4, 1, STRONG, pitch=16, repeat=100)
    case.defect(line + 1, 1, 12, 2, STRONG, pitch=16, repeat=100)
    case.defect(line + 3, 1, 100, 1, STRONG, pitch=40, repeat=10)
    case.defect(line + 3, 1, 120, 2, STRONG, pitch=40, repeat=10)
    case.drive(2)
    closing = case.line_mark(LINE_PIXELS - 1)
    case.drive(1)
    case.drive(3, eos_last=True)
    case.wait_mark(closing)
    case.axi_reset_after_reads(4)
    case.read(MIN_AREA, DEFAULTS[MIN_AREA])
    finish(case)


def events():
    case = Case("events", 1000, "events at the fastest line-end rate, commands that act once, marker errors")
    case.write(IRQ_ENABLE, 0x08)
    standard_scene(case, 0x5EED0006)
    case.drive(2)
    case.wait_driver()
    case.calibrate(COUNT_LINES, 0xFFFF)
    case.calibrate(COUNT_MARKER, 0xFFFF)
    case.calibrate(IRQ_STATUS, 0x8)
    # An offset of 5 puts an event on the edge at which the clear acts, and 4 one edge before it. Lines one
    # cycle apart put events on both clk edges of the command's aclk cycle.
    case.race(COUNT_CLEAR, 0x28, 40, 13, 5)
    case.race(COUNT_CLEAR, 0x28, 20, 14, 5)
    case.race(COUNT_CLEAR, 0x28, 20, 14, 4)
    for offset in (1, 4, 5):
        case.race(COUNT_CLEAR, 0x28, 40, 1, offset)
    for offset in range(13):
        case.race(IRQ_STATUS, 0x08, 3, 13, offset)
    for offset in range(1, 8):
        case.race(IRQ_STATUS, 0x08, 3, 1, offset)
    case.clear_counters()
    case.clear_flags()
    case.check_irq(0)

    # marker errors, with a defect that crosses the end of a short line
    line = case.scene_line
    case.defect(line + 1, 2, 990, 10, STRONG)
    case.defect(line + 2, 1, 1200, 6, STRONG)
    case.defect(line + 3, 1, 400, 6, STRONG)
    case.drive(1)
    case.drive(1, length=1000)
    case.drive(1)
    case.drive(1, length=500, eol=False, eos_last=True)
    case.drive(1, eol=False)
    case.drive(1, eol=False, eos_last=True)
    case.drive(1, eos_last=True)
    case.drive(1)
    finish(case)
    case.check_irq(1)

    # register access rules
    case.read_write(MIN_AREA, 2, 1, 0x3FF)
    case.write(MIN_AREA, 0x155, strobe=0x1)
    case.read(MIN_AREA, 0x055)
    case.write(MIN_AREA, 0x300, strobe=0x2)
    case.read(MIN_AREA, 0x355)
    case.write(MIN_AREA, 1)
    case.write(FORGET, 13)
    case.read(FORGET, 13)
    case.write(FORGET, 6)
    case.read(0x05, DEFAULTS[DETECT_THRESHOLD])
    case.read(0x3C, 0)
    case.read(0xFC, 0)
    case.write(0x40, 0xFFFFFFFF)
    case.write(IRQ_STATUS, 0x1F, strobe=0x2)
    case.check_flags()
    case.write(COUNT_CLEAR, 0x3F, strobe=0x2, quiet=True)
    case.check_counters()

    # byte strobes on every read-write register
    for address in (EXCL_THRESHOLD, DETECT_THRESHOLD, FORGET, MIN_AREA, FORCE_FOLD, IRQ_ENABLE):
        case.write(address, 0xFFFFFFFF, strobe=0)
        case.read_register(address)
        for lane in range(4):
            case.write(address, 0xA5C33C5A ^ (0x11 << (8 * lane)), strobe=1 << lane)
            case.read_register(address)
        case.write(address, DEFAULTS[address])
    case.write(IRQ_ENABLE, 0x08)

    # every setting written in mid-line, in a scene whose defects depend on all of them
    low_thresholds(case)
    changed = case.line_mark(300)
    case.drive(1)
    case.drive(3, eos_last=True)
    case.wait_mark(changed)
    case.write(EXCL_THRESHOLD, 0x000040)
    case.write(DETECT_THRESHOLD, 0x000090)
    case.write(FORGET, 2)
    case.write(FORCE_FOLD, (12 << 16) | 3)
    case.write(MIN_AREA, 3)
    case.settle()
    default_thresholds(case)
    case.write(FORGET, DEFAULTS[FORGET])
    case.write(MIN_AREA, DEFAULTS[MIN_AREA])

    # a setting written in mid-line reaches the next line
    line = case.scene_line
    case.defect(line, 1, 1500, 10, (100, 0, 0))
    case.defect(line + 1, 1, 1500, 10, (100, 0, 0))
    middle = case.line_mark(1000)
    case.drive(3, eos_last=True)
    case.wait_mark(middle)
    case.write(DETECT_THRESHOLD, 0x000640)
    finish(case)

    # counters stop at 65,535
    case.clear_counters()
    case.drive(65540, length=1)
    finish(case)
    return case


def labels():
    case = Case("labels", 350, "label exhaustion, arches and combs that merge, minimum area, saturated fields")
    standard_scene(case, 0x5EED0007)
    # more than 254 live components, then a bar that meets labelled and unlabelled ones
    case.defect(2, 2, 100, 2, STRONG, pitch=6, repeat=300)
    case.defect(4, 1, 1500, 450, MEDIUM)
    # a run that starts with no label and reaches a labelled one takes its label
    case.defect(1, 6, 2000, 1, STRONG)
    case.defect(3, 1, 1894, 106, MEDIUM)
    # an arch with a second defect between its arms, which joins the right arm
    case.defect(8, 1, 200, 31, STRONG)
    case.defect(9, 10, 200, 2, STRONG)
    case.defect(9, 10, 229, 2, STRONG)
    case.defect(11, 8, 214, 2, STRONG)
    case.defect(14, 1, 216, 13, STRONG)
    # a comb whose teeth join at one bar
    case.defect(8, 6, 400, 2, STRONG, pitch=8, repeat=30)
    case.defect(14, 1, 400, 240, MEDIUM)
    # nested arches
    case.defect(8, 1, 800, 41, STRONG)
    case.defect(9, 9, 800, 1, STRONG)
    case.defect(9, 9, 840, 1, STRONG)
    case.defect(10, 1, 810, 21, STRONG)
    case.defect(11, 7, 810, 1, STRONG)
    case.defect(11, 7, 830, 1, STRONG)
    case.defect(13, 5, 820, 1, STRONG)
    case.defect(17, 1, 820, 11, STRONG)
    # wide, large, and taller than 64 lines
    case.defect(10, 6, 1200, 200, MEDIUM)
    case.defect(7, 70, 1990, 1, STRONG)
    case.drive(20)
    case.wait_driver()
    case.write(MIN_AREA, 3)
    case.defect(21, 1, 100, 1, STRONG, pitch=40, repeat=10)
    case.defect(21, 1, 600, 2, STRONG, pitch=40, repeat=10)
    case.defect(21, 1, 1100, 3, STRONG, pitch=40, repeat=10)
    case.drive(59, eos_last=True)
    finish(case)

    # Codes 1 to 127 go to the right half and 128 to 254 to the left half one line later. A bar then meets all
    # of them from the left, so code 128 takes in the other 253, the most merges a line can hold.
    case.write(MIN_AREA, 1)
    case.clear_defects()
    line = case.scene_line
    case.defect(line + 2, 2, 1030, 2, STRONG, pitch=8, repeat=127)
    case.defect(line + 3, 1, 14, 2, STRONG, pitch=8, repeat=127)
    case.defect(line + 4, 1, 10, 2030, MEDIUM)
    # every code again, then merged in pairs of neighbours
    case.defect(line + 7, 2, 14, 2, STRONG, pitch=8, repeat=254)
    case.defect(line + 9, 1, 14, 10, STRONG, pitch=16, repeat=127)
    case.drive(12, eos_last=True)
    finish(case)

    # Codes 1 to 160 held by tall defects while the last pixel of one line and the first of the next each
    # allocate a code, in consecutive decisions. The second allocation takes the second lowest free code that
    # the tree found one cycle earlier, which must skip every code in use.
    case.clear_defects()
    line = case.scene_line
    case.defect(line + 1, 3, 40, 2, STRONG, pitch=12, repeat=160)
    case.defect(line + 2, 1, 2047, 1, STRONG)
    case.defect(line + 3, 1, 0, 1, STRONG)
    case.drive(5, eos_last=True)
    finish(case)
    min_area_at_close(case, MIN_AREA_TRIALS)
    swath_complete_after_reads(case)
    min_area_after_reads(case, MIN_AREA_HOLD_TRIALS)
    min_area_after_lone_close(case, MIN_AREA_LONE_TRIALS)
    return case


# (defects, MIN_AREA of the closing line, MIN_AREA written during it, lengths of the two lines behind it)
MIN_AREA_TRIALS = ((39, 1, 4, (24, 20)), (200, 1, 4, (24, 20)), (120, 2, 3, (1, 1)), (39, 4, 1, (24, 20)))


def min_area_at_close(case, trials):
    """Defects of two pixels close at a swath end, and MIN_AREA changes for the short lines behind it. Every
    record is judged by the MIN_AREA of the swath's last line, however late it is read."""
    flat_scene(case, BACKGROUND_E)
    for count, closing_area, later_area, lengths in trials:
        case.wait_driver()
        case.write(MIN_AREA, closing_area)
        case.clear_counters()
        case.defect(case.scene_line + 1, 1, 0, 2, (10, 0, 0), pitch=10, repeat=count)
        case.drive(2)
        change = case.line_mark(990)
        case.drive(1, eos_last=True)
        for length in lengths:
            case.drive(1, length=length)
        case.wait_mark(change)
        case.write(MIN_AREA, later_area)
        finish(case)
    case.write(MIN_AREA, DEFAULTS[MIN_AREA])
    case.write(FORCE_FOLD, DEFAULTS[FORCE_FOLD])


def swath_complete_after_reads(case):
    """200 defects of one pixel stay open into a swath's last line, which extends none of them, so all close at its
    end. Their records take about 225 cycles to read, and STATUS[16] must stay 0 until the last is queued."""
    case.wait_driver()
    case.clear_counters()
    case.defect(case.scene_line + 1, 1, 4, 1, (10, 0, 0), pitch=8, repeat=200)
    case.drive(2)
    case.drive(1, eos_last=True)
    case.wait_driver()
    case.wait_cycles(24)
    case.read(STATUS, 0, 1 << 16)
    finish(case)


# (MIN_AREA before the write, MIN_AREA written, an IRQ_ENABLE write and a read ahead of it)
MIN_AREA_HOLD_TRIALS = ((1, 2, False), (2, 1, True))
# lengths of the short lines behind the closing line, and the columns of their defects
HOLD_SHORT_LINES = ((1, ()), (1, ()), (3, ((2, 1),)), (1, ()), (6, ()), (5, ((0, 1), (3, 2))))


def min_area_after_reads(case, trials):
    """MIN_AREA written at the end of a line that closes 200 defects, with short lines behind it that close more.
    The write's response must wait for all their reads, 200 cycles at least, and the full line queued after it
    takes the new value. A column-0 defect with the lowest label closes one line end after the 20 defects of the
    closing line's successor, while the 200 are still being read, so its record comes first."""
    flat_scene(case, BACKGROUND_E)
    pixel = (10, 0, 0)
    for old_area, new_area, other_access in trials:
        case.wait_driver()
        case.write(MIN_AREA, old_area)
        case.clear_counters()
        line = case.scene_line
        case.defect(line + 2, 4, 0, 1, pixel)
        case.defect(line + 3, 1, 4, 1, pixel, pitch=16, repeat=100)
        case.defect(line + 3, 1, 12, 2, pixel, pitch=16, repeat=100)
        case.defect(line + 4, 1, 1602, 1, pixel, pitch=20, repeat=10)
        case.defect(line + 4, 1, 1612, 2, pixel, pitch=20, repeat=10)
        short = line + 5
        for length, defects in HOLD_SHORT_LINES:
            for column, width in defects:
                case.defect(short, 1, column, width, pixel)
            short += 1
        case.defect(short, 1, 100, 1, pixel, pitch=40, repeat=10)
        case.defect(short, 1, 120, 2, pixel, pitch=40, repeat=10)
        case.drive(4)
        closing = case.line_mark(LINE_PIXELS - 1)
        case.drive(1)
        for length, _defects in HOLD_SHORT_LINES:
            case.drive(1, length=length)
        end = len(case.lines)
        case.wait_mark(closing)
        if other_access:
            case.bound_next_access(closing, 0, 24)
            case.write(IRQ_ENABLE, 0x10)
            case.bound_next_access(closing, 0, 48)
            case.read(STATUS, 0, 0)
        # 200 records read at most one a cycle, and about 90 cycles to spare over the 222 reads of the trial
        case.bound_next_access(closing, 200, 340)
        case.write_after_reads(MIN_AREA, new_area)
        begin = case.counts_from["records"]
        case.read(COUNT_RECORDS, lambda case, begin=begin, end=end: case.count("records", begin, end), 0xFFFF)
        case.drive(3, eos_last=True)
        finish(case)
    case.write(IRQ_ENABLE, 0)
    case.write(MIN_AREA, DEFAULTS[MIN_AREA])
    case.write(FORCE_FOLD, DEFAULTS[FORCE_FOLD])


# (MIN_AREA before the write, MIN_AREA written)
MIN_AREA_LONE_TRIALS = ((1, 3), (3, 1))
# lengths of the lines behind the closing line, whose second holds a defect of two pixels that the third closes
LONE_SHORT_LINES = (24, 4, 2)


def min_area_after_lone_close(case, trials):
    """200 one-pixel defects of a full line close at the end of the one-pixel line after it, with nothing else
    waiting to be read, and MIN_AREA is written at that pixel. A line of 24 pixels follows, longer than the way to
    the labeler, so that no later line end is on its way when the reads begin. The two short lines behind it start
    while the 200 are read, so they keep the old value, and the two-pixel defect that the last one closes is judged
    with it. The full lines queued after the response take the new value."""
    flat_scene(case, BACKGROUND_E)
    pixel = (10, 0, 0)
    for old_area, new_area in trials:
        case.wait_driver()
        case.write(MIN_AREA, old_area)
        case.clear_counters()
        line = case.scene_line
        case.defect(line + 2, 1, 4, 1, pixel, pitch=8, repeat=200)
        case.defect(line + 5, 1, 1, 2, pixel)
        case.defect(line + 7, 1, 1, 2, pixel)
        case.drive(3)
        closing = case.line_mark(0)
        first = case.drive(1, length=1)[0]
        for length in LONE_SHORT_LINES:
            case.drive(1, length=length)
        end = len(case.lines)
        case.claim(f"the one-pixel line closes 200 defects and the last short line one of two pixels, kept under "
                   f"MIN_AREA {old_area} exactly when that is 1 or 2",
                   lambda case, first=first, end=end, keep=old_area <= 2:
                   [(batch["line"], batch["reads"], len(batch["records"])) for batch in case.batches
                    if first <= batch["line"] < end] == [(first, 200, 200 if keep else 0), (end - 1, 1, int(keep))])
        case.wait_mark(closing)
        case.bound_next_access(closing, 200, 340)
        case.write_after_reads(MIN_AREA, new_area)
        begin = case.counts_from["records"]
        case.read(COUNT_RECORDS, lambda case, begin=begin, end=end: case.count("records", begin, end), 0xFFFF)
        case.drive(3, eos_last=True)
        finish(case)
    case.write(MIN_AREA, DEFAULTS[MIN_AREA])
    case.write(FORCE_FOLD, DEFAULTS[FORCE_FOLD])


def overflow():
    case = Case("overflow", 700, "record queue overflow with the sink stopped, then recovery")
    case.write(IRQ_ENABLE, 0x02)
    standard_scene(case, 0x5EED0008)
    for row in range(5):
        case.defect(2 + 3 * row, 2, 8, 2, STRONG, pitch=16, repeat=128)
    case.sink(0)
    case.drive(17)
    full = case.line_mark(500)
    case.drive(1)
    case.defect(19, 2, 1000, 5, STRONG, pitch=100, repeat=4)
    case.drive(4, eos_last=True)
    case.stop_sink(0, 17)
    case.wait_mark(full)
    case.read(STATUS, QUEUE_DEPTH)
    case.read(COUNT_DROPPED, 128)
    case.read(COUNT_RECORDS, QUEUE_DEPTH)
    case.read(IRQ_STATUS, 0x2, 0x2)
    case.check_irq(1)
    case.sink(100)
    finish(case)

    # 65,920 records for the saturation of COUNT_RECORDS, over 4,125 lines so that y_min wraps. Lines of 64
    # pixels alternate between a defect at every even column and none, so each pair of lines closes 32 defects,
    # one record in about 4.2 cycles against the queue's 2.5. The bench counts most of them without comparing.
    pairs = 2060
    case.clear_counters()
    case.clear_defects()
    case.drive(4)
    first = len(case.lines)
    case.defect(case.scene_line, 1, 0, 1, STRONG, pitch=2, repeat=32, line_pitch=2, line_repeat=pairs)
    case.drive(4000, length=64)
    case.settle()
    case.check_counters()
    case.drive(2 * pairs - 4000, length=64)
    case.drive(1, eos_last=True)
    case.count_only(first + 4, first + 2 * pairs - 40)
    finish(case)
    return case


def swath_done_behind_short_lines(case, short_lines):
    """Swath A closes 200 one-pixel defects at its pix_eos, and swath B follows at once with a line of 100 pixels
    and one-pixel lines, every other one a defect that closes at the next line end. The swath before A is
    complete, so STATUS[16] reads 1 until A's end clears it. It must then stay 0 until A's records can have been
    read, and read 1 once they are out, while the one-pixel lines still stream."""
    case.wait_driver()
    case.write(EXCL_THRESHOLD, 0x000100)
    case.write(DETECT_THRESHOLD, 0x000190)
    case.write(FORGET, 6)
    case.write(MIN_AREA, 1)
    case.write(FORCE_FOLD, 1 << 16)
    case.write(IRQ_ENABLE, 0x01)
    case.clear_defects()
    case.levels(BACKGROUND_E)
    case.noise(1, (0, 0, 0))
    pixel = (10, 0, 0)

    # counters and flags of A and B alone, so that the drop check can count them
    case.clear_counters()
    case.clear_flags()
    case.read(IRQ_STATUS, 0)
    case.check_irq(0)
    case.read(STATUS, 1 << 16)

    # swath A
    first = len(case.lines)
    line = case.scene_line
    case.defect(line + 1, 1, 4, 1, pixel, pitch=8, repeat=200)
    case.drive(2)
    end = case.line_mark(LINE_PIXELS - 1)
    case.drive(1, eos_last=True)

    # swath B, whose 100 pixels fill three bins, so that the one-pixel lines are scored with a set of two folds
    case.drive(1, length=100)
    first_short = len(case.lines)
    case.defect(case.scene_line, 1, 0, 1, pixel, line_pitch=2, line_repeat=short_lines // 2)
    case.drive(short_lines, length=1)
    stop = case.line_mark(0)
    case.drive(1, eos_last=True)

    # The end of A reaches the labeler 8 edges after its transfer at the earliest, and its 200 records are read
    # at most one a cycle, so the flag reads 0 at 16 to 160 edges.
    case.wait_mark(end)
    case.wait_cycles(16)
    case.bound_next_access(end, 16, 160)
    case.read(STATUS, 0, 1 << 16)
    case.poll_swath_done(200, end, stop)

    # B closes a record every other cycle, faster than the queue sends them, so the queue fills and drops some
    case.droppable(first_short, first_short + short_lines)
    case.wait_driver()
    case.check_drops()
    case.read(COUNT_EXHAUSTED, 0, 0xFFFF)
    case.read(COUNT_MARKER, lambda case: case.count("marker", first, len(case.lines)), 0xFFFF)
    case.read(COUNT_FORCED, 0, 0xFFFF)
    case.read(COUNT_LINES, lambda case: case.count("lines", first, len(case.lines)), 0xFFFF)
    case.read(IRQ_STATUS, lambda case: case.flags(first, len(case.lines)), 0x1D)
    case.check_irq(1)
    case.read(STATUS, 1 << 16)

    def a_batch(case):
        return next(index for index, batch in enumerate(case.batches) if batch["line"] >= first)

    case.claim("A closes its 200 defects at its pix_eos, in a group of their own",
               lambda case: case.batches[a_batch(case)]["line"] == first + 2
               and len(case.batches[a_batch(case)]["records"]) == 200
               and case.read_sets()[a_batch(case) - 1] != case.read_sets()[a_batch(case)])
    case.claim("every defect of B's one-pixel lines is detected",
               lambda case: case.detected[first_short:first_short + short_lines] == [1, 0] * (short_lines // 2))
    case.claim("each defect of B closes alone at the next line end",
               lambda case: [(batch["line"], len(batch["records"])) for batch in case.batches[a_batch(case) + 1:]]
               == [(first_short + 2 * index + 1, 1) for index in range(short_lines // 2)])


def swath_done_behind_short_last_line(case, groups):
    """Swath A ends with a short line, and swath B follows at once with a line of 100 pixels and one-pixel lines.
    A's full line 2 closes 249 defects, and its short line 3 closes the last one at A's pix_eos while their
    records are still being read. B's one-pixel lines come in groups of three, the first two with a defect, so
    each group closes one defect at its third line end. STATUS[16] must read 1 once A's last record is queued,
    while the one-pixel lines still stream."""
    case.wait_driver()
    case.write(EXCL_THRESHOLD, 0x000100)
    case.write(DETECT_THRESHOLD, 0x000190)
    case.write(FORGET, 6)
    case.write(MIN_AREA, 1)
    case.write(FORCE_FOLD, 1 << 16)
    case.write(IRQ_ENABLE, 0x01)
    case.clear_defects()
    case.levels(BACKGROUND_E)
    case.noise(1, (0, 0, 0))
    pixel = (10, 0, 0)

    case.clear_counters()
    case.clear_flags()
    case.read(IRQ_STATUS, 0)
    case.check_irq(0)
    case.read(STATUS, 1 << 16)

    # swath A
    first = len(case.lines)
    line = case.scene_line
    case.defect(line + 1, 1, 4, 1, pixel, pitch=8, repeat=250)
    case.defect(line + 2, 2, 4, 1, pixel)
    case.drive(3)
    end = case.line_mark(9)
    case.drive(1, length=10, eol=False, eos_last=True)

    # swath B
    case.drive(1, length=100)
    first_short = len(case.lines)
    case.defect(case.scene_line, 2, 0, 1, pixel, line_pitch=3, line_repeat=groups)
    case.drive(3 * groups, length=1)
    stop = case.line_mark(0)
    case.drive(1, eos_last=True)

    case.wait_mark(end)
    case.poll_swath_queued(first, end, stop)
    finish(case)

    def a_batches(case):
        return [batch for batch in case.batches if first <= batch["line"] < first_short]

    case.claim("A closes 249 defects at the end of its line 2 and one three lines tall at its pix_eos",
               lambda case: [(batch["line"], len(batch["records"])) for batch in a_batches(case)]
               == [(first + 2, 249), (first + 3, 1)]
               and labeler.unpack_record(a_batches(case)[1]["records"][0])["x_min"] == 4
               and labeler.unpack_record(a_batches(case)[1]["records"][0])["height_m1"] == 2)
    case.claim("every defect of B's one-pixel lines is detected",
               lambda case: case.detected[first_short:first_short + 3 * groups] == [1, 1, 0] * groups)
    case.claim("each group of B closes one defect at its third line end",
               lambda case: [(batch["line"], len(batch["records"])) for batch in case.batches
                             if first_short <= batch["line"] <= first_short + 3 * groups]
               == [(first_short + 3 * index + 2, 1) for index in range(groups)])


def background_cases():
    case = Case("background", 400, "flat channel, background that moves in 30 of 32 pixels, forced folds")
    # a flat third channel makes the covariance singular
    case.levels(BACKGROUND_A)
    case.noise(0x5EED0009, (63, 63, 0), (0, 2, 0))
    case.defect(2, 2, 300, 4, (300, 0, 0), pitch=400, repeat=3)
    case.defect(3, 1, 1500, 3, (0, 0, 2))
    case.defect(4, 1, 1600, 3, (0, 0, 1))
    case.drive(6, eos_last=True)
    # the background steps in 30 of every 32 columns; the two that stay keep their bins from folding
    case.noise(0x5EED000A, NOISE_MASKS, NOISE_COUPLING)
    case.drive(3)
    case.levels((BACKGROUND_A[0] + 150, BACKGROUND_A[1] + 60, BACKGROUND_A[2]), BACKGROUND_A, 0x00000003)
    case.defect(case.scene_line + 8, 2, 500, 4, STRONG, pitch=300, repeat=4)
    case.drive(11, eos_last=True)
    # a defect wider than the forced-fold run
    case.wait_driver()
    case.write(FORCE_FOLD, (0 << 16) | 3)
    case.levels(BACKGROUND_A)
    case.defect(case.scene_line + 3, 3, 700, 200, MEDIUM)
    case.drive(7, eos_last=True)
    finish(case)

    # A step of 2,100 LSB on channel 0 over wide noise. The forced fold after it takes a coarse mean offset that
    # needs all 17 bits and a spread product within a factor of four of its saturation.
    case.write(FORCE_FOLD, DEFAULTS[FORCE_FOLD])
    case.clear_defects()
    case.noise(0x5EED0010, (1023, 255, 255), (0, 1, 1))
    case.drive(2)
    case.levels((BACKGROUND_A[0] + 2100, BACKGROUND_A[1], BACKGROUND_A[2]))
    case.defect(case.scene_line + 2, 2, 300, 6, (0, 900, 0), pitch=200, repeat=8)
    case.drive(4, eos_last=True)
    finish(case)

    # FORGET 0 acts as 12. With forced folds off, a step that no fold follows leaves the run of unfolded bins
    # at its limit of 255 for the last of five lines.
    case.write(FORGET, 0)
    case.write(FORCE_FOLD, (16 << 16) | 0)
    case.clear_defects()
    case.levels(BACKGROUND_A)
    case.noise(0x5EED0014, NOISE_MASKS, NOISE_COUPLING)
    case.drive(2)
    case.levels((BACKGROUND_A[0] + 300, BACKGROUND_A[1], BACKGROUND_A[2]))
    case.drive(5, eos_last=True)
    finish(case)
    short_swaths(case, SHORT_SWATHS)
    return case


# (pixels of swath A, pixels of swath B, idle cycles before B, idle cycles before C)
SHORT_SWATHS = ((256, 1, 0, 0), (256, 1, 1, 0), (256, 1, 0, 1), (32, 1, 0, 0), (64, 1, 0, 0), (2048, 1, 0, 0),
                (2080, 1, 0, 0), (256, 2, 0, 0), (256, 3, 0, 0), (256, 4, 0, 0))


def short_swaths(case, trials):
    """Swath A ends with a full bin, swath B has a few pixels and swath C follows at once. A fold of A must not
    land in C, and C's bins 0 to 2 are scored with C's own start-up set and first fold. A lies 60 LSB off C's
    background on channel 0, so that a bin of C scored with a set of A that holds two folds is detected whole."""
    case.wait_driver()
    case.write(FORGET, DEFAULTS[FORGET])
    case.write(FORCE_FOLD, DEFAULTS[FORCE_FOLD])
    case.clear_defects()
    case.noise(0x5EED0016, (7, 5, 15), (0, 1, 1))
    shifted = (BACKGROUND_E[0] + 60, BACKGROUND_E[1], BACKGROUND_E[2])
    for first, second, idle_before_second, idle_before_third in trials:
        case.levels(shifted)
        if first > LINE_PIXELS:
            case.drive(1)
            first -= LINE_PIXELS
        case.drive(1, length=first, eol=False, eos_last=True)
        if idle_before_second:
            case.gap(1)
        case.drive(1, length=second, eol=False, eos_last=True)
        if idle_before_third:
            case.gap(1)
        line = case.scene_line
        case.levels(BACKGROUND_E)
        case.defect(line, 2, 100, 3, (20, 0, 0), pitch=150, repeat=12)
        case.defect(line + 1, 1, 1000, 4, (0, 0, 30), pitch=200, repeat=5)
        case.drive(2, eos_last=True)
    finish(case)


def low_thresholds(case):
    """Thresholds under which the noise itself makes many small defects of random shape."""
    case.write(DETECT_THRESHOLD, NOISE_DETECT)
    case.write(EXCL_THRESHOLD, NOISE_EXCL)
    case.write(FORCE_FOLD, (8 << 16) | 8)


def default_thresholds(case):
    for address in (DETECT_THRESHOLD, EXCL_THRESHOLD, FORCE_FOLD):
        case.write(address, DEFAULTS[address])


def stalls():
    case = Case("stalls", 300, "random stalls on both links and random bus delays")
    low_thresholds(case)
    standard_scene(case, 0x5EED000B)
    case.stalls(30)
    case.sink(40)
    case.bus_delays(50)
    case.drive(8, eos_last=True)
    for _number in range(6):
        case.check_settings()
    case.wait_driver()
    default_thresholds(case)
    case.defect(10, 2, 50, 3, STRONG, pitch=64, repeat=30)
    case.defect(12, 3, 100, 8, MEDIUM, pitch=120, repeat=15)
    case.defect(15, 1, 30, 2, STRONG, pitch=20, repeat=90)
    case.drive(8, eos_last=True)
    case.stalls(0)
    case.sink(100)
    finish(case)
    return case


def noise():
    case = Case("noise", 300, "noise detected under settings that change every line, on three backgrounds")
    choices = random.Random(0x5EED000C)
    backgrounds = [(BACKGROUND_A, NOISE_MASKS, (0, 2, 1)), (BACKGROUND_B, (127, 31, 63), (0, 3, 3)),
                   (BACKGROUND_C, (31, 127, 15), (0, 1, 0))]
    low_thresholds(case)
    case.stalls(10)
    case.sink(70)
    for number, (levels, masks, coupling) in enumerate(backgrounds):
        case.levels(levels)
        case.noise(0x5EED0100 + number, masks, coupling)
        for line in range(8):
            mark = case.line_mark(64)
            case.drive(1, eos_last=line == 7)
            case.wait_mark(mark)
            case.write(DETECT_THRESHOLD, choices.randrange(0x78, 0xA0))
            case.write(EXCL_THRESHOLD, choices.randrange(0x48, 0x68))
            case.write(FORGET, choices.randrange(3, 9))
            case.write(FORCE_FOLD, (choices.randrange(4, 17) << 16) | choices.randrange(2, 9))
            case.write(MIN_AREA, choices.randrange(1, 3))

    # Noise of two bits on two channels and k = 12 give d2 few distinct values. About 300 pixels have
    # d2 = 0x40, just under EXCL_THRESHOLD, so that an error of a few units in the sum R flips their exclusion.
    case.wait_driver()
    case.write(EXCL_THRESHOLD, 0x000041)
    case.write(DETECT_THRESHOLD, 0x000051)
    case.write(FORGET, 12)
    case.write(FORCE_FOLD, DEFAULTS[FORCE_FOLD])
    case.write(MIN_AREA, 1)
    case.set_scene_line(0)
    case.levels(BACKGROUND_A)
    case.noise(0x5EED0011, (3, 3, 0))
    case.drive(6, eos_last=True)

    # With exclusion at 4.0 and retain_min 1, many bins fold with 3 to 6 pixels, whose table weights are odd.
    # k = 1 carries each fold's rounding straight into the next set.
    case.wait_driver()
    case.write(EXCL_THRESHOLD, 0x000040)
    case.write(DETECT_THRESHOLD, 0x000100)
    case.write(FORGET, 1)
    case.write(FORCE_FOLD, (1 << 16) | 8)
    case.set_scene_line(0)
    case.noise(0x5EED0013, NOISE_MASKS, NOISE_COUPLING)
    case.drive(6, eos_last=True)
    case.stalls(0)
    case.sink(100)
    finish(case)
    return case


CASES = [workload, swaths, gaps, core_reset, axi_reset, events, labels, overflow, background_cases, stalls, noise]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    options = parser.parse_args()
    folder = os.path.join(ROOT, "tests", "cases")
    os.makedirs(folder, exist_ok=True)
    for make in CASES:
        case = make()
        if options.names and case.name not in options.names:
            continue
        case.evaluate()
        for text, holds in case.claims:
            if not holds(case):
                raise AssertionError(f"{case.name}: {text}")
        if case.same_batches:
            first, last, other_first, other_last = case.same_batches
            mine = sorted(record for batch in case.batches if first <= batch["line"] < last for record in batch["records"])
            theirs = sorted(record for batch in case.batches if other_first <= batch["line"] < other_last for record in batch["records"])
            if mine != theirs:
                raise AssertionError(f"{case.name}: the replayed lines give other records")
        entries = case.write_files(folder)
        print(f"{case.name}: {len(case.lines)} lines, {sum(len(line.pixels) for line in case.lines)} pixels, "
              f"{len(entries)} records in {len(case.batches)} batches")
    return 0


if __name__ == "__main__":
    sys.exit(main())
