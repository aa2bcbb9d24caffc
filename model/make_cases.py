#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from coffeeberry_model import (BACKPROJECTION, COLUMNS, FORWARD, HEADER_BEATS, ID_BASE, MASK256, OP_LOAD, OP_UNLOAD,
                               POSITIONS, RESULT_BEATS, Coefficients, Header, Slice, column_geometry, column_word,
                               encode_result, encode_samples, forward, read_lanes, self_check, split_coordinate,
                               tile_command)
from geometry import Scanner, Tile, linear_sets, view_geometry

# BENCH OPERATIONS
OP_END = 0x00
OP_SVIEW = 0x01
OP_STILE = 0x02
OP_EVIEW = 0x03
OP_ETILE = 0x04
OP_DRAIN = 0x05
OP_WRITE = 0x06
OP_READ = 0x07
OP_POLL = 0x08
OP_WAIT = 0x09
OP_SET = 0x0A
OP_RESET = 0x0B
OP_RELEASE = 0x0C
OP_MEASURE = 0x0D
OP_WAITBEAT = 0x0E
OP_QUIET = 0x0F
OP_SWEEP = 0x10
OP_AHBX = 0x11
OP_RANGE = 0x12
OP_RATE = 0x13
OP_PHASE = 0x14
OP_READ2 = 0x15
OP_LANES = 0x16
OP_SETTLE = 0x17
OP_WAITOUT = 0x18
OP_READREL = 0x19
OP_REPEAT = 0x1A
OP_ERROR_SWEEP = 0x1D
OP_PAIRED = 0x1E
OP_EVIEW_AFTER = 0x1F
OP_READ_AFTER = 0x20
OP_WAITEND = 0x21

# SET keys
KEY_VIEW_GAP = 1        # percent of s_view beats preceded by a random gap
KEY_VIEW_GAP_MAX = 2
KEY_TILE_GAP = 3
KEY_TILE_GAP_MAX = 4
KEY_MVIEW_MODE = 5      # 0 ready, 1 random, 2 held low, 3 low on first and last beats
KEY_MVIEW_LOW = 6       # percent of cycles low in mode 1
KEY_MVIEW_BURST = 7     # longest low burst
KEY_MTILE_MODE = 8
KEY_MTILE_LOW = 9
KEY_MTILE_BURST = 10
KEY_AHB_ATTRIBUTES = 11  # random hsize, hburst, hprot, hmastlock and idle hwdata
KEY_WATCHDOG_US = 12
KEY_SETTLE = 13          # hclk cycles for a status copy to become current
KEY_OTHER_TILE = 14      # s_tile frame and s_view frame that choose the outcome of the next OP_EVIEW_AFTER
KEY_OTHER_VIEW = 15

# AHB special sequences
AHBX_WRITE_READ = 1      # read in the data phase of a write to the same address
AHBX_NOT_READY = 2       # write presented with ahb_hready low
AHBX_IDLE = 3            # write presented with htrans IDLE
AHBX_BUSY = 4            # write presented with htrans BUSY
AHBX_UNSELECTED = 5      # write presented with hsel low

RESET_CORE = 1
RESET_FABRIC = 2
RESET_BOTH = 3

FLAG_ABANDON = 1
FLAG_FIRST_CYCLE = 2
FLAG_ASSERT_ONLY = 4
FLAG_FIRST_READ = 8

# REGISTERS
ID = 0x000
CTRL = 0x004
STATUS = 0x008
VIEWSETS = 0x00C
ERR_WINDOW = 0x010
ERR_FRAME = 0x014
ERR_STEP = 0x018
PERF_SWITCH = 0x01C
PERF_VIEWSET = 0x020
MAPPED = (ID, CTRL, STATUS, VIEWSETS, ERR_WINDOW, ERR_FRAME, ERR_STEP, PERF_SWITCH, PERF_VIEWSET)

ENABLE = 1
CLEAR = 2
HALT_ON_ERROR = 8
CORE_READY = 1
BUSY = 2
DIRECTION_FORWARD = 4
PENDING = 8
TILE_BUSY = 16
HALTED = 32
# STATUS without the direction bit, which a core reset leaves open
CORE_STATE = CORE_READY | BUSY | PENDING | TILE_BUSY | HALTED

DATA_DEPTH = 32768
SCRIPT_DEPTH = 8192

# Position-switch latency from the plan's pipeline table
SWITCH_LATENCY = 6
BACK_SWITCH_LATENCY = 5

COUNTERS = (("viewsets", VIEWSETS), ("err_window", ERR_WINDOW), ("err_frame", ERR_FRAME), ("err_step", ERR_STEP))


