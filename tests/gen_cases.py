#!/usr/bin/env python3
"""Writes the top-level testbench's programs and expected records into tests/cases/."""

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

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
OP_WAIT_ACLK = 0x3C

KIND_REQUIRED = 0
KIND_EITHER = 1
KIND_OR = 2
KIND_OPTIONAL = 3

FIGURES = {"load_start_ns": 1, "load_end_ns": 2, "idle_start_ns": 3, "idle_end_ns": 4, "line_cycles": 5}

LINE_PIXELS = 2048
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

SETTING_DEFAULTS = {
    EXCL_THRESHOLD: 0x000100,
    DETECT_THRESHOLD: 0x000190,
    FORGET: 6,
    MIN_AREA: 1,
    FORCE_FOLD: (16 << 16) | 8,
}
SETTING_MASKS = {
    EXCL_THRESHOLD: 0xFFFFFF,
    DETECT_THRESHOLD: 0xFFFFFF,
    FORGET: 0xF,
    MIN_AREA: 0x3FF,
    FORCE_FOLD: 0x3F00FF,
}


# SCENE
def xorshift(state):
    state ^= (state << 13) & 0xFFFFFFFF
    state ^= state >> 17
    state ^= (state << 5) & 0xFFFFFFFF
    return state


class Defect:
    def __init__(self, line, height, column, width, pitch=1, repeat=1, amplitude=(0, 0, 0)):
        self.line = line
        self.height = height
        self.column = column
        self.width = width
        self.pitch = pitch
        self.repeat = repeat
        self.amplitude = tuple(amplitude)

    def words(self):
        return [self.line, self.height, self.column, self.width, self.pitch, self.repeat, *self.amplitude]

    def covers(self, line, column):
        if not self.line <= line < self.line + self.height:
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

    def copy(self):
        other = Scene()
        other.level_main = list(self.level_main)
        other.level_alt = list(self.level_alt)
        other.alt_columns = self.alt_columns
        other.seed = self.seed
        other.mask = list(self.mask)
        other.coupling = list(self.coupling)
        other.defects = list(self.defects)
        return other

    def line(self, line, length):
        active = [defect for defect in self.defects if defect.line <= line < defect.line + defect.height]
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
        self.index = index  # scene line number
        self.pixels = pixels  # (ch0, ch1, ch2) per column
        self.eol = eol
        self.eos = eos
        self.settings = settings  # register values in force when the line starts
        self.cut = None  # pixels taken before a core reset gave the line up
        self.variants = None  # settings the line may use instead, after an AXI reset just before it


