import re
from dataclasses import dataclass, field

# SIZES
ROWS = 16
CHANNELS = 32
POSITIONS = 4
COLUMNS = 256
HEADER_BEATS = 7
SAMPLE_BEATS = 128
RESULT_BEATS = 256
TILE_BEATS = 256
# ID: revision in bits 11:8, change level in bits 15:12 (1 with the halt on frame error)
REVISION = 1
CHANGE_LEVEL = 1
ID_BASE = 0x43420000 | (CHANGE_LEVEL << 12) | (REVISION << 8)

BACKPROJECTION = 0
FORWARD = 1

OP_LOAD = 0
OP_UNLOAD = 1

MASK32 = 0xFFFFFFFF
MASK256 = (1 << 256) - 1

FIELD_WIDTHS = (24, 24, 24, 16, 16, 16)
FIELD_OFFSETS = (0, 24, 48, 72, 88, 104)
FIELD_FRACTIONS = (16, 20, 20, 22, 22, 22)


def read_lanes(package_path):
    with open(package_path) as handle:
        text = handle.read()
    match = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", text)
    if not match:
        raise ValueError(f"no LANES in {package_path}")
    return int(match.group(1))


# ARITHMETIC
def wrap32(value):
    value &= MASK32
    return value - (1 << 32) if value & 0x80000000 else value


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def saturate16(value):
    return min(value, 0xFFFF)


def split_coordinate(s):
    rounded = wrap32(s + (1 << 15))
    return rounded >> 24, (rounded >> 16) & 0xFF


def corner_weight(fu, fv):
    return (fu * fv + 128) >> 8


# COEFFICIENTS AND HEADERS
@dataclass
class Coefficients:
    c0: int = 0
    cx: int = 0
    cy: int = 0
    cxx: int = 0
    cxy: int = 0
    cyy: int = 0
    reserved: int = 0  # bits 127:120, ignored by the slice

    def fields(self):
        return (self.c0, self.cx, self.cy, self.cxx, self.cxy, self.cyy)

    def encode(self):
        word = 0
        for value, width, offset in zip(self.fields(), FIELD_WIDTHS, FIELD_OFFSETS):
            if not -(1 << (width - 1)) <= value < (1 << (width - 1)):
                raise ValueError(f"coefficient {value} does not fit {width} bits")
            word |= (value & ((1 << width) - 1)) << offset
        return word | ((self.reserved & 0xFF) << 120)

    @classmethod
    def decode(cls, word):
        values = [signed(word >> offset, width) for width, offset in zip(FIELD_WIDTHS, FIELD_OFFSETS)]
        return cls(*values, reserved=(word >> 120) & 0xFF)

    @classmethod
    def from_real(cls, c0, cx=0.0, cy=0.0, cxx=0.0, cxy=0.0, cyy=0.0):
        reals = (c0, cx, cy, cxx, cxy, cyy)
        return cls(*[int(round(value * (1 << fraction))) for value, fraction in zip(reals, FIELD_FRACTIONS)])

    def evaluate(self, x, y):
        s = self.c0 * 256 + (self.cx * x + self.cy * y) * 16 + (self.cxx * x * x + self.cxy * x * y + self.cyy * y * y) * 4
        return wrap32(s)


@dataclass
class Header:
    direction: int
    work_pair: int = 0
    passes_log2: int = 0
    # coefficients[p] = (u, v0, dv)
    coefficients: list = field(default_factory=lambda: [(Coefficients(), Coefficients(), Coefficients()) for _ in range(POSITIONS)])
    control_reserved: int = 0  # bits 255:4 of beat 0

    def encode(self):
        beats = [(self.direction & 1) | ((self.passes_log2 & 3) << 1) | ((self.work_pair & 1) << 3) | ((self.control_reserved << 4) & MASK256)]
        sets = [self.coefficients[p][q].encode() for p in range(POSITIONS) for q in range(3)]
        for beat in range(6):
            beats.append(sets[2 * beat] | (sets[2 * beat + 1] << 128))
        return beats

    @classmethod
    def decode(cls, beats):
        control = beats[0]
        sets = []
        for beat in beats[1:7]:
            sets.append(Coefficients.decode(beat & ((1 << 128) - 1)))
            sets.append(Coefficients.decode(beat >> 128))
        coefficients = [tuple(sets[3 * p:3 * p + 3]) for p in range(POSITIONS)]
        return cls(control & 1, (control >> 3) & 1, (control >> 1) & 3, coefficients, control >> 4)