class Run:
    def __init__(self, name, lanes, seed, junk=True):
        self.name = name
        self.lanes = lanes
        self.rng = random.Random(seed)
        self.junk = junk
        self.commands = []
        self.data = []
        self.slice = Slice(lanes)
        self.view_frames = 0
        self.tile_frames = 0
        self.unsynced = 0  # view sets sent since the last wait for VIEWSETS
        self.queued_tile_frames = 0  # tile frames sent since the last drain
        self.cycles = 0  # rough clk cycles, for the watchdog
        self.halt_bit = False  # CTRL.halt_on_error in the slave
        self.received_samples = None  # what the set of the last view frame reads from its bank half
        self.emit(OP_SET, KEY_WATCHDOG_US, 0)  # patched in finish()

    # SCRIPT AND DATA
    def emit(self, op, a=0, b=0, c=0, d=0):
        word = (op << 120) | ((a & 0xFFFFFF) << 96) | ((b & 0xFFFFFFFF) << 64) | ((c & 0xFFFFFFFF) << 32) | (d & 0xFFFFFFFF)
        self.commands.append(word)

    def store(self, words, tlasts=None, gaps=None):
        index = len(self.data)
        for position, word in enumerate(words):
            tlast = tlasts[position] if tlasts else 0
            gap = gaps[position] if gaps else 0
            self.data.append((word & MASK256) | (tlast << 256) | (min(gap, 127) << 257))
        return index

    def set(self, key, value):
        self.emit(OP_SET, key, value)

    def phase(self, number):
        self.emit(OP_PHASE, number)

    # STREAMS
    def send_view(self, beats, tlast_at=None, trailing=(), gaps=None):
        """tlast_at: index of the beat with tlast (default last, None in trailing when missing)."""
        words = list(beats) + list(trailing)
        tlasts = [0] * len(words)
        if tlast_at is None:
            tlast_at = len(beats) - 1
        if tlast_at >= 0:
            tlasts[tlast_at] = 1
        if trailing:
            tlasts[-1] = 1
        self.emit(OP_SVIEW, len(words), self.store(words, tlasts, gaps))
        # Beats after the last one are discarded when tlast is missing.
        self.received_samples = self.slice.receive_view(list(beats[:tlast_at + 1]) if tlast_at >= 0 else list(beats))
        self.view_frames += 1
        self.cycles += len(words)
        return self.view_frames

    def send_tile(self, beats, tlast_at=None, trailing=(), gaps=None):
        words = list(beats) + list(trailing)
        tlasts = [0] * len(words)
        if tlast_at is None:
            tlast_at = len(beats) - 1
        if tlast_at >= 0:
            tlasts[tlast_at] = 1
        if trailing:
            tlasts[-1] = 1
        self.emit(OP_STILE, len(words), self.store(words, tlasts, gaps))
        self.tile_frames += 1
        self.queued_tile_frames += 1
        self.cycles += len(words)
        return self.tile_frames

    def mask_index(self, mask, tlast=True):
        return self.store([mask], [1 if tlast else 0])

    def expect_view(self, beats, mask=MASK256):
        tlasts = [0] * len(beats)
        tlasts[-1] = 1
        index = self.store(beats, tlasts)
        self.emit(OP_EVIEW, len(beats), index, self.mask_index(mask))

    def expect_tile(self, beats, mask=MASK256):
        tlasts = [0] * len(beats)
        tlasts[-1] = 1
        index = self.store(beats, tlasts)
        self.emit(OP_ETILE, len(beats), index, self.mask_index(mask))

    # BUS
    def write(self, address, value, idle=0):
        self.emit(OP_WRITE, idle, address, value)
        if address & ~3 == CTRL:
            self.take_control(value)
        self.cycles += 9

    def take_control(self, value):
        self.halt_bit = bool(value & HALT_ON_ERROR)
        self.slice.take_control(self.halt_bit)

    def read(self, address, value, mask=0xFFFFFFFF, idle=0):
        self.emit(OP_READ, idle, address, value, mask)
        self.cycles += 9

    def poll(self, address, value, mask=0xFFFFFFFF, timeout=2000):
        self.emit(OP_POLL, timeout, address, value, mask)
        self.cycles += 60

    def settle(self):
        self.emit(OP_SETTLE)
        self.cycles += 150

    def wait(self, cycles):
        self.emit(OP_WAIT, cycles)
        self.cycles += cycles

    def drain(self, timeout=20000, extra=8):
        self.emit(OP_DRAIN, timeout, extra)
        self.queued_tile_frames = 0
        self.cycles += extra

    def sync(self, timeout=40000):
        """Waits until every view set sent so far has completed."""
        if self.unsynced:
            self.drain(timeout)
            self.poll(VIEWSETS, self.slice.counters["viewsets"], 0xFFFF, timeout)
            self.unsynced = 0

    def core_reset(self):
        # The core takes the slave's bit with the first transfer after the release.
        self.slice.core_reset()
        self.slice.take_control(self.halt_bit)
        self.unsynced = 0

    def check_counters(self):
        self.sync()
        self.drain()
        self.settle()
        for name, address in COUNTERS:
            self.read(address, self.slice.counters[name])

    def clear_counters(self):
        self.write(CTRL, ENABLE | CLEAR)
        self.slice.clear()
        self.settle()

    def start(self):
        self.emit(OP_LANES, self.lanes)
        self.read(ID, ID_BASE | self.lanes)
        self.poll(STATUS, CORE_READY, CORE_READY)
        self.write(CTRL, ENABLE)
        self.read(CTRL, ENABLE)

    # FRAMES
    def junk_bits(self, bits):
        return self.rng.getrandbits(bits) if self.junk else 0

    def view_beats(self, header, samples=None):
        header.control_reserved = self.junk_bits(252)
        for sets in header.coefficients:
            for coefficients in sets:
                coefficients.reserved = self.junk_bits(8)
        beats = header.encode()
        if samples is not None:
            beats += encode_samples(samples)
        return beats

    def command(self, operation, pair):
        return tile_command(operation, pair, self.junk_bits(253))

    def load(self, pair, columns, gaps=None, received=256, tlast_at=None, trailing=(), sync=True):
        if sync:
            self.sync()
        beats = [self.command(OP_LOAD, pair)] + list(columns)
        if received < 256:
            beats = beats[:received + 1]
        ordinal = self.send_tile(beats, tlast_at=tlast_at, trailing=trailing, gaps=gaps)
        self.slice.load(pair, columns, received)
        return ordinal

    def unload(self, pair, trailing=None, sync=True):
        if sync:
            self.sync()
        contents, known = self.slice.unload(pair)
        self.expect_tile(contents, known)
        if trailing:
            return self.send_tile([self.command(OP_UNLOAD, pair)], tlast_at=-1, trailing=trailing)
        self.cycles += 260
        return self.send_tile([self.command(OP_UNLOAD, pair)])

    def settle_tiles(self):
        # A set can start between two queued tile operations, before the second command beat is taken.
        if self.queued_tile_frames > 1:
            self.drain()

    def backprojection(self, header, samples, gaps=None, apply=True):
        self.settle_tiles()
        ordinal = self.send_view(self.view_beats(header, samples), gaps=gaps)
        self.unsynced += 1
        if apply:
            self.slice.backproject(header, self.received_samples)
        self.cycles += 1100
        return ordinal

    def forward(self, header, gaps=None, apply=True, allow_doubt=False):
        self.settle_tiles()
        ordinal = self.send_view(self.view_beats(header), gaps=gaps)
        self.unsynced += 1
        if apply:
            self.expect_forward(header, allow_doubt)
        self.cycles += 1100 * (1 << header.passes_log2)
        return ordinal

    def expect_forward(self, header, allow_doubt=False):
        result = self.slice.forward(header)
        if result.doubtful and not allow_doubt:
            raise ValueError(f"{self.name}: forward case depends on an open question: {sorted(set(result.doubtful))}")
        self.expect_view(encode_result(result.bins), MASK256 if result.valid else 0)
        return result

    def repeat_forward(self, header, count):
        """The same forward set sent count times, from one copy of its frame and result."""
        self.settle_tiles()
        beats = self.view_beats(header)
        tlasts = [0] * len(beats)
        tlasts[-1] = 1
        frame = self.store(beats, tlasts)
        result = forward(self.slice.pairs[header.work_pair], header, self.lanes)
        if result.doubtful:
            raise ValueError(f"{self.name}: repeated set depends on an open question")
        expected = self.store(encode_result(result.bins), [0] * (RESULT_BEATS - 1) + [1])
        mask = self.mask_index(MASK256 if result.valid else 0)
        for _ in range(count):
            self.emit(OP_SVIEW, len(beats), frame)
            self.slice.receive_view(beats)
            self.emit(OP_EVIEW, RESULT_BEATS, expected, mask)
            self.count_forward(result)
            self.view_frames += 1
            self.unsynced += 1
            self.cycles += 1100

    def count_forward(self, result):
        self.slice.count("err_window", result.err_window)
        self.slice.count("err_step", result.err_step)
        self.slice.count("viewsets")

    def repeat_bad_tile_frames(self, count):
        index = self.store([tile_command(2, 1, self.junk_bits(253))], [1])
        self.emit(OP_REPEAT, 1, index, 1, count)
        self.tile_frames += count
        self.queued_tile_frames += count
        self.slice.count("err_frame", count)
        self.cycles += count + 10

    # HALT ON FRAME ERROR
    def control(self, value):
        """CTRL write that the core has taken on return."""
        self.write(CTRL, value)
        if value & CLEAR:
            self.slice.clear()
        self.settle()

    def status(self, forward_last, pending=False):
        value = CORE_READY | (HALTED if self.slice.halted else 0) | (PENDING if pending else 0)
        return value | (DIRECTION_FORWARD if forward_last else 0)

    def quiet(self, cycles):
        self.emit(OP_QUIET, cycles)
        self.cycles += cycles

    def check_halted(self, forward_last, quiet=1600):
        """A set waits in the shadow table behind the halt: no result leaves, VIEWSETS stands."""
        if not self.slice.halted:
            raise ValueError(f"{self.name}: the model holds no halt here")
        self.quiet(quiet)
        self.poll(STATUS, self.status(forward_last, pending=True), timeout=400)
        self.read(VIEWSETS, self.slice.counters["viewsets"])
        self.read(ERR_FRAME, self.slice.counters["err_frame"])

    def read_either(self, address, first, second, mask=0):
        self.emit(OP_READ2, mask, address, first, second)
        self.cycles += 9

    def read_paired(self, address, when_zero, otherwise, mask=0):
        """Expects when_zero if the value kept by the last read_either was zero, else otherwise."""
        self.emit(OP_PAIRED, mask, address, when_zero, otherwise)
        self.cycles += 9

    def fabric_release(self):
        """After hresetn the core takes the slave's reset bit with the first transfer."""
        self.halt_bit = False
        self.slice.take_control(False)

    # S_TILE ORDER
    def read_after_tile(self, frame, address, before, after, mask=0, last=False):
        """Reads address, expecting before while the beat of s_tile frame `frame` that shows its error
        (its command beat, or its last beat) has not been taken, and after once it has."""
        self.emit(OP_READ_AFTER, frame | ((1 << 23) if last else 0), address | (mask << 16), before, after)
        self.cycles += 9

    def wait_end(self, stream, frame):
        self.emit(OP_WAITEND, stream, frame)

    def expect_forward_after(self, header, tile_frame, view_frame, before, after):
        """The set of s_view frame view_frame projects the tile before the load of s_tile frame
        tile_frame, or the tile after it when that command beat was taken before the frame ended."""
        result, other = (forward(columns, header, self.lanes) for columns in (before, after))
        if result.doubtful or other.doubtful or not result.valid:
            raise ValueError(f"{self.name}: forward case depends on an open question")
        self.count_forward(result)
        index = self.store(encode_result(result.bins), [0] * (RESULT_BEATS - 1) + [1])
        other_index = self.store(encode_result(other.bins), [0] * (RESULT_BEATS - 1) + [1])
        self.set(KEY_OTHER_TILE, tile_frame)
        self.set(KEY_OTHER_VIEW, view_frame)
        self.emit(OP_EVIEW_AFTER, RESULT_BEATS, index, self.mask_index(MASK256), other_index)

    def error_sweep(self, offset_ps, frame, value):
        self.emit(OP_ERROR_SWEEP, offset_ps, frame, value)
        self.tile_frames += 1
        self.cycles += 40

    def finish(self):
        self.drain(60000)
        self.emit(OP_END)
        watchdog_us = max(20, int(self.cycles * 0.666e-3 * 3) + 10)
        self.commands[0] = (OP_SET << 120) | (KEY_WATCHDOG_US << 96) | (watchdog_us << 64)
        if len(self.data) > DATA_DEPTH or len(self.commands) > SCRIPT_DEPTH:
            raise ValueError(f"{self.name}: {len(self.data)} data words, {len(self.commands)} commands")

    def write_files(self, directory):
        with open(os.path.join(directory, f"{self.name}.script.hex"), "w") as handle:
            handle.write(f"// generated by model/make_cases.py, run {self.name}, LANES {self.lanes}\n")
            for word in self.commands:
                handle.write(f"{word:032x}\n")
        with open(os.path.join(directory, f"{self.name}.data.hex"), "w") as handle:
            handle.write(f"// generated by model/make_cases.py, run {self.name}, LANES {self.lanes}\n")
            for word in self.data:
                handle.write(f"{word:066x}\n")


# DATA SOURCES
def random_tile(rng, full_range=False):
    columns = []
    for _ in range(COLUMNS):
        if full_range:
            voxels = [rng.getrandbits(32) for _ in range(8)]
        else:
            voxels = [rng.randint(-(1 << 20), 1 << 20) for _ in range(8)]
        columns.append(column_word(voxels))
    return columns


def realistic_tile(rng):
    columns = []
    for y in range(16):
        for x in range(16):
            voxels = []
            for lane in range(8):
                base = 0.019 * (1.0 + 0.3 * math.sin(0.4 * x + 0.2 * lane) * math.cos(0.3 * y))
                voxels.append(int(round(base * 256 * 1000)) + rng.randint(-64, 64))
            columns.append(column_word(voxels))
    return columns


def random_samples(rng, full_range=True):
    limit = 32767 if full_range else 4000
    return [[[rng.randint(-limit - 1 if full_range else -limit, limit) for _ in range(32)] for _ in range(16)] for _ in range(POSITIONS)]


def realistic_samples(rng, view):
    samples = []
    for p in range(POSITIONS):
        rows = []
        for row in range(16):
            values = []
            for channel in range(32):
                level = 9000 + 6000 * math.sin(0.17 * channel + 0.05 * row + 0.3 * view + 0.5 * p)
                values.append(int(level) + rng.randint(-300, 300))
            rows.append(values)
        samples.append(rows)
    return samples


SCANNER = Scanner()


def realistic_header(direction, view, lanes, work_pair=0, passes_log2=0, scanner=SCANNER):
    angle = 0.31 + 0.0123 * view
    tile = Tile(38.0 + 0.5 * (view % 3), -22.0, -9.0 + 0.2 * (view % 5), angle)
    positions, report = view_geometry(scanner, tile, lanes)
    FIT_REPORTS.append(report)
    return Header(direction, work_pair, passes_log2, [tuple(sets) for sets in positions])


def linear_header(direction, positions, work_pair=0, passes_log2=0):
    """positions: four tuples for linear_sets()."""
    return Header(direction, work_pair, passes_log2, [linear_sets(*spec) for spec in positions])


FIT_REPORTS = []


# RUN 1: SUSTAINED WORKLOAD
def run_workload(lanes):
    run = Run("workload", lanes, 101, junk=False)
    run.start()
    run.phase(1)
    run.load(0, realistic_tile(run.rng))
    run.drain()

    run.phase(2)
    run.emit(OP_MEASURE, 1)
    for view in range(6):
        run.backprojection(realistic_header(BACKPROJECTION, view, lanes), realistic_samples(run.rng, view))
    run.sync()
    run.emit(OP_MEASURE, 3, 2, 1, 0)
    run.settle()
    run.read(PERF_SWITCH, BACK_SWITCH_LATENCY)

    run.phase(3)
    run.unload(0)
    run.drain()

    run.phase(4)
    run.emit(OP_MEASURE, 2)
    for view in range(6, 12):
        run.forward(realistic_header(FORWARD, view, lanes))
    run.drain(30000)
    run.emit(OP_MEASURE, 3, 2, 1, 1)
    run.check_counters()
    run.emit(OP_MEASURE, 5, SWITCH_LATENCY)
    run.finish()
    return run