class Case:
    """A bench program, the scene it draws, and what the design must answer."""

    def __init__(self, name, kilocycles, description=""):
        self.name = name
        self.kilocycles = kilocycles
        self.description = description
        self.operations = []  # (opcode, argument, extra words or callable)
        self.scene = Scene()
        self.lines = []
        self.registers = dict(SETTING_DEFAULTS)
        self.settings_from = 0  # first scene line that a bus write reaches, or None when unknown
        self.marks = {}
        self.next_mark = 1
        self.pending_line_mark = None
        self.core_resets = []  # scene line before which each core reset falls
        self.axi_resets = []
        self.reads = []

    # driver operations
    def add(self, opcode, argument=0, words=()):
        self.operations.append((opcode, argument, words))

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

    def defect(self, line, height, column, width, amplitude, pitch=1, repeat=1):
        item = Defect(line, height, column, width, pitch, repeat, amplitude)
        self.scene.defects.append(item)
        self.add(OP_DEFECT, 0, item.words())

    def clear_defects(self):
        self.scene.defects = []
        self.add(OP_CLEAR_DEFECTS)

    def line_count(self):
        return len(self.lines)

    def drive(self, count, length=LINE_PIXELS, eol=True, eos_last=False, eos_every=False):
        """Queue count lines for the driver; returns the scene numbers of the lines."""
        flags = int(eol) | (int(eos_last) << 1) | (int(eos_every) << 2)
        first = len(self.lines)
        for number in range(count):
            index = len(self.lines)
            eos = eos_every or (eos_last and number == count - 1)
            settings = dict(self.registers) if self.settings_from is not None else None
            self.lines.append(Line(index, self.scene.line(index, length), eol, eos, settings))
        self.add(OP_LINES, count, [length, flags])
        self.settings_from = None
        return list(range(first, first + count))

    def gap(self, cycles):
        self.add(OP_GAP, cycles)

    def stalls(self, percent):
        self.add(OP_STALLS, percent)

    def mark(self):
        identifier = self.next_mark
        self.next_mark += 1
        self.marks[identifier] = ("queue", len(self.lines))
        self.add(OP_MARK, identifier)
        return identifier

    def line_mark(self, column):
        """A mark set when the given column of the next queued line is taken."""
        identifier = self.next_mark
        self.next_mark += 1
        self.marks[identifier] = ("line", len(self.lines), column)
        self.add(OP_LINE_MARK, identifier, [column])
        return identifier

    def wait_sink(self, count):
        self.add(OP_WAIT_SINK, count)

    def figure(self, name):
        self.add(OP_FIGURE, FIGURES[name])

    # bus and control operations
    def write(self, address, data, strobe=0xF, reaches_core=None):
        if address in SETTING_DEFAULTS:
            if self.settings_from is None and reaches_core is None:
                raise ValueError(f"{self.name}: a setting written while lines may be running; synchronise first")
            value = self.registers[address]
            for byte in range(4):
                if (strobe >> byte) & 1:
                    value = (value & ~(0xFF << (8 * byte))) | (data & (0xFF << (8 * byte)))
            self.registers[address] = value & SETTING_MASKS[address]
        elif address == IRQ_ENABLE:
            self.registers[IRQ_ENABLE] = data & 0x1F
        self.add(OP_WRITE, 0, [address, data, strobe])

    def read(self, address, expected, mask=0xFFFFFFFF, alternative=None):
        """expected may be a number or a function of the models' results."""
        self.add(OP_READ, 0, [address, expected, mask, expected if alternative is None else alternative])

    def read_write(self, address, data, expected, mask=0xFFFFFFFF, alternative=None):
        self.add(OP_READ_WRITE, 0, [address, data, expected, mask, expected if alternative is None else alternative])

    def sink(self, percent):
        self.add(OP_SINK, percent)

    def bus_delays(self, percent):
        self.add(OP_BUS_DELAYS, percent)

    def wait_mark(self, identifier):
        self.add(OP_WAIT_MARK, identifier)
        place = self.marks[identifier]
        if place[0] == "line":
            self.settings_from = place[1] + 1
        else:
            self.settings_from = None

    def wait_driver(self):
        self.add(OP_WAIT_DRIVER)
        self.settings_from = len(self.lines)
        for line in self.lines[self.settings_from:]:
            line.settings = dict(self.registers)

    def wait_records(self, count, cycles):
        self.add(OP_WAIT_RECORDS, count, [cycles])

    def wait_cycles(self, cycles):
        self.add(OP_WAIT_CYCLES, cycles)

    def wait_aclk(self, cycles):
        self.add(OP_WAIT_ACLK, cycles)

    def core_reset(self, hold):
        """A core reset while the line of the last line mark runs; that line is given up."""
        place = self.marks[self.next_mark - 1]
        assert place[0] == "line", "a core reset follows a line mark"
        line = self.lines[place[1]]
        line.cut = place[2] + 1
        self.core_resets.append(place[1])
        self.add(OP_CORE_RESET, hold)

    def axi_reset(self, hold, pending=0):
        self.registers.update(SETTING_DEFAULTS)
        self.registers[IRQ_ENABLE] = 0
        self.axi_resets.append(len(self.lines))
        self.add(OP_AXI_RESET, (pending << 16) | hold)

    def check_irq(self, level):
        self.add(OP_CHECK_IRQ, level)

    # settings seen by the core
    def settle_settings(self):
        """Lines queued after a synchronising wait take the registers of that moment."""
        for line in self.lines:
            if line.settings is None:
                raise ValueError(f"{self.name}: line {line.index} has unknown settings")

    # output
    def program_words(self, results):
        words = [(OP_HEADER << 24, f"header: {self.description}"), (self.kilocycles, "kilocycles"), (len(results.records), "records")]
        for opcode, argument, extra in self.operations:
            extra = [value(results) if callable(value) else value for value in extra]
            words.append(((opcode << 24) | (argument & 0xFFFFFF), None))
            words += [(value & 0xFFFFFFFF, None) for value in extra]
        words.append((OP_END << 24, "end"))
        return words

    def write_files(self, folder, results):
        with open(os.path.join(folder, f"{self.name}.hex"), "w") as file:
            file.write(HEADER + "\n")
            for value, comment in self.program_words(results):
                file.write(f"{value:08x}" + (f" // {comment}" if comment else "") + "\n")
        with open(os.path.join(folder, f"{self.name}.rec.hex"), "w") as file:
            file.write(HEADER + "\n")
            for kind, epoch, group, record in results.records:
                file.write(f"{kind:02x}{epoch:02x}{group:04x}{record:016x}\n")