def serpentine_columns():
    order = []
    for y in range(16):
        xs = range(16) if y % 2 == 0 else range(15, -1, -1)
        for x in xs:
            order.append((x, y))
    return order


SERPENTINE = serpentine_columns()


# FRAME LAYOUTS
def encode_samples(samples):
    """samples[p][row][channel], signed 16 bits."""
    beats = []
    for p in range(POSITIONS):
        for j in range(16):
            for h in range(2):
                word = 0
                for k in range(8):
                    row = 8 * h + k
                    pair = (samples[p][row][2 * j] & 0xFFFF) | ((samples[p][row][2 * j + 1] & 0xFFFF) << 16)
                    word |= pair << (32 * k)
                beats.append(word)
    return beats


def encode_result(bins):
    """bins[p][row][channel], signed 32 bits."""
    beats = []
    for p in range(POSITIONS):
        for j in range(16):
            for g in range(4):
                word = 0
                for k in range(4):
                    row = 4 * g + k
                    pair = (bins[p][row][2 * j] & MASK32) | ((bins[p][row][2 * j + 1] & MASK32) << 32)
                    word |= pair << (64 * k)
                beats.append(word)
    return beats


def receive_samples(held, beats):
    """Samples of a bank half after the sample beats of one frame. Each beat received replaces its
    channel pair in its eight rows, and the rest keep what the half held (None where unknown)."""
    if held is None:
        samples = [[[None] * CHANNELS for _ in range(ROWS)] for _ in range(POSITIONS)]
    else:
        samples = [[list(row) for row in plane] for plane in held]
    for index, word in enumerate(beats[:SAMPLE_BEATS]):
        p, j, h = index // 32, (index % 32) // 2, index % 2
        for k in range(8):
            pair = word >> (32 * k)
            samples[p][8 * h + k][2 * j] = signed(pair, 16)
            samples[p][8 * h + k][2 * j + 1] = signed(pair >> 16, 16)
    return samples


def decode_result(beats):
    bins = [[[0] * CHANNELS for _ in range(ROWS)] for _ in range(POSITIONS)]
    for p in range(POSITIONS):
        for j in range(16):
            for g in range(4):
                word = beats[64 * p + 4 * j + g]
                for k in range(4):
                    pair = word >> (64 * k)
                    bins[p][4 * g + k][2 * j] = signed(pair, 32)
                    bins[p][4 * g + k][2 * j + 1] = signed(pair >> 32, 32)
    return bins


def column_word(voxels):
    word = 0
    for lane, value in enumerate(voxels):
        word |= (value & MASK32) << (32 * lane)
    return word


def column_voxels(word):
    return [signed(word >> (32 * lane), 32) for lane in range(8)]


def tile_command(operation, pair, reserved=0):
    return (operation & 3) | ((pair & 1) << 2) | ((reserved << 3) & MASK256)


def lane_mask(lanes):
    return (1 << (32 * lanes)) - 1


# GEOMETRY PER COLUMN
@dataclass
class LaneGeometry:
    row: int
    fv: int
    w11: int
    inside: bool


def column_geometry(header, position, x, y, lanes):
    u_set, v0_set, dv_set = header.coefficients[position]
    s_u = u_set.evaluate(x, y)
    s_v0 = v0_set.evaluate(x, y)
    s_dv = dv_set.evaluate(x, y)
    channel, fu = split_coordinate(s_u)
    result = []
    for lane in range(lanes):
        row, fv = split_coordinate(wrap32(s_v0 + lane * s_dv))
        inside = 0 <= channel <= CHANNELS - 2 and 0 <= row <= ROWS - 2
        result.append(LaneGeometry(row, fv, corner_weight(fu, fv), inside))
    return channel, fu, result


# BACKPROJECTION
def backproject(work, other, header, samples, lanes):
    """Returns (new work pair, new other pair, err_window). Pairs are lists of 256 column words."""
    pairs = [list(work), list(other)]
    err_window = 0
    for p in range(POSITIONS):
        source = pairs[p & 1]
        target = [0] * COLUMNS
        for x, y in SERPENTINE:
            n = 16 * y + x
            voxels = column_voxels(source[n])
            channel, fu, lane_geometry = column_geometry(header, p, x, y, lanes)
            new = [0] * 8
            for lane in range(lanes):
                geometry = lane_geometry[lane]
                if not geometry.inside:
                    err_window += 1
                    new[lane] = voxels[lane]
                    continue
                r, c = geometry.row, channel
                s00 = samples[p][r][c]
                s01 = samples[p][r][c + 1]
                s10 = samples[p][r + 1][c]
                s11 = samples[p][r + 1][c + 1]
                if None in (s00, s01, s10, s11):
                    raise ValueError(f"backprojection reads samples that no frame wrote (position {p}, row {r}, channel {c})")
                d1 = s01 - s00
                d2 = s10 - s00
                d3 = s11 - s10 - s01 + s00
                value = s00 * 256 + fu * d1 + geometry.fv * d2 + geometry.w11 * d3
                new[lane] = wrap32(voxels[lane] + value)
            target[n] = column_word(new)
        pairs[(p & 1) ^ 1] = target
    # lanes at and above LANES come out zero, so only the known part is returned
    return pairs[0], pairs[1], err_window