# RUN 2: BACKPRESSURE
def run_backpressure(lanes):
    run = Run("backpressure", lanes, 202)
    run.start()
    run.set(KEY_VIEW_GAP, 30)
    run.set(KEY_VIEW_GAP_MAX, 6)
    run.set(KEY_TILE_GAP, 25)
    run.set(KEY_TILE_GAP_MAX, 4)

    run.phase(1)
    run.load(0, random_tile(run.rng, full_range=True))
    run.load(1, random_tile(run.rng))
    for view in range(3):
        gaps = [0] * (HEADER_BEATS + 128)
        for beat in (1, 6, 7, 8, 70, 134):
            gaps[beat] = 3 + view
        run.backprojection(realistic_header(BACKPROJECTION, 20 + view, lanes, work_pair=view % 2), random_samples(run.rng), gaps=gaps)

    run.phase(2)
    run.set(KEY_MTILE_MODE, 3)
    run.set(KEY_MTILE_BURST, 9)
    run.unload(0)
    run.unload(1)
    run.drain(40000)
    run.check_counters()

    # bins of the second set wait in their half, the third waits for a free half
    run.phase(3)
    run.set(KEY_MVIEW_MODE, 2)
    for view in range(4):
        gaps = [0, 5, 0, 0, 0, 0, 9] if view % 2 else None
        run.forward(realistic_header(FORWARD, 30 + view, lanes, work_pair=view % 2), gaps=gaps)
    run.wait(4000)
    run.poll(STATUS, CORE_READY | PENDING, CORE_READY | PENDING)
    run.set(KEY_MVIEW_MODE, 3)
    run.set(KEY_MVIEW_BURST, 7)
    run.wait(1500)
    run.set(KEY_MVIEW_MODE, 1)
    run.set(KEY_MVIEW_LOW, 40)
    run.set(KEY_MVIEW_BURST, 12)
    run.drain(40000)

    run.phase(4)
    run.set(KEY_MTILE_MODE, 1)
    run.set(KEY_MTILE_LOW, 50)
    run.set(KEY_MTILE_BURST, 20)
    run.unload(1)
    for view in range(2):
        run.forward(realistic_header(FORWARD, 40 + view, lanes, work_pair=0))
    run.drain(40000)
    run.check_counters()

    # samples held at their first beat until the bins of that half have gone out
    run.phase(5)
    run.set(KEY_MVIEW_MODE, 2)
    run.set(KEY_VIEW_GAP, 0)
    run.forward(realistic_header(FORWARD, 50, lanes, work_pair=0))
    run.forward(realistic_header(FORWARD, 51, lanes, work_pair=0))
    # The input slice keeps sample beat 8 through the stall, so this set reads channels 0 to 2 of rows 8 to 15.
    corner = [(0.3 + 0.2 * p, 0.12, 0.1, 8.3 + 0.5 * p, 0.83) for p in range(POSITIONS)]
    run.backprojection(linear_header(BACKPROJECTION, corner), random_samples(run.rng))
    run.wait(3000)
    run.set(KEY_MVIEW_MODE, 1)
    run.set(KEY_MVIEW_LOW, 60)
    run.set(KEY_MVIEW_BURST, 8)
    run.unload(0)
    run.drain(40000)
    run.check_counters()
    run.finish()
    return run


TILE_BURST = 16


def bad_tile_frames(run, count, operation=2):
    for index in range(count):
        run.send_tile([tile_command(operation + (index & 1), index & 1, run.junk_bits(253))])
        run.slice.frame_error()


# RUN 3: CORE RESET ALONE
def run_core_reset(lanes):
    run = Run("core_reset", lanes, 303)
    run.start()
    run.phase(1)
    run.load(0, random_tile(run.rng))
    run.load(1, random_tile(run.rng))
    bad_tile_frames(run, 1)
    run.drain()
    run.check_counters()

    # forward sets, a backprojection frame and a tile load in flight
    run.phase(2)
    run.forward(realistic_header(FORWARD, 1, lanes))
    run.forward(realistic_header(FORWARD, 2, lanes), apply=False)
    run.expect_view([0] * RESULT_BEATS, 0)
    third = run.backprojection(realistic_header(BACKPROJECTION, 3, lanes), random_samples(run.rng), apply=False)
    run.emit(OP_WAITBEAT, 0, third)
    run.send_tile([run.command(OP_LOAD, 1)] + random_tile(run.rng))
    run.wait(150)
    run.emit(OP_RESET, RESET_CORE, 0, FLAG_ABANDON | FLAG_ASSERT_ONLY)
    run.core_reset()

    # bus during core reset
    run.phase(3)
    run.write(CTRL, ENABLE | CLEAR)
    run.poll(STATUS, 0, CORE_READY, timeout=200)
    run.read(CTRL, ENABLE)
    run.write(ERR_FRAME, 0xFFFF)
    run.wait(200)
    fresh = random_tile(run.rng)
    load_ordinal = run.load(0, fresh)
    run.emit(OP_RELEASE, RESET_CORE, 0, FLAG_FIRST_CYCLE, ENABLE)
    run.emit(OP_WAITBEAT, 1, load_ordinal)

    # forward after reset starts on cleared halves
    run.phase(4)
    run.forward(realistic_header(FORWARD, 4, lanes))
    run.backprojection(realistic_header(BACKPROJECTION, 5, lanes), random_samples(run.rng))
    run.unload(0)
    run.drain(30000)
    run.check_counters()

    # core reset while m_view holds a beat
    run.phase(5)
    run.set(KEY_MVIEW_MODE, 2)
    run.forward(realistic_header(FORWARD, 6, lanes), apply=False)
    run.expect_view([0] * RESULT_BEATS, 0)
    run.wait(1400)
    run.emit(OP_RESET, RESET_CORE, 0, FLAG_ABANDON)
    run.core_reset()
    run.set(KEY_MVIEW_MODE, 0)
    run.emit(OP_QUIET, 600)
    run.poll(STATUS, CORE_READY, CORE_READY)
    run.read(CTRL, ENABLE)
    run.load(0, random_tile(run.rng))
    run.forward(realistic_header(FORWARD, 7, lanes))
    run.drain(30000)
    run.check_counters()
    halt_core_reset(run, lanes)
    run.finish()
    return run


# RUN 4: FABRIC RESET ALONE
def run_fabric_reset(lanes):
    run = Run("fabric_reset", lanes, 404)
    run.start()
    run.phase(1)
    run.load(0, random_tile(run.rng))
    bad_tile_frames(run, 2)
    run.drain()
    run.check_counters()

    # set in flight completes, the next waits for enable
    run.phase(2)
    run.forward(realistic_header(FORWARD, 1, lanes))
    run.poll(STATUS, CORE_READY | BUSY, CORE_READY | BUSY, timeout=300)
    run.emit(OP_RESET, RESET_FABRIC, 0, FLAG_FIRST_CYCLE, CLEAR)
    run.slice.clear()
    run.settle()
    run.read(CTRL, 0)
    second = realistic_header(FORWARD, 2, lanes)
    run.send_view(run.view_beats(second))
    run.emit(OP_WAITOUT, 20000, 0, 0)
    run.emit(OP_QUIET, 2000)
    run.poll(STATUS, CORE_READY | PENDING | DIRECTION_FORWARD, CORE_READY | BUSY | PENDING | DIRECTION_FORWARD)
    run.slice.count("viewsets")
    run.read(VIEWSETS, 1)
    run.read(ERR_FRAME, 0)
    run.write(CTRL, ENABLE)
    run.expect_forward(second)
    run.cycles += 1100
    run.drain(30000)
    run.check_counters()

    # streams keep running through a long fabric reset
    run.phase(3)
    run.forward(realistic_header(FORWARD, 3, lanes))
    run.wait(300)
    run.load(1, random_tile(run.rng), sync=False)
    run.emit(OP_RESET, RESET_FABRIC, 0, FLAG_ASSERT_ONLY)
    run.write(CTRL, ENABLE | CLEAR)
    run.read(CTRL, 0)
    run.wait(1500)
    run.emit(OP_RELEASE, RESET_FABRIC, 0, 0, 0)
    run.read(CTRL, 0)
    run.write(CTRL, ENABLE)
    run.unload(1)
    run.drain(30000)
    run.check_counters()

    # minimum length while idle
    run.phase(4)
    run.emit(OP_RESET, RESET_FABRIC, 0, FLAG_FIRST_CYCLE, ENABLE)
    run.settle()
    run.check_counters()
    run.forward(realistic_header(FORWARD, 4, lanes))
    run.drain(30000)
    run.check_counters()
    halt_fabric_reset(run, lanes)
    run.finish()
    return run


# RUN 5: RESETS AT MINIMUM LENGTH AND ACROSS A TRANSFER
def run_reset_sweep(lanes):
    run = Run("reset_sweep", lanes, 505)
    run.start()
    run.set(KEY_SETTLE, 24)

    run.phase(1)
    for domain in (RESET_CORE, RESET_FABRIC, RESET_BOTH):
        run.emit(OP_RESET, domain, 0, FLAG_FIRST_CYCLE, ENABLE)
        if domain & RESET_CORE:
            run.core_reset()
        run.poll(STATUS, CORE_READY, CORE_READY)
    run.load(0, random_tile(run.rng))
    run.forward(realistic_header(FORWARD, 1, lanes))
    run.drain(30000)
    run.check_counters()

    run.phase(2)
    reserved = run.store([tile_command(2, 0)], [1])
    sweeps = [(RESET_CORE, [700 * step + 13 * (step % 7) for step in range(30)]),
              (RESET_FABRIC, [2000 * step for step in range(11)]),
              (RESET_BOTH, [1400 * step + 71 for step in range(15)])]
    for domain, offsets in sweeps:
        for offset in offsets:
            bad_tile_frames(run, 2)
            run.drain()
            run.settle()
            run.read(ERR_FRAME, 2)
            inject = 3 if domain == RESET_FABRIC else 0
            run.emit(OP_SWEEP, domain, offset, ENABLE | CLEAR, (reserved << 16) | (inject << 8))
            if domain & RESET_FABRIC:
                run.write(CTRL, ENABLE)
            run.settle()
            # A clear written more than six hclk cycles before the reset must have been applied.
            if domain == RESET_FABRIC and offset < 16000:
                run.emit(OP_READ2, 0, ERR_FRAME, 2 + inject, inject)
            elif domain == RESET_FABRIC:
                run.emit(OP_READ2, 0, ERR_FRAME, inject, inject)
            else:
                run.emit(OP_READ2, 0, ERR_FRAME, 0, 0)
            bad_tile_frames(run, 2)
            run.settle()
            run.emit(OP_READREL, 0, ERR_FRAME, 2)
            run.write(CTRL, ENABLE | CLEAR)
            run.settle()
            run.read(ERR_FRAME, 0)
            run.cycles += 400
    run.core_reset()
    run.slice.clear()

    run.phase(3)
    run.read(CTRL, ENABLE)
    run.load(0, random_tile(run.rng))
    run.forward(realistic_header(FORWARD, 2, lanes))
    run.backprojection(realistic_header(BACKPROJECTION, 3, lanes), random_samples(run.rng))
    run.unload(0)
    run.drain(30000)
    run.check_counters()
    halt_both_resets(run, lanes)
    run.finish()
    return run