# EXPECTATIONS
class Results:
    def __init__(self):
        self.records = []  # (kind, epoch, group, record)


def stub_results(case):
    """What the plumbing stub answers: one checksum record per line."""
    results = Results()
    count = 0
    epoch = 0
    for line in case.lines:
        if line.cut is not None:
            epoch += 1
            count = 0
            continue
        sums = [sum(pixel[channel] for pixel in line.pixels) & 0xFFFF for channel in range(3)]
        record = (count << 48) | (sums[0] << 32) | (sums[1] << 16) | sums[2]
        results.records.append((KIND_REQUIRED, epoch, len(results.records), record))
        count = (count + 1) & 0xFFFF
    return results


# STUB CASES
def stub_cases():
    case = Case("plumbing", 400, "bench plumbing on the stub")
    case.levels((400, 800, 1200), (420, 780, 1250), 0x00000003)
    case.noise(0x1234567, (63, 31, 127), (0, 2, 1))
    case.defect(2, 2, 100, 5, (300, 0, 50), pitch=64, repeat=4)
    case.write(EXCL_THRESHOLD, 0x200)
    case.read(EXCL_THRESHOLD, 0x200)
    case.drive(3, eos_last=True)
    case.stalls(20)
    case.sink(60)
    case.bus_delays(40)
    case.drive(2, length=700)
    case.wait_driver()
    case.read(COUNT_LINES, 5)
    mark = case.line_mark(1000)
    case.drive(3)
    case.wait_mark(mark)
    case.core_reset(10)
    case.read(COUNT_LINES, 0, alternative=0)
    case.axi_reset(6, pending=1)
    case.write(MIN_AREA, 3, reaches_core=False)
    case.read(MIN_AREA, 3)
    case.axi_reset(6, pending=2)
    case.read_write(FORGET, 9, 0, alternative=9)
    case.stalls(0)
    case.sink(100)
    case.figure("load_start_ns")
    case.drive(4)
    case.figure("load_end_ns")
    case.figure("line_cycles")
    case.wait_driver()
    case.read(COUNT_LINES, 6)
    case.check_irq(0)
    return [case]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stub", metavar="FOLDER", help="write the plumbing cases for the stub design into FOLDER")
    options = parser.parse_args()
    if options.stub:
        os.makedirs(options.stub, exist_ok=True)
        for case in stub_cases():
            case.write_files(options.stub, stub_results(case))
            print(f"{case.name}: {len(case.lines)} lines")
        return 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