# FORWARD PROJECTION
@dataclass
class ForwardResult:
    bins: list
    err_window: int = 0
    err_step: int = 0
    valid: bool = True
    doubtful: list = field(default_factory=list)


def forward(tile, header, lanes):
    passes = 1 << header.passes_log2
    bins = [[[0] * CHANNELS for _ in range(ROWS)] for _ in range(POSITIONS)]
    result = ForwardResult(bins)
    for p in range(POSITIONS):
        previous_channel = None
        for x, y in SERPENTINE:
            n = 16 * y + x
            voxels = column_voxels(tile[n])
            channel, fu, lane_geometry = column_geometry(header, p, x, y, lanes)
            step_broken = previous_channel is not None and abs(channel - previous_channel) > 2
            if step_broken:
                result.valid = False
                if passes > 1:
                    result.doubtful.append("step error with several passes")
                inside_any = any(g.inside for g in lane_geometry)
                if not inside_any or not (0 <= channel <= 30 and 0 <= previous_channel <= 30):
                    result.doubtful.append("step error outside the window")
            previous_channel = channel
            triple_passes = 0
            for pass_index in range(passes):
                members = [lane for lane in range(lanes) if lane % passes == pass_index]
                dropped = set()
                run_row, run_length = None, 0
                for lane in members:
                    row = lane_geometry[lane].row
                    run_length = run_length + 1 if row == run_row else 1
                    run_row = row
                    if run_length >= 3:
                        dropped.add(lane)
                        if run_length >= 4:
                            result.doubtful.append("four lanes on one row")
                        if not lane_geometry[lane].inside:
                            result.doubtful.append("three lanes on one row outside the window")
                if dropped:
                    triple_passes += 1
                    rows = {lane_geometry[lane].row for lane in dropped}
                    if len(rows) > 1:
                        result.doubtful.append("two rows with three lanes in one pass")
                    if step_broken:
                        result.doubtful.append("step and lane errors in one column")
                for lane in members:
                    geometry = lane_geometry[lane]
                    if not geometry.inside:
                        result.err_window += 1
                        continue
                    if lane in dropped:
                        continue
                    value = voxels[lane]
                    pu = (fu * value) >> 8
                    pv = (geometry.fv * value) >> 8
                    pw = (geometry.w11 * value) >> 8
                    r, c = geometry.row, channel
                    plane = bins[p]
                    plane[r][c] = wrap32(plane[r][c] + value - pu - pv + pw)
                    plane[r][c + 1] = wrap32(plane[r][c + 1] + pu - pw)
                    plane[r + 1][c] = wrap32(plane[r + 1][c] + pv - pw)
                    plane[r + 1][c + 1] = wrap32(plane[r + 1][c + 1] + pw)
            if triple_passes > 1:
                result.doubtful.append("three lanes on one row in several passes")
            if passes > 1 and any(not g.inside for g in lane_geometry):
                result.doubtful.append("window error with several passes")
            result.err_step += 1 if step_broken else triple_passes
    return result