# RUN 6: FORWARD ROW STEPS AND PASSES
def step_header(rng, dv, passes_log2=0, work_pair=0):
    positions = []
    for p in range(POSITIONS):
        u0 = 3.0 + 0.5 * (p & 1) + rng.random()
        du_dx = 0.62 + 0.05 * p
        du_dy = 0.55 - 0.07 * p
        span = abs(dv) * 7
        v0 = (0.3 + 0.5 * (p >> 1) + rng.random() * 0.3) if dv >= 0 else span + 0.2 + 0.5 * (p >> 1)
        positions.append((u0, du_dx, du_dy, v0, dv, 0.011, -0.009))
    return linear_header(FORWARD, positions, work_pair, passes_log2)


def climb_header(dv, passes_log2, work_pair=0):
    positions = []
    for p in range(POSITIONS):
        u0 = 3.0 + 0.5 * p
        v0 = 0.1 + 0.1 * (p & 1)
        positions.append((u0, 0.62, 0.55, v0, dv, 0.5, 0.36 - 0.02 * p))
    return linear_header(FORWARD, positions, work_pair, passes_log2)


# At 0.25 mm planes the row step stays below 0.5 over the whole field of view.
FINE_SCANNER = Scanner(plane=0.25)


def two_pass_header(view, lanes):
    header = realistic_header(FORWARD, view, lanes, passes_log2=1, scanner=FINE_SCANNER)
    single = forward([0] * COLUMNS, Header(FORWARD, 0, 0, header.coefficients), lanes)
    if single.err_step == 0:
        raise ValueError(f"forward_steps: view {view} at 0.25 mm planes fits in one pass")
    return header


def run_forward_steps(lanes):
    run = Run("forward_steps", lanes, 606)
    run.start()
    run.phase(1)
    run.load(0, random_tile(run.rng, full_range=True))
    run.load(1, random_tile(run.rng))
    run.drain()

    run.phase(2)
    run.emit(OP_MEASURE, 2)
    for dv in (0.5, 0.5, 0.75, 0.75, 1.0, 1.0, -0.75, 0.5, 1.0):
        run.forward(step_header(run.rng, dv, work_pair=0))
    run.drain(30000)
    run.emit(OP_MEASURE, 6, 2, 1100)

    run.phase(3)
    run.forward(step_header(run.rng, 0.3, passes_log2=1, work_pair=1))
    run.forward(step_header(run.rng, 0.15, passes_log2=2, work_pair=0))
    run.forward(step_header(run.rng, 0.1, passes_log2=3, work_pair=1))
    run.forward(step_header(run.rng, 0.3, passes_log2=1, work_pair=0))
    run.drain(40000)
    run.check_counters()

    # lane 0 left out of a pass on every row from 0 to 13
    run.phase(4)
    run.forward(climb_header(0.3, passes_log2=1, work_pair=1))
    run.forward(climb_header(0.3, passes_log2=2, work_pair=0))
    run.drain(40000)
    run.check_counters()

    # two-pass interval at the bench geometry
    run.phase(5)
    two_pass_interval = POSITIONS * (1 + 2 * COLUMNS) + 2
    run.emit(OP_MEASURE, 2)
    header = two_pass_header(0, lanes)
    for _ in range(6):
        run.forward(header)
    run.drain(40000)
    run.emit(OP_MEASURE, 3, 2, 1, 1)
    run.emit(OP_MEASURE, 7, two_pass_interval)
    run.check_counters()

    # Allow one cycle over the interval when the view changes every set. Unload reads give way to
    # the fetches of the running set, so a result frame can start a cycle early or late.
    run.phase(6)
    run.emit(OP_MEASURE, 2)
    for view in range(1, 7):
        run.forward(two_pass_header(view, lanes))
    run.drain(40000)
    run.emit(OP_MEASURE, 6, 2, two_pass_interval + 1)
    run.check_counters()

    # 0.25 mm planes in one pass
    run.phase(7)
    run.forward(realistic_header(FORWARD, 7, lanes, scanner=FINE_SCANNER))
    run.drain(30000)
    run.check_counters()
    run.finish()
    return run


# RUN 7: WINDOW EDGES
def edge_header(direction, lanes, beyond, work_pair=0):
    """Rows just inside the 16-row condition, or one row beyond it at some columns."""
    step = 14.0 / (lanes - 1)
    top = 1.2 if beyond else 0.99
    positions = []
    for p in range(POSITIONS):
        positions.append((2.0 + 0.25 * p, 0.7, 0.6, 0.0, step, top / 30.0, top / 30.0))
    return linear_header(direction, positions, work_pair)


def rounding_header(direction, lanes, work_pair=0):
    """Coordinates on the rounding boundaries of channels 0, 31 and rows 0, 15."""
    tiny = 2.0 ** -20
    half_step = 2.0 ** -9
    last_lane = lanes - 1
    return linear_header(direction, [
        (-half_step, -tiny, 0.0, 3.0, 1.0),
        (31.0 - half_step, -tiny, 0.0, 3.0, 1.0),
        (9.0, 0.5, 0.5, -half_step, 1.0, 0.0, -tiny),
        (9.0, 0.5, 0.5, 15.0 - half_step - last_lane, 1.0, 0.0, -tiny),
    ], work_pair)


def run_window_edges(lanes):
    run = Run("window_edges", lanes, 707)
    run.start()
    run.phase(1)
    run.load(0, random_tile(run.rng))
    run.drain()
    for beyond in (False, True):
        run.backprojection(edge_header(BACKPROJECTION, lanes, beyond), random_samples(run.rng))
        run.unload(0)
        run.drain(30000)
        run.check_counters()

    run.phase(2)
    run.backprojection(rounding_header(BACKPROJECTION, lanes), random_samples(run.rng))
    run.unload(0)
    run.drain(30000)
    run.check_counters()

    run.phase(3)
    for beyond in (False, True):
        run.forward(edge_header(FORWARD, lanes, beyond))
    run.forward(rounding_header(FORWARD, lanes))
    run.drain(30000)
    run.check_counters()
    run.finish()
    return run


# RUN 8: MERGE WINDOW HAZARDS
def turn_header(base, per_column, lanes, rng, work_pair=0):
    positions = []
    for p in range(POSITIONS):
        v0 = 0.3 + 0.17 * p
        positions.append((base[p], per_column, 0.0, v0, 0.83, 0.004, 0.003))
    return linear_header(FORWARD, positions, work_pair)


def reversal_sets(rng):
    """One position whose channels go c, c + 2, c (c odd) at some serpentine turn, so that
    the word written back by one column is fetched again by the next."""
    order = [(x if y % 2 == 0 else 15 - x, y) for y in range(16) for x in range(16)]
    while True:
        slope = rng.uniform(0.95, 1.1) * rng.choice((1, -1))
        channel = Coefficients.from_real(rng.uniform(13.0, 18.0), slope, -slope * rng.uniform(0.9, 1.1),
                                         rng.uniform(-0.0078, 0.0078), rng.uniform(-0.0078, 0.0078),
                                         rng.uniform(-0.0078, 0.0078))
        channels = [split_coordinate(channel.evaluate(x, y))[0] for x, y in order]
        if min(channels) < 0 or max(channels) > 30:
            continue
        if any(abs(b - a) > 2 for a, b in zip(channels, channels[1:])):
            continue
        if any(a == c and a % 2 == 1 and abs(b - a) == 2 for a, b, c in zip(channels, channels[1:], channels[2:])):
            return (channel, Coefficients.from_real(0.4, 0.004), Coefficients.from_real(0.83))


def run_merge_window(lanes):
    run = Run("merge_window", lanes, 808)
    run.start()
    run.phase(1)
    run.load(0, random_tile(run.rng, full_range=True))
    run.drain()

    # serpentine turn at 0.75 channel per column
    run.phase(2)
    run.forward(turn_header([18.0, 18.25, 18.5, 18.75], 0.75, lanes, run.rng))
    run.forward(turn_header([17.0, 17.5, 18.125, 18.875], 0.75, lanes, run.rng))
    run.forward(turn_header([29.25, 29.5, 29.75, 30.0], -0.75, lanes, run.rng))

    # one channel per column across the position switches
    run.phase(3)
    run.forward(turn_header([3.0, 14.5, 3.25, 14.0], 1.0, lanes, run.rng))
    run.forward(turn_header([15.0, 15.5, 15.75, 15.25], -1.0, lanes, run.rng))

    # two channels per column, the largest step allowed
    run.phase(4)
    run.forward(turn_header([0.5, 0.25, 0.75, 0.0], 2.0, lanes, run.rng))
    run.forward(linear_header(FORWARD, [(0.3, 0.0, 2.0, 1.0, 0.83), (30.7, 0.0, -2.0, 1.0, 0.83),
                                        (1.5, 1.0, 0.0, 2.0, 0.6), (16.0, -1.0, 0.0, 0.5, 1.1)]))
    run.drain(40000)
    run.check_counters()

    # the same geometry backwards
    run.phase(5)
    samples = random_samples(run.rng)
    header = turn_header([18.0, 18.25, 18.5, 18.75], 0.75, lanes, run.rng)
    header.direction = BACKPROJECTION
    run.backprojection(header, samples)
    run.unload(0)
    run.drain(30000)
    run.check_counters()

    # a word that leaves the window comes back with the next column
    run.phase(6)
    for _ in range(2):
        run.forward(Header(FORWARD, 0, 0, [reversal_sets(run.rng) for _ in range(POSITIONS)]))
    run.drain(30000)
    run.check_counters()
    run.finish()
    return run


# RUN 9: FORWARD STARTS FROM ZERO BINS
def run_zero_bins(lanes):
    run = Run("zero_bins", lanes, 909)
    run.start()
    run.phase(1)
    run.load(0, random_tile(run.rng))
    run.load(1, random_tile(run.rng))
    for view in range(2):
        run.backprojection(realistic_header(BACKPROJECTION, view, lanes), random_samples(run.rng))
    for view in range(3):
        run.forward(realistic_header(FORWARD, 10 + view, lanes, work_pair=view & 1))
    run.drain(30000)
    run.check_counters()

    # both pairs after backprojection: sums in the work pair, three passes in the other
    run.phase(2)
    run.unload(0)
    run.unload(1)
    run.drain()

    # directions alternate back to back
    run.phase(3)
    for view in range(5):
        if view % 2 == 0:
            run.forward(realistic_header(FORWARD, 20 + view, lanes, work_pair=1))
        else:
            run.backprojection(realistic_header(BACKPROJECTION, 20 + view, lanes, work_pair=1), random_samples(run.rng))
    run.unload(1)
    run.drain(40000)
    run.check_counters()

    # after a core reset
    run.phase(4)
    run.emit(OP_RESET, RESET_CORE, 0, FLAG_ABANDON)
    run.core_reset()
    run.poll(STATUS, CORE_READY, CORE_READY)
    run.load(1, random_tile(run.rng, full_range=True))
    for view in range(2):
        run.forward(realistic_header(FORWARD, 30 + view, lanes, work_pair=1))
    run.drain(30000)
    run.check_counters()
    run.finish()
    return run


# RUN 10: REGISTERS
def run_registers(lanes):
    run = Run("registers", lanes, 1010)
    run.set(KEY_AHB_ATTRIBUTES, 1)
    run.start()

    run.phase(1)
    run.write(ID, 0xFFFFFFFF)
    run.read(ID, ID_BASE | lanes)
    run.read(ID | 3, ID_BASE | lanes)
    run.write(CTRL, 0xFFFFFFFC)
    run.read(CTRL, HALT_ON_ERROR)
    run.write(CTRL, 0xFFFFFFFF)
    run.slice.clear()
    run.read(CTRL, ENABLE | HALT_ON_ERROR)
    run.emit(OP_AHBX, AHBX_WRITE_READ, CTRL, 0, 0)
    run.emit(OP_AHBX, AHBX_WRITE_READ, CTRL, ENABLE, ENABLE)
    run.take_control(ENABLE)
    run.emit(OP_AHBX, AHBX_NOT_READY, CTRL, 0)
    run.emit(OP_AHBX, AHBX_IDLE, CTRL, 0)
    run.emit(OP_AHBX, AHBX_BUSY, CTRL, 0)
    run.emit(OP_AHBX, AHBX_UNSELECTED, CTRL, 0)
    run.read(CTRL, ENABLE)
    run.write(CTRL | 1, 0)
    run.read(CTRL | 2, 0)
    run.write(CTRL | 3, ENABLE)
    run.read(CTRL | 1, ENABLE)
    run.settle()
    run.read(STATUS, CORE_READY)
    for _, address in COUNTERS:
        run.read(address, 0)
    run.read(PERF_SWITCH, 0)
    run.read(PERF_VIEWSET, 0)

    # events in every counter, then one clear
    run.phase(2)
    run.load(0, random_tile(run.rng))
    bad_tile_frames(run, 3)
    run.forward(rounding_header(FORWARD, lanes))
    run.forward(triple_header(lanes))
    run.backprojection(realistic_header(BACKPROJECTION, 1, lanes), random_samples(run.rng))
    run.drain(30000)
    run.check_counters()
    run.read(STATUS, CORE_READY, CORE_READY | BUSY | PENDING | DIRECTION_FORWARD | TILE_BUSY)
    run.clear_counters()
    for _, address in COUNTERS:
        run.read(address, 0)
    run.read(PERF_SWITCH, 0)
    run.read(PERF_VIEWSET, 0)
    bad_tile_frames(run, 2)
    run.forward(realistic_header(FORWARD, 2, lanes))
    run.drain(30000)
    run.check_counters()
    run.read(STATUS, CORE_READY | DIRECTION_FORWARD)

    # unmapped words, reserved words and read-only registers ignore writes
    run.phase(3)
    run.emit(OP_RANGE, 0, 0x024, 0xFFC)
    run.emit(OP_RANGE, 1, 0x024, 0xFFC, 0xFFFFFFFF)
    for address in (ID, STATUS, VIEWSETS, ERR_WINDOW, ERR_FRAME, ERR_STEP, PERF_SWITCH, PERF_VIEWSET):
        run.write(address, 0xFFFFFFFF)
    run.emit(OP_RANGE, 0, 0x024, 0xFFC)
    run.read(ID, ID_BASE | lanes)
    run.read(CTRL, ENABLE)
    run.settle()
    run.check_counters()
    run.read(STATUS, CORE_READY | DIRECTION_FORWARD)
    run.emit(OP_RANGE, 1, 0x100, 0x17C, 0x5A5A5A5A)
    run.emit(OP_RANGE, 0, 0x100, 0x17C)

    # status bits
    run.phase(4)
    run.write(CTRL, 0)
    header = realistic_header(BACKPROJECTION, 3, lanes)
    samples = random_samples(run.rng)
    run.backprojection(header, samples)
    run.poll(STATUS, CORE_READY | PENDING, CORE_READY | BUSY | PENDING)
    run.wait(300)
    run.read(STATUS, CORE_READY | PENDING | DIRECTION_FORWARD)
    run.write(CTRL, ENABLE)
    run.poll(STATUS, CORE_READY | BUSY, CORE_READY | BUSY | PENDING | DIRECTION_FORWARD)
    run.sync()
    run.settle()
    run.read(STATUS, CORE_READY)
    run.set(KEY_MTILE_MODE, 2)
    run.unload(0)
    run.poll(STATUS, CORE_READY | TILE_BUSY, CORE_READY | TILE_BUSY | BUSY)
    run.wait(200)
    run.read(STATUS, CORE_READY | TILE_BUSY)
    run.set(KEY_MTILE_MODE, 0)
    run.drain()
    run.settle()
    run.read(STATUS, CORE_READY)
    run.check_counters()

    # view sets more than 2^16 cycles apart
    run.phase(5)
    run.forward(realistic_header(FORWARD, 4, lanes))
    run.sync()
    run.wait(0x10000 + 100)
    run.forward(realistic_header(FORWARD, 5, lanes))
    run.sync()
    run.settle()
    run.read(PERF_VIEWSET, 0xFFFF)
    run.check_counters()
    halt_registers(run, lanes)
    run.finish()
    return run


# RUN 11: TILE COMMANDS MEETING VIEW SETS
def run_conflicts(lanes):
    run = Run("conflicts", lanes, 1111)
    run.start()
    run.phase(1)
    run.load(0, random_tile(run.rng))
    run.load(1, random_tile(run.rng))
    run.drain()

    # load into the pair that forward projection does not use
    run.phase(2)
    run.forward(realistic_header(FORWARD, 1, lanes, work_pair=0))
    second = run.forward(realistic_header(FORWARD, 2, lanes, work_pair=0))
    run.emit(OP_WAITBEAT, 0, second, 16)
    loaded = run.load(1, random_tile(run.rng), sync=False)
    run.emit(OP_RATE, 1, loaded, 257 + 4)
    run.forward(realistic_header(FORWARD, 3, lanes, work_pair=1))
    run.drain(30000)

    # load into the pair in use waits for the running set only
    run.phase(3)
    running = realistic_header(FORWARD, 4, lanes, work_pair=1)
    waiting = realistic_header(FORWARD, 5, lanes, work_pair=1)
    run.forward(running)
    second = run.forward(waiting, apply=False)
    run.emit(OP_WAITBEAT, 0, second, 16)
    run.load(1, random_tile(run.rng), sync=False)
    run.expect_forward(waiting)
    run.drain(30000)

    # unload requested while a backprojection set runs
    run.phase(4)
    first = realistic_header(BACKPROJECTION, 6, lanes, work_pair=0)
    next_header = realistic_header(BACKPROJECTION, 7, lanes, work_pair=0)
    next_samples = random_samples(run.rng)
    run.backprojection(first, random_samples(run.rng))
    second = run.backprojection(next_header, next_samples, apply=False)
    run.emit(OP_WAITBEAT, 0, second, 16)
    run.unload(0, sync=False)
    run.slice.backproject(next_header, next_samples)
    run.unload(0)
    run.drain(30000)

    # load into a pair that backprojection uses, then forward from it
    run.phase(5)
    run.backprojection(realistic_header(BACKPROJECTION, 8, lanes, work_pair=0), random_samples(run.rng))
    run.poll(STATUS, CORE_READY | BUSY, CORE_READY | BUSY, timeout=400)
    run.load(1, random_tile(run.rng), sync=False)
    run.forward(realistic_header(FORWARD, 9, lanes, work_pair=1))
    run.drain(30000)

    # command and header together, then commands back to back
    run.phase(6)
    run.load(0, random_tile(run.rng))
    run.forward(realistic_header(FORWARD, 10, lanes, work_pair=0))
    run.unload(0)
    run.load(0, random_tile(run.rng))
    run.unload(0)
    run.unload(1)
    run.drain(30000)
    run.check_counters()
    halt_conflicts(run, lanes)
    tile_order(run, lanes)
    run.finish()
    return run


# RUN 12: FRAME AND STEP ERRORS
def triple_header(lanes, work_pair=0):
    """Exactly three lanes on row 1 in every column."""
    if lanes >= 5:
        dv = 0.45
    else:
        dv = 0.3
    return linear_header(FORWARD, [(5.0 + p, 0.6, 0.5, 0.1, dv) for p in range(POSITIONS)], work_pair)


def big_step_header(direction):
    return linear_header(direction, [(0.5, 0.0, 3.0, 1.0, 0.8), (45.5, 0.0, -3.0, 1.0, 0.8),
                                     (3.0, 0.5, 0.5, 1.0, 0.8), (0.25, 0.0, 3.0, 2.0, 0.7)])