# SLICE STATE AND COUNTERS
class Slice:
    """Functional state of the slice between view sets: tile pairs, counters."""

    def __init__(self, lanes):
        self.lanes = lanes
        self.pairs = [None, None]
        self.known = [0, 0]  # mask of trusted bits per column word
        self.counters = {"viewsets": 0, "err_window": 0, "err_frame": 0, "err_step": 0}
        self.halt_on_error = False  # the core's copy of CTRL.halt_on_error
        self.halted = False
        self.halves = [None, None]  # samples held by each bank half, None where unknown
        self.next_half = 0

    def core_reset(self):
        self.pairs = [None, None]
        self.known = [0, 0]
        self.halves = [None, None]
        self.next_half = 0
        self.clear()
        self.halt_on_error = False

    def clear(self):
        for name in self.counters:
            self.counters[name] = 0
        self.halted = False

    def take_control(self, halt_on_error):
        """The core takes CTRL.halt_on_error with the control image. Taking 0 releases the halt."""
        self.halt_on_error = bool(halt_on_error)
        if not self.halt_on_error:
            self.halted = False

    def frame_error(self, count=1):
        # The halt follows the error pulse, so a saturated ERR_FRAME still sets it.
        self.count("err_frame", count)
        if count and self.halt_on_error:
            self.halted = True

    def count(self, name, amount=1):
        if name == "viewsets":
            self.counters[name] = (self.counters[name] + amount) & 0xFFFF
        else:
            self.counters[name] = saturate16(self.counters[name] + amount)

    def receive_view(self, beats):
        """A view-set frame as far as it was received. Frames take the two bank halves in turn. Returns
        the samples that a backprojection set reads, or None for forward projection, whose bins leave
        the half without samples."""
        half = self.next_half
        self.next_half ^= 1
        if not beats or (beats[0] & 1) == FORWARD:
            self.halves[half] = None
            return None
        self.halves[half] = receive_samples(self.halves[half], beats[HEADER_BEATS:])
        return self.halves[half]

    def load(self, pair, columns, received=TILE_BEATS):
        if received < TILE_BEATS:
            if self.pairs[pair] is None:
                raise ValueError("short load into a pair of unknown contents")
            columns = list(columns[:received]) + self.pairs[pair][received:]
        self.pairs[pair] = list(columns)
        self.known[pair] = MASK256 if received == TILE_BEATS else self.known[pair]

    def unload(self, pair):
        if self.pairs[pair] is None:
            raise ValueError("unload of a pair of unknown contents")
        return list(self.pairs[pair]), self.known[pair]

    def backproject(self, header, samples):
        work = header.work_pair
        if self.pairs[work] is None or (self.known[work] & lane_mask(self.lanes)) != lane_mask(self.lanes):
            raise ValueError("backprojection on unknown sums")
        old_other = self.pairs[work ^ 1] or [0] * COLUMNS
        new_work, new_other, err_window = backproject(self.pairs[work], old_other, header, samples, self.lanes)
        keep = lane_mask(self.lanes)
        self.pairs[work] = [word & keep for word in new_work]
        self.known[work] = MASK256
        self.pairs[work ^ 1] = [word & keep for word in new_other]
        self.known[work ^ 1] = keep
        self.count("err_window", err_window)
        self.count("viewsets")

    def forward(self, header):
        work = header.work_pair
        if self.pairs[work] is None or (self.known[work] & lane_mask(self.lanes)) != lane_mask(self.lanes):
            raise ValueError("forward projection of unknown voxels")
        result = forward(self.pairs[work], header, self.lanes)
        self.count("err_window", result.err_window)
        self.count("err_step", result.err_step)
        self.count("viewsets")
        return result


# SELF CHECK
def self_check(lanes=8):
    """Identities that hold for any geometry: forward splits conserve the voxel, and a flat
    detector backprojects to exactly the sample value."""
    import random
    rng = random.Random(7)
    for _ in range(200):
        value = wrap32(rng.getrandbits(32))
        fu = rng.randrange(256)
        fv = rng.randrange(256)
        w11 = corner_weight(fu, fv)
        pu = (fu * value) >> 8
        pv = (fv * value) >> 8
        pw = (w11 * value) >> 8
        parts = [value - pu - pv + pw, pu - pw, pv - pw, pw]
        assert wrap32(sum(parts)) == value
    header = Header(BACKPROJECTION, 0, 0, [(Coefficients.from_real(3.3, 0.71, 0.52), Coefficients.from_real(0.4, 0.01),
                                           Coefficients.from_real(0.83)) for _ in range(POSITIONS)])
    flat = [[[1234] * CHANNELS for _ in range(ROWS)] for _ in range(POSITIONS)]
    work, _, errors = backproject([0] * COLUMNS, [0] * COLUMNS, header, flat, lanes)
    assert errors == 0
    assert all(column_voxels(word)[lane] == 4 * 1234 * 256 for word in work for lane in range(lanes))
    header.direction = FORWARD
    tile = [column_word([rng.getrandbits(32) for _ in range(8)]) for _ in range(COLUMNS)]
    result = forward(tile, header, lanes)
    total = sum(column_voxels(word)[lane] for word in tile for lane in range(lanes)) * POSITIONS
    assert result.err_window == 0 and result.err_step == 0
    assert wrap32(sum(sum(sum(row) for row in plane) for plane in result.bins)) == wrap32(total)
    assert decode_result(encode_result(result.bins)) == result.bins
    assert Header.decode(header.encode()).encode() == header.encode()