def run_errors(lanes):
    run = Run("errors", lanes, 1212)
    run.start()
    run.phase(1)
    first_tile = random_tile(run.rng)
    run.load(0, first_tile)
    run.load(1, random_tile(run.rng))
    run.drain()

    # s_view: early tlast after position 2, missing tlast
    run.phase(2)
    kept = random_samples(run.rng)
    for view in range(2):
        run.backprojection(realistic_header(BACKPROJECTION, view, lanes), kept)
    header = realistic_header(BACKPROJECTION, 2, lanes)
    run.send_view(run.view_beats(header, random_samples(run.rng))[:HEADER_BEATS + 96])
    run.slice.count("err_frame")
    run.slice.backproject(header, run.received_samples)
    header = realistic_header(BACKPROJECTION, 3, lanes)
    samples = random_samples(run.rng)
    run.send_view(run.view_beats(header, samples), tlast_at=-1, trailing=[run.rng.getrandbits(256) for _ in range(3)])
    run.slice.count("err_frame")
    run.slice.backproject(header, samples)
    header = realistic_header(FORWARD, 4, lanes)
    run.send_view(run.view_beats(header), tlast_at=-1, trailing=[run.rng.getrandbits(256) for _ in range(2)])
    run.slice.count("err_frame")
    run.expect_forward(header)
    run.unload(0)
    run.drain(40000)
    run.check_counters()

    # s_tile: early and missing tlast, reserved operations, unload without tlast
    run.phase(3)
    columns = random_tile(run.rng)
    run.load(1, columns, received=101, tlast_at=101)
    run.slice.count("err_frame")
    run.unload(1)
    run.load(1, random_tile(run.rng), tlast_at=-1, trailing=[run.rng.getrandbits(256) for _ in range(4)])
    run.slice.count("err_frame")
    bad_tile_frames(run, 2)
    run.send_tile([tile_command(3, 0, run.junk_bits(253)), run.rng.getrandbits(256), run.rng.getrandbits(256)])
    run.slice.count("err_frame")
    run.unload(1, trailing=[run.rng.getrandbits(256)])
    run.slice.count("err_frame")
    run.drain()
    run.check_counters()

    # reserved commands back to back, one every two cycles
    first = run.tile_frames + 1
    bad_tile_frames(run, TILE_BURST)
    run.emit(OP_RATE, 1, first, 2 * TILE_BURST + 2, TILE_BURST - 1)
    run.drain()
    run.check_counters()

    # ERR_STEP: more than two channels between columns, three lanes on one row
    run.phase(4)
    run.forward(big_step_header(FORWARD), allow_doubt=True)
    run.forward(realistic_header(FORWARD, 5, lanes))
    run.backprojection(big_step_header(BACKPROJECTION), random_samples(run.rng))
    run.forward(triple_header(lanes))
    run.drain(40000)
    run.check_counters()

    # error counters saturate, and clear from saturation
    run.phase(5)
    outside = linear_header(FORWARD, [(4.0, 0.5, 0.5, -9.0, 1.0)] * POSITIONS)
    run.repeat_forward(outside, -(-0x10000 // (COLUMNS * POSITIONS * lanes)))
    run.repeat_forward(triple_header(lanes), -(-0x10000 // (COLUMNS * POSITIONS)))
    run.repeat_bad_tile_frames(0x10000)
    run.check_counters()
    run.clear_counters()
    run.forward(rounding_header(FORWARD, lanes))
    run.forward(triple_header(lanes))
    bad_tile_frames(run, 1)
    run.check_counters()
    halt_errors(run, lanes)
    cut_frames(run, lanes)
    run.finish()
    return run


# HALT ON FRAME ERROR
# Offsets of the error sweeps. The first frame is counted long before the write can reach the
# core and the last long after it must have, and the steps between cross the window.
SWEEP_OFFSETS = [0] + [16000 + 700 * step + 13 * (step % 7) for step in range(24)] + [40000]


def sweep_outcomes(offset, before, after):
    if offset == SWEEP_OFFSETS[0]:
        return before, before
    if offset == SWEEP_OFFSETS[-1]:
        return after, after
    return before, after


def hold_and_release(run, lanes, view, release, forward_last=True):
    """A forward set sent behind the halt must wait; release is the CTRL value that frees it."""
    # Send the probe only after the tile error is counted, or its set could start first.
    run.drain(20000, 64)
    header = realistic_header(FORWARD, view, lanes)
    run.forward(header, apply=False)
    run.check_halted(forward_last)
    run.control(release)
    run.expect_forward(header)
    run.cycles += 1100
    run.drain(30000)


def halt_registers(run, lanes):
    run.phase(6)
    run.read(ID, ID_BASE | lanes)
    run.write(CTRL, HALT_ON_ERROR)
    run.read(CTRL, HALT_ON_ERROR)
    run.emit(OP_AHBX, AHBX_WRITE_READ, CTRL, 0xFFFFFFFD, ENABLE | HALT_ON_ERROR)
    run.emit(OP_AHBX, AHBX_WRITE_READ, CTRL, 0x0000000C, HALT_ON_ERROR)
    run.emit(OP_AHBX, AHBX_WRITE_READ, CTRL, 0xFFFFFFF5, ENABLE)
    run.take_control(ENABLE)
    for kind in (AHBX_NOT_READY, AHBX_IDLE, AHBX_BUSY, AHBX_UNSELECTED):
        run.emit(OP_AHBX, kind, CTRL, ENABLE | HALT_ON_ERROR)
    run.read(CTRL, ENABLE)

    # refused writes stay out of the core
    run.settle()
    bad_tile_frames(run, 1)
    run.drain()
    run.settle()
    run.read(STATUS, run.status(True))

    # earlier errors leave no halt
    run.write(CTRL | 2, ENABLE | HALT_ON_ERROR)
    run.read(CTRL | 1, ENABLE | HALT_ON_ERROR)
    run.settle()
    run.read(STATUS, run.status(True))
    bad_tile_frames(run, 1)
    run.drain()
    run.settle()
    run.read(STATUS, run.status(True))
    hold_and_release(run, lanes, 6, ENABLE)
    run.settle()
    run.read(STATUS, run.status(True))
    run.check_counters()


def halt_errors(run, lanes):
    # short backprojection frame behind a running set
    run.phase(6)
    run.control(ENABLE | HALT_ON_ERROR)
    kept = random_samples(run.rng)
    for view in range(2):
        run.backprojection(realistic_header(BACKPROJECTION, 10 + view, lanes), kept)
    run.sync()
    run.backprojection(realistic_header(BACKPROJECTION, 12, lanes), random_samples(run.rng))
    damaged = realistic_header(BACKPROJECTION, 13, lanes)
    run.send_view(run.view_beats(damaged, random_samples(run.rng))[:HEADER_BEATS + 96])
    short = run.received_samples
    run.slice.frame_error()
    following = realistic_header(BACKPROJECTION, 14, lanes)
    following_samples = random_samples(run.rng)
    run.send_view(run.view_beats(following, following_samples))
    run.unsynced += 2
    run.cycles += 1100
    run.poll(VIEWSETS, run.slice.counters["viewsets"], 0xFFFF, 4000)
    run.check_halted(False)

    # unload while halted
    run.unload(0, sync=False)
    run.emit(OP_WAITOUT, 20000, 1, 0)
    run.control(ENABLE | HALT_ON_ERROR | CLEAR)
    run.slice.backproject(damaged, short)
    run.slice.backproject(following, following_samples)
    run.cycles += 2200
    run.unload(0)
    run.drain(30000)
    run.check_counters()

    # forward frame without tlast
    run.phase(7)
    run.forward(realistic_header(FORWARD, 15, lanes))
    damaged = realistic_header(FORWARD, 16, lanes)
    run.send_view(run.view_beats(damaged), tlast_at=-1, trailing=[run.rng.getrandbits(256) for _ in range(2)])
    run.slice.frame_error()
    following = realistic_header(FORWARD, 17, lanes)
    run.forward(following, apply=False)
    run.unsynced += 1
    run.emit(OP_WAITOUT, 20000, 0, 0)
    run.check_halted(True)
    loaded = run.load(1, random_tile(run.rng), sync=False)
    run.emit(OP_RATE, 1, loaded, 257 + 4)
    run.unload(1, sync=False)
    run.emit(OP_WAITOUT, 20000, 1, 0)
    run.control(ENABLE)
    run.expect_forward(damaged)
    run.expect_forward(following)
    run.cycles += 2200
    run.drain(30000)
    run.check_counters()

    # tlast on the control and a header beat
    run.phase(8)
    run.control(ENABLE | HALT_ON_ERROR)
    for beats, release in ((1, ENABLE), (5, ENABLE | HALT_ON_ERROR | CLEAR)):
        header = realistic_header(FORWARD, 17 + beats, lanes)
        run.send_view(run.view_beats(header)[:beats])
        run.slice.frame_error()
        run.check_halted(True)
        run.control(release)
        # The coefficients that never came leave the bins and the geometry counters open.
        run.expect_view([0] * RESULT_BEATS, 0)
        run.slice.count("viewsets")
        run.unsynced += 1
        run.cycles += 1100
        run.sync()
        run.read(ERR_FRAME, run.slice.counters["err_frame"])
        run.control(ENABLE | HALT_ON_ERROR | CLEAR)

    # s_tile length and command errors
    run.phase(9)
    run.load(1, random_tile(run.rng), received=101, tlast_at=101)
    run.slice.frame_error()
    hold_and_release(run, lanes, 30, ENABLE | HALT_ON_ERROR | CLEAR)
    run.load(1, random_tile(run.rng), tlast_at=-1, trailing=[run.rng.getrandbits(256) for _ in range(4)])
    run.slice.frame_error()
    hold_and_release(run, lanes, 31, ENABLE)
    run.control(ENABLE | HALT_ON_ERROR)
    bad_tile_frames(run, 1)
    hold_and_release(run, lanes, 32, ENABLE | HALT_ON_ERROR | CLEAR)
    run.send_tile([tile_command(3, 0, run.junk_bits(253)), run.rng.getrandbits(256), run.rng.getrandbits(256)])
    run.slice.frame_error()
    hold_and_release(run, lanes, 33, ENABLE)
    run.control(ENABLE | HALT_ON_ERROR)
    run.unload(1, trailing=[run.rng.getrandbits(256)])
    run.slice.frame_error()
    hold_and_release(run, lanes, 34, ENABLE | HALT_ON_ERROR | CLEAR)
    run.check_counters()

    # saturated ERR_FRAME
    run.phase(10)
    run.control(ENABLE)
    run.repeat_bad_tile_frames(0x10000)
    run.drain()
    run.control(ENABLE | HALT_ON_ERROR)
    run.read(ERR_FRAME, 0xFFFF)
    run.read(STATUS, run.status(True))
    bad_tile_frames(run, 1)
    hold_and_release(run, lanes, 35, ENABLE)
    run.check_counters()


def halt_conflicts(run, lanes):
    # s_tile error during a set
    run.phase(7)
    run.control(ENABLE | HALT_ON_ERROR)
    run.forward(realistic_header(FORWARD, 11, lanes))
    waiting = realistic_header(FORWARD, 12, lanes)
    second = run.forward(waiting, apply=False)
    run.emit(OP_WAITBEAT, 0, second, 16)
    bad_tile_frames(run, 1)
    run.emit(OP_WAITOUT, 20000, 0, 0)
    run.check_halted(True)
    run.control(ENABLE | HALT_ON_ERROR | CLEAR)
    run.expect_forward(waiting)
    run.cycles += 1100
    run.drain(30000)
    run.check_counters()

    # error while enable is 0
    run.phase(8)
    run.control(HALT_ON_ERROR)
    header = realistic_header(FORWARD, 13, lanes)
    run.forward(header, apply=False)
    run.wait(200)
    run.poll(STATUS, run.status(True, pending=True), timeout=400)
    bad_tile_frames(run, 1)
    run.drain()
    run.settle()
    run.read(STATUS, run.status(True, pending=True))
    run.control(ENABLE | HALT_ON_ERROR)
    run.check_halted(True)
    run.control(ENABLE | HALT_ON_ERROR | CLEAR)
    run.expect_forward(header)
    run.cycles += 1100
    run.drain(30000)
    run.check_counters()

    # Error against a clear. An error counted before the clear acts is cleared with its halt,
    # and one counted in the clear's cycle or later stays in ERR_FRAME and halts.
    run.phase(9)
    idle = CORE_READY | DIRECTION_FORWARD
    reserved = run.store([tile_command(2, 0)], [1])
    for offset in SWEEP_OFFSETS:
        run.error_sweep(offset, reserved, ENABLE | HALT_ON_ERROR | CLEAR)
        run.settle()
        run.read_either(ERR_FRAME, *sweep_outcomes(offset, 0, 1))
        run.read_paired(STATUS, idle, idle | HALTED)
        run.control(ENABLE | HALT_ON_ERROR | CLEAR)
        run.read(STATUS, idle)

    # Error against the take of halt_on_error = 1. Only an error after the take halts, and the
    # next one halts in any case.
    run.phase(10)
    run.control(ENABLE | CLEAR)
    for offset in SWEEP_OFFSETS:
        run.error_sweep(offset, reserved, ENABLE | HALT_ON_ERROR)
        run.take_control(ENABLE | HALT_ON_ERROR)
        run.slice.count("err_frame")
        run.settle()
        run.read(ERR_FRAME, 1)
        run.read_either(STATUS, *sweep_outcomes(offset, idle, idle | HALTED))
        bad_tile_frames(run, 1)
        run.drain()
        run.settle()
        run.read(STATUS, idle | HALTED)
        run.control(ENABLE | CLEAR)

    # error against the take of 0
    run.control(ENABLE | HALT_ON_ERROR | CLEAR)
    for offset in SWEEP_OFFSETS:
        run.error_sweep(offset, reserved, ENABLE)
        run.take_control(ENABLE)
        run.slice.count("err_frame")
        run.settle()
        run.read(ERR_FRAME, 1)
        run.read(STATUS, idle)
        run.control(ENABLE | HALT_ON_ERROR | CLEAR)
    run.forward(realistic_header(FORWARD, 14, lanes))
    run.drain(30000)
    run.check_counters()
    run.control(ENABLE)


def halt_core_reset(run, lanes):
    # rst_n alone while halted
    run.phase(6)
    run.load(1, random_tile(run.rng))
    run.control(ENABLE | HALT_ON_ERROR)
    run.forward(realistic_header(FORWARD, 8, lanes))
    damaged = realistic_header(FORWARD, 9, lanes)
    run.send_view(run.view_beats(damaged), tlast_at=-1, trailing=[run.rng.getrandbits(256)])
    run.slice.frame_error()
    run.emit(OP_WAITOUT, 20000, 0, 0)
    run.check_halted(True, quiet=1200)
    run.forward(realistic_header(FORWARD, 10, lanes), apply=False)
    run.wait(100)
    run.emit(OP_RESET, RESET_CORE, 0, FLAG_ABANDON | FLAG_ASSERT_ONLY)
    run.core_reset()
    # That frame waited at its first beat behind the held header, so the bench drops it uncounted
    # and later frame numbers would otherwise run one ahead.
    run.view_frames -= 1
    run.read(CTRL, ENABLE | HALT_ON_ERROR)
    run.emit(OP_RELEASE, RESET_CORE, 0, FLAG_FIRST_READ | (STATUS << 16), PENDING | HALTED | DIRECTION_FORWARD)
    run.poll(STATUS, CORE_READY, CORE_STATE)
    run.quiet(1600)
    run.read(VIEWSETS, 0)
    run.read(ERR_FRAME, 0)

    # halt_on_error back with the image
    run.load(0, random_tile(run.rng))
    run.forward(realistic_header(FORWARD, 11, lanes))
    run.sync()
    bad_tile_frames(run, 1)
    hold_and_release(run, lanes, 12, ENABLE | HALT_ON_ERROR | CLEAR)
    run.check_counters()

    # An error queued during rst_n is counted just after the release, before or after the first
    # transfer brings the copy back, so it may or may not halt.
    run.phase(7)
    run.emit(OP_RESET, RESET_CORE, 0, FLAG_ASSERT_ONLY)
    run.core_reset()
    run.send_tile([tile_command(2, 0, run.junk_bits(253))])
    run.slice.count("err_frame")
    run.emit(OP_RELEASE, RESET_CORE, 0, FLAG_FIRST_READ, ENABLE | HALT_ON_ERROR)
    run.drain()
    run.settle()
    run.read(ERR_FRAME, 1)
    run.read_either(STATUS, CORE_READY, CORE_READY | HALTED, CORE_STATE)
    run.control(ENABLE | HALT_ON_ERROR | CLEAR)
    run.read(STATUS, CORE_READY, CORE_STATE)
    run.load(0, random_tile(run.rng))
    run.forward(realistic_header(FORWARD, 13, lanes))
    run.drain(30000)
    run.check_counters()
    run.control(ENABLE)


def halt_fabric_reset(run, lanes):
    # hresetn alone while halted
    run.phase(5)
    run.control(ENABLE | HALT_ON_ERROR)
    run.forward(realistic_header(FORWARD, 5, lanes))
    damaged = realistic_header(FORWARD, 6, lanes)
    run.send_view(run.view_beats(damaged), tlast_at=-1, trailing=[run.rng.getrandbits(256)])
    run.slice.frame_error()
    run.unsynced += 1
    run.emit(OP_WAITOUT, 20000, 0, 0)
    run.check_halted(True, quiet=1200)
    run.emit(OP_RESET, RESET_FABRIC, 0, FLAG_ASSERT_ONLY)
    run.read(CTRL, 0)
    run.emit(OP_RELEASE, RESET_FABRIC, 0, FLAG_FIRST_READ | (STATUS << 16), 0)
    run.fabric_release()
    run.read(CTRL, 0)
    run.settle()
    run.read(STATUS, run.status(True, pending=True))
    run.quiet(1600)
    run.read(VIEWSETS, run.slice.counters["viewsets"])
    run.read(ERR_FRAME, run.slice.counters["err_frame"])
    run.write(CTRL, ENABLE)
    run.expect_forward(damaged)
    run.cycles += 1100
    run.drain(30000)
    run.check_counters()

    # An error during hresetn halts, since the core keeps its copy, and the first transfer after
    # the release frees the halt but brings enable = 0.
    run.phase(6)
    run.control(ENABLE | HALT_ON_ERROR)
    run.emit(OP_RESET, RESET_FABRIC, 0, FLAG_ASSERT_ONLY)
    bad_tile_frames(run, 1)
    run.drain()
    header = realistic_header(FORWARD, 7, lanes)
    run.forward(header, apply=False)
    run.quiet(1600)
    run.emit(OP_RELEASE, RESET_FABRIC, 0, FLAG_FIRST_READ, 0)
    run.fabric_release()
    run.settle()
    run.read(STATUS, run.status(True, pending=True))
    run.quiet(1200)
    run.read(VIEWSETS, run.slice.counters["viewsets"])
    run.read(ERR_FRAME, run.slice.counters["err_frame"])
    run.write(CTRL, ENABLE)
    run.expect_forward(header)
    run.cycles += 1100
    run.drain(30000)
    run.check_counters()

    # first-cycle write after hresetn
    run.phase(7)
    run.emit(OP_RESET, RESET_FABRIC, 0, FLAG_FIRST_CYCLE, ENABLE | HALT_ON_ERROR)
    run.take_control(ENABLE | HALT_ON_ERROR)
    run.settle()
    run.read(CTRL, ENABLE | HALT_ON_ERROR)
    run.read(STATUS, run.status(True))
    bad_tile_frames(run, 1)
    hold_and_release(run, lanes, 8, ENABLE | HALT_ON_ERROR | CLEAR)
    run.check_counters()
    run.control(ENABLE)


def halt_both_resets(run, lanes):
    # both resets while halted
    run.phase(4)
    run.control(ENABLE | HALT_ON_ERROR)
    bad_tile_frames(run, 1)
    run.drain()
    run.forward(realistic_header(FORWARD, 4, lanes), apply=False)
    run.check_halted(False)
    run.emit(OP_RESET, RESET_BOTH, 0, FLAG_ABANDON | FLAG_FIRST_READ | (STATUS << 16), 0)
    run.halt_bit = False
    run.core_reset()
    run.read(CTRL, 0)
    run.poll(STATUS, CORE_READY, CORE_STATE)
    run.quiet(600)
    run.write(CTRL, ENABLE)
    run.load(0, random_tile(run.rng))
    bad_tile_frames(run, 1)
    run.forward(realistic_header(FORWARD, 5, lanes))
    run.drain(30000)
    run.check_counters()

    run.control(ENABLE | HALT_ON_ERROR)
    bad_tile_frames(run, 1)
    hold_and_release(run, lanes, 6, ENABLE)
    run.check_counters()


# S_TILE ORDER
def reserved_frame(run, pair=0, operation=2):
    return run.send_tile([tile_command(operation, pair, run.junk_bits(253))])


def tile_order(run, lanes):
    run.phase(20)
    run.load(0, random_tile(run.rng))
    run.load(1, random_tile(run.rng))
    run.drain()

    # second command while an unload waits for m_tile
    run.phase(21)
    for second in ("unload", "load", "reserved"):
        run.set(KEY_MTILE_MODE, 2)
        run.unload(0)
        if second == "unload":
            run.unload(1, sync=False)
        elif second == "load":
            run.load(1, random_tile(run.rng), sync=False)
        else:
            errors = run.slice.counters["err_frame"]
            reserved = reserved_frame(run, 1)
            run.wait(300)
            run.read_after_tile(reserved, ERR_FRAME, errors, errors + 1)
            run.slice.count("err_frame")
        run.wait(300)
        run.set(KEY_MTILE_MODE, 0)
        run.drain()
    run.check_counters()

    # Load queued behind an unload, then a forward frame on the loaded pair. The set projects the
    # loaded tile only if the command beat was taken before its frame ended.
    run.phase(22)
    run.set(KEY_MTILE_MODE, 2)
    run.unload(0)
    header = realistic_header(FORWARD, 1, lanes, work_pair=1)
    view = run.forward(header, gaps=[70] + [0] * (HEADER_BEATS - 1), apply=False)
    fresh = random_tile(run.rng)
    old = list(run.slice.pairs[1])
    loaded = run.load(1, fresh, gaps=[40] + [0] * COLUMNS, sync=False)
    run.expect_forward_after(header, loaded, view, old, fresh)
    run.emit(OP_WAITOUT, 20000, 0, 0)
    run.set(KEY_MTILE_MODE, 0)
    run.drain()
    run.unload(1)
    run.drain()
    run.check_counters()

    # An unload waits for a forward set and holds a backprojection set, and a reserved command and
    # a load queue behind it. The gap puts the load's command beat well after the backprojection
    # set starts.
    run.phase(23)
    run.forward(realistic_header(FORWARD, 2, lanes, work_pair=1))
    waiting = realistic_header(BACKPROJECTION, 3, lanes, work_pair=0)
    run.backprojection(waiting, random_samples(run.rng), apply=False)
    samples = run.received_samples
    run.wait(300)
    run.unload(1, sync=False)
    reserved_frame(run, 0)
    run.slice.count("err_frame")
    run.slice.backproject(waiting, samples)
    run.load(0, random_tile(run.rng), gaps=[60] + [0] * COLUMNS, sync=False)
    run.drain(30000)
    run.unload(0)
    run.unload(1)
    run.drain()
    run.check_counters()

    # reserved command behind an unload with the halt on
    run.phase(24)
    run.control(ENABLE | HALT_ON_ERROR)
    run.set(KEY_MTILE_MODE, 2)
    run.forward(realistic_header(FORWARD, 4, lanes, work_pair=1))
    run.unload(0, sync=False)
    errors = run.slice.counters["err_frame"]
    reserved = reserved_frame(run, 1, 3)
    run.emit(OP_WAITOUT, 20000, 0, 0)
    run.read_after_tile(reserved, ERR_FRAME, errors, errors + 1)
    run.read_after_tile(reserved, STATUS, 0, HALTED, HALTED)
    run.set(KEY_MTILE_MODE, 0)
    run.emit(OP_WAITBEAT, 1, reserved)
    run.settle()
    run.read_after_tile(reserved, ERR_FRAME, errors, errors + 1)
    run.read_after_tile(reserved, STATUS, 0, HALTED, HALTED)
    run.slice.frame_error()
    run.drain()
    held = realistic_header(FORWARD, 5, lanes, work_pair=1)
    run.forward(held, apply=False)
    waiting = realistic_header(BACKPROJECTION, 6, lanes, work_pair=0)
    run.backprojection(waiting, random_samples(run.rng), apply=False)
    samples = run.received_samples
    run.check_halted(True)
    run.control(ENABLE | HALT_ON_ERROR | CLEAR)
    run.expect_forward(held)
    run.slice.backproject(waiting, samples)
    run.cycles += 2200
    run.unload(0)
    run.drain(30000)
    run.check_counters()

    # Load cut on column 0 or 1 while a forward set holds its pair. Frames on the other pair are
    # sent once the cut beat has been taken, so the halt must hold them.
    run.phase(25)
    for step, (pair, last_column) in enumerate(((0, 1), (1, 0))):
        run.control(ENABLE | HALT_ON_ERROR)
        run.forward(realistic_header(FORWARD, 7 + 3 * step, lanes, work_pair=pair))
        run.wait(200)
        errors = run.slice.counters["err_frame"]
        cut = run.load(pair, random_tile(run.rng), received=last_column + 1, tlast_at=last_column + 1, sync=False)
        run.slice.frame_error()
        run.wait_end(1, cut)
        run.settle()
        run.read_after_tile(cut, ERR_FRAME, errors, errors + 1, last=True)
        run.read_after_tile(cut, STATUS, 0, HALTED, HALTED, last=True)
        held = [realistic_header(FORWARD, 8 + 3 * step + k, lanes, work_pair=pair ^ 1) for k in range(2)]
        for header in held:
            run.forward(header, apply=False)
        run.emit(OP_WAITOUT, 20000, 0, 0)
        run.check_halted(True)
        run.control(ENABLE | HALT_ON_ERROR | CLEAR)
        for header in held:
            run.expect_forward(header)
        run.cycles += 2200
        run.unload(pair)
        run.drain(30000)
        run.check_counters()
    run.control(ENABLE)


# BACKPROJECTION FRAMES CUT AMONG THEIR SAMPLES
def cover_header(lanes):
    """Column (x, y) reads channels 2x and 2x + 1 and rows that climb with y, so every sample of the
    window has a weight at some column of every position."""
    dv = 3.0 / max(lanes - 1, 1)
    return linear_header(BACKPROJECTION, [(0.5, 2.0, 0.0, 0.4, dv, 0.0, 0.74)] * POSITIONS)


def odd_header(lanes):
    """Column x reads channels 2x + 1 and 2x + 2 for x up to 14 and channels 30 and 31 at x = 15,
    with rows as in cover_header."""
    dv = 3.0 / max(lanes - 1, 1)
    return linear_header(BACKPROJECTION, [(1.99, 1.932, 0.0, 0.4, dv, 0.0, 0.74)] * POSITIONS)


# Beat that carries tlast (None for a whole frame) and the header of each frame. Beat 7 + 32p +
# 2j + h carries pair j of rows 8h to 8h + 7 at position p.
CUTS = ((None, cover_header), (None, cover_header), (65, cover_header), (None, cover_header), (84, cover_header),
        (103, cover_header), (37, cover_header), (133, cover_header), (7, cover_header), (None, cover_header),
        (50, odd_header), (131, odd_header))


def masked_reads(header, held, cut, lanes):
    """Row banks whose masked upper half, in the word that a frame cut on beat cut writes last in
    its group, holds a nonzero sample of an earlier frame that the frame's set reads with a
    nonzero weight."""
    banks = set()
    if held is None:
        return banks
    received = cut + 1 - HEADER_BEATS
    for group in range(2):
        beats = [index for index in range(received) if index % 2 == group]
        if not beats:
            continue
        position, pair = beats[-1] // 32, (beats[-1] % 32) // 2
        if pair == 15:
            continue
        channel = 2 * pair + 2
        for y in range(16):
            for x in range(16):
                first, fu, geometry = column_geometry(header, position, x, y, lanes)
                if first != channel - 1:
                    continue
                for lane in geometry:
                    if not lane.inside:
                        continue
                    for row, weight in ((lane.row, fu - lane.w11), (lane.row + 1, lane.w11)):
                        if row // 8 == group and weight and held[position][row][channel]:
                            banks.add(row)
    return banks


def cut_frames(run, lanes):
    run.phase(20)
    run.clear_counters()
    run.load(0, [0] * COLUMNS)
    run.load(1, [0] * COLUMNS)
    run.drain()

    run.phase(21)
    banks = set()
    for cut, make_header in CUTS:
        header = make_header(lanes)
        if cut is None:
            run.backprojection(header, random_samples(run.rng))
        else:
            held = run.slice.halves[run.slice.next_half]
            run.send_view(run.view_beats(header, random_samples(run.rng))[:cut + 1])
            banks |= masked_reads(header, held, cut, lanes)
            run.slice.count("err_frame")
            run.slice.backproject(header, run.received_samples)
            run.unsynced += 1
            run.cycles += 1100
        # Each set starts from a zero tile, so an error shows in its own unload alone.
        run.unload(0)
        run.drain()
        run.load(0, [0] * COLUMNS)
    run.drain(30000)
    run.check_counters()
    if banks != set(range(16)):
        raise ValueError(f"masked upper halves read only in row banks {sorted(banks)}")


RUNS = [run_workload, run_backpressure, run_core_reset, run_fabric_reset, run_reset_sweep, run_forward_steps,
        run_window_edges, run_merge_window, run_zero_bins, run_registers, run_conflicts, run_errors]


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser()
    parser.add_argument("--package", default=os.path.join(root, "rtl", "coffeeberry_pkg.sv"))
    parser.add_argument("--out", default=os.path.join(root, "tests", "cases"))
    parser.add_argument("--only", nargs="*")
    arguments = parser.parse_args()
    lanes = read_lanes(arguments.package)
    self_check(lanes)
    os.makedirs(arguments.out, exist_ok=True)
    started = time.time()
    for builder in RUNS:
        name = builder.__name__[4:]
        if arguments.only and name not in arguments.only:
            continue
        run = builder(lanes)
        run.write_files(arguments.out)
        print(f"{run.name}: {len(run.commands)} commands, {len(run.data)} data words, about {run.cycles} cycles")
    if FIT_REPORTS:
        fit = max(report.fit_error for report in FIT_REPORTS)
        evaluated = max(report.evaluated_error for report in FIT_REPORTS)
        print(f"geometry fit error {fit:.2e}, evaluated error {evaluated:.2e} over {len(FIT_REPORTS)} views")
    print(f"LANES {lanes}, {time.time() - started:.1f} s")


if __name__ == "__main__":
    main()
