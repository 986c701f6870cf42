"""Bit-accurate stream-level reference model of Hosta-GPE."""

import sys
from dataclasses import dataclass

SEGMENTS = 8
NEAR_SEGMENTS = 4
COLUMNS = 64
SLICE_WORDS = 64
MAX_EXPONENT = 15
LFSR_SEED = 0xACE1
PIVOT_RANGE = 20

CODE_NONE = 8
CODE_UNKNOWN = 9

KIND_FRAME = 0
KIND_CONFIG = 1
KIND_UNCONFIGURED = 2

TUSER_START = 1
TUSER_CONFIG = 2

MASK16 = 0xFFFF
MASK64 = (1 << 64) - 1


def signed(value, bits=16):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def fits16(value):
    return -32768 <= value <= 32767


def clamp16(value):
    return max(-32768, min(32767, value))


# Configuration

@dataclass(frozen=True)
class Config:
    focal: int
    cx: int
    cy: int
    width_beats: int
    height_rows: int
    col_scale: int
    baseline: int
    stride: int
    iterations: int
    huber_k: int
    bounds: tuple
    config_id: int = 0


def beat_fields(tdata):
    return [(tdata >> (16 * n)) & MASK16 for n in range(8)]


def decode_config(tdata_beats, config_id=0):
    """Returns (config, in_range) for the first three beats of a packet."""
    first, second, third = (beat_fields(t) for t in tdata_beats[:3])
    config = Config(
        focal=first[0],
        cx=first[1],
        cy=first[2],
        width_beats=first[3],
        height_rows=first[4],
        col_scale=first[5],
        baseline=first[6],
        stride=first[7] & 0x1F,
        iterations=(first[7] >> 8) & 0xF,
        huber_k=signed(second[0]),
        bounds=tuple(signed(x) for x in second[1:8] + third[0:2]),
        config_id=config_id)
    in_range = (config.focal != 0
                and 1 <= config.width_beats <= 512
                and 1 <= config.height_rows <= 4096
                and config.baseline != 0
                and 1 <= config.stride <= 16
                and 1 <= config.iterations <= 8
                and config.huber_k >= 1
                and config.bounds[0] >= 0
                and all(config.bounds[i] < config.bounds[i + 1] for i in range(SEGMENTS)))
    return config, in_range


def encode_config(focal, cx, cy, width_beats, height_rows, col_scale, baseline, stride, iterations,
                  huber_k, bounds, stride_word=None, reserved=(0,) * 6):
    """Three tdata words of a configuration packet from raw field values."""
    if stride_word is None:
        stride_word = (stride & 0x1F) | ((iterations & 0xF) << 8)
    fields = [focal, cx, cy, width_beats, height_rows, col_scale, baseline, stride_word,
              huber_k, *bounds[0:7], *bounds[7:9], *reserved]
    words = []
    for beat in range(3):
        word = 0
        for n in range(8):
            word |= (fields[8 * beat + n] & MASK16) << (16 * n)
        words.append(word)
    return words


# Back-projection

@dataclass(frozen=True)
class Sample:
    x: int
    y: int
    z: int
    saturated: bool
    segment: int
    column: int


def segment_of(bounds, z):
    for s in range(SEGMENTS):
        if bounds[s] <= z < bounds[s + 1]:
            return s
    return None


def backproject(config, u, v, d):
    """Point of the sampled disparity d (12.4) at pixel (u, v), d > 0."""
    q = (config.baseline << 16) // d
    z = (config.focal * q) >> 23
    x = ((16 * u - config.cx) * q) >> 23
    y = ((config.cy - 16 * v) * q) >> 23
    saturated = not (fits16(x) and fits16(y) and fits16(z))
    x, y, z = clamp16(x), clamp16(y), clamp16(z)
    return Sample(x, y, z, saturated, segment_of(config.bounds, z), (u * config.col_scale) >> 16)


# Grid

def grid_fields(word):
    """count, z_min, z_max, y_min, y_max, x_min, x_max of a grid word."""
    return (word & 3, (word >> 2) & 0x7F, (word >> 9) & 0x7F, signed(word >> 16), signed(word >> 32),
            signed(word >> 48, 8), signed(word >> 56, 8))


def grid_word(count, z_min, z_max, y_min, y_max, x_min, x_max):
    return ((count & 3) | ((z_min & 0x7F) << 2) | ((z_max & 0x7F) << 9) | ((y_min & MASK16) << 16)
            | ((y_max & MASK16) << 32) | ((x_min & 0xFF) << 48) | ((x_max & 0xFF) << 56))


def grid_update(word, point):
    x, y, z = point
    x_metres = x >> 8
    z_metres = (z >> 8) & 0x7F
    count, z_min, z_max, y_min, y_max, x_min, x_max = grid_fields(word)
    if count == 0:
        return grid_word(1, z_metres, z_metres, y, y, x_metres, x_metres)
    return grid_word(min(count + 1, 3), min(z_min, z_metres), max(z_max, z_metres), min(y_min, y),
                     max(y_max, y), min(x_min, x_metres), max(x_max, x_metres))


# Point store and decimation

def round_order(k):
    if k == 0:
        return list(range(SLICE_WORDS))
    return [(j << k) | (1 << (k - 1)) | low for low in range(1 << (k - 1)) for j in range(1 << (6 - k))]


ROUND_ORDER = [round_order(k) for k in range(7)]


def round_pattern(k):
    return ROUND_ORDER[k if k <= 6 else (k - 1) % 6 + 1]


def lfsr_next(state):
    feedback = ((state >> 15) ^ (state >> 13) ^ (state >> 12) ^ (state >> 10)) & 1
    return ((state << 1) & MASK16) | feedback


def initial_exponent(previous_count):
    exponent = 0
    while exponent < MAX_EXPONENT and previous_count > (128 << exponent):
        exponent += 1
    return exponent


def point_half(point):
    x, y, z = point
    return (1 << 63) | ((z & MASK16) << 32) | ((y & MASK16) << 16) | (x & MASK16)


def half_point(half):
    return signed(half), signed(half >> 16), signed(half >> 32)


class SegmentSlice:
    """One segment's 64-word slice, its pack register and its decimation state."""

    def __init__(self, exponent=0):
        self.exponent = exponent
        self.first_row = None
        self.multi_row = False
        self.position = 0
        self.chosen = 0
        self.round = 0
        self.fill = 0
        self.pack = None
        self.words = [0] * SLICE_WORDS
        self.written = [False] * SLICE_WORDS
        self.closed = False
        self.points = 0
        self.stored = 0
        self.unstored = 0

    def offer(self, point, lfsr, row=0):
        self.points += 1
        if self.first_row is None:
            self.first_row = row
        elif row != self.first_row:
            self.multi_row = True
        if self.closed:
            self.unstored += 1
            return
        if self.position == 0:
            self.chosen = lfsr & ((1 << self.exponent) - 1)
        keep = self.position == self.chosen
        self.position = (self.position + 1) % (1 << self.exponent)
        if keep:
            self.stored += 1
            if self.pack is None:
                self.pack = point_half(point)
            else:
                self.write(self.pack | (point_half(point) << 64))
                self.pack = None

    def write(self, word):
        order = round_pattern(self.round)
        index = order[self.fill]
        self.words[index] = word
        self.written[index] = True
        self.fill += 1
        if self.fill == len(order):
            if self.exponent == MAX_EXPONENT:
                self.closed = True
            self.round += 1
            self.fill = 0
            self.exponent = min(self.exponent + 1, MAX_EXPONENT)
            self.position = 0

    def flush(self):
        if self.pack is not None:
            self.write(self.pack)
            self.pack = None

    def stream_words(self):
        return [self.words[i] for i in range(SLICE_WORDS) if self.written[i]]


def decimate(points, exponents=(0,) * SEGMENTS):
    """Runs (segment, point, row) triples through the store, in arrival order, and flushes."""
    slices = [SegmentSlice(e) for e in exponents]
    lfsr = LFSR_SEED
    for segment, point, row in points:
        slices[segment].offer(point, lfsr, row)
        lfsr = lfsr_next(lfsr)
    for segment_slice in slices:
        segment_slice.flush()
    return slices


# IRLS moments

def huber_weight(k, r, first):
    if first or abs(r) <= k:
        return 65536
    return (k << 16) // abs(r)


def residual(plane, point):
    a, b, c = plane
    x, y, z = point
    return y - (((a * x + b * z) >> 13) + c)


def moments(points, plane, k, first):
    """Nine weighted sums Sxx, Sxz, Sx, Szz, Sz, S1, Sxy, Szy, Sy of one lane."""
    sums = [0] * 9
    for point in points:
        x, y, z = point
        r = residual(plane, point)
        assert -(1 << 19) <= r < (1 << 19)
        w = huber_weight(k, r, first)
        terms = (x * x, x * z, x, z * z, z, 1, x * y, z * y, y)
        for i, term in enumerate(terms):
            sums[i] += w * term
    return sums


def segment_sums(words, plane, k, first, lanes=1):
    """Sums of one segment's stream, lane 0 taking bits 63:0 and lane 1 bits 127:64 with two lanes."""
    if lanes == 1:
        lane_halves = [[h for word in words for h in (word & MASK64, word >> 64)]]
    else:
        lane_halves = [[word & MASK64 for word in words], [word >> 64 for word in words]]
    total = [0] * 9
    for halves in lane_halves:
        points = [half_point(h) for h in halves if h >> 63]
        for i, value in enumerate(moments(points, plane, k, first)):
            total[i] += value
    for value in total:
        assert -(1 << 63) <= value < (1 << 63)
    return total


# Solver floating point: (sign, mantissa, exponent), value (-1)^s M 2^e

ZERO = (0, 0, 0)


def fnorm(sign, value, exponent):
    if value == 0:
        return ZERO
    shift = value.bit_length() - 32
    value = value >> shift if shift > 0 else value << -shift
    assert -2048 <= exponent + shift < 2048, 'exponent beyond 12 bits'
    return (sign, value, exponent + shift)


def fneg(a):
    return ZERO if a[1] == 0 else (a[0] ^ 1, a[1], a[2])


def fmul(a, b):
    return fnorm(a[0] ^ b[0], a[1] * b[1], a[2] + b[2])


def fadd(a, b):
    if a[1] == 0:
        return b
    if b[1] == 0:
        return a
    if b[2] > a[2]:
        a, b = b, a
    shift = a[2] - b[2]
    if shift >= 64:
        return a
    big = a[1] << 32
    small = (b[1] << 32) >> shift
    if a[0] == b[0]:
        return fnorm(a[0], big + small, a[2] - 32)
    if big == small:
        return ZERO
    if big > small:
        return fnorm(a[0], big - small, a[2] - 32)
    return fnorm(b[0], small - big, a[2] - 32)


def fsub(a, b):
    return fadd(a, fneg(b))


def frecip(a):
    if a[1] == 0:
        return ZERO
    return fnorm(a[0], (1 << 63) // a[1], -63 - a[2])


def fconvert(value):
    return fnorm(1 if value < 0 else 0, abs(value), 0)


def ftrunc(a, scale):
    sign, mantissa, exponent = a
    shift = exponent + scale
    magnitude = mantissa << shift if shift >= 0 else mantissa >> -shift
    return -magnitude if sign else magnitude


def pivot_low(pivot, diagonal):
    if pivot[1] == 0 or pivot[0] == 1 or diagonal[1] == 0:
        return True
    return pivot[2] < diagonal[2] - PIVOT_RANGE


def solve(sums):
    """LDLT of one segment's normal equations. Returns (a, b, c, valid)."""
    sxx, sxz, sx, szz, sz, s1, sxy, szy, sy = (fconvert(v) for v in sums)
    a11, a12, a13, a22, a23, a33 = sxx, sxz, sx, szz, sz, s1
    b1, b2, b3 = sxy, szy, sy

    d1 = a11
    r1 = frecip(d1)
    l21 = fmul(a12, r1)
    l31 = fmul(a13, r1)
    d2 = fsub(a22, fmul(l21, a12))
    r2 = frecip(d2)
    t = fsub(a23, fmul(l31, a12))
    l32 = fmul(t, r2)
    d3 = fsub(fsub(a33, fmul(l31, a13)), fmul(l32, t))
    r3 = frecip(d3)

    y2 = fsub(b2, fmul(l21, b1))
    y3 = fsub(fsub(b3, fmul(l31, b1)), fmul(l32, y2))
    x3 = fmul(y3, r3)
    x2 = fsub(fmul(y2, r2), fmul(l32, x3))
    x1 = fsub(fsub(fmul(b1, r1), fmul(l21, x2)), fmul(l31, x3))

    if pivot_low(d1, a11) or pivot_low(d2, a22) or pivot_low(d3, a33):
        return 0, 0, 0, False
    a, b, c = ftrunc(x1, 13), ftrunc(x2, 13), ftrunc(x3, 0)
    if not all(abs(value) <= 32767 for value in (a, b, c)):
        return 0, 0, 0, False
    return a, b, c, True


# Free-space classifier

def cell_obstacle(word, plane, k):
    _, z_min, z_max, _, y_max, x_min, x_max = grid_fields(word)
    a, b, c = plane
    ax = max(a * x_min * 256, a * (x_max * 256 + 255))
    bz = max(b * z_min * 256, b * (z_max * 256 + 255))
    top = ((ax + bz) >> 13) + c
    return y_max > top + k


def usable_planes(planes, valid):
    """Each segment's own plane if valid, else the nearest valid one in front, else behind."""
    usable = []
    for s in range(SEGMENTS):
        order = [s] + list(range(s - 1, -1, -1)) + list(range(s + 1, SEGMENTS))
        usable.append(next((planes[t] for t in order if valid[t]), None))
    return usable


def has_points(word, segment):
    """Whether a cell has points: two or more in segments 0 to 3, one or more in segments 4 to 7."""
    return word & 3 >= (2 if segment < NEAR_SEGMENTS else 1)


def classify(grid, planes, valid, config):
    """Column codes from grid[segment][column] words and the final planes."""
    usable = usable_planes(planes, valid)
    codes = []
    for column in range(COLUMNS):
        code = CODE_NONE
        for s in range(SEGMENTS):
            word = grid[s][column]
            if not has_points(word, s):
                continue
            if usable[s] is None:
                code = CODE_UNKNOWN
                break
            if cell_obstacle(word, usable[s], config.huber_k):
                code = s
                break
        codes.append(code)
    return codes


# Frames

@dataclass
class FrameResult:
    config: Config
    row_length_error: bool
    early_start: bool
    dropped_samples: int
    unstored_points: int
    planes: list
    valid: list
    codes: list
    points: list
    stored: list
    words: list
    multi_row: list
    streams: list
    history: list


class Frame:
    def __init__(self, config, exponents):
        self.config = config
        self.grid = [[0] * COLUMNS for _ in range(SEGMENTS)]
        self.slices = [SegmentSlice(e) for e in exponents]
        self.exponents = list(exponents)
        self.lfsr = LFSR_SEED
        self.row = 0
        self.beat = 0
        self.row_length_error = False
        self.early_start = False
        self.dropped_samples = 0

    def take_beat(self, tdata, tlast):
        """Adds one image beat. Returns True when it ends the frame."""
        config = self.config
        if self.beat >= config.width_beats:
            self.row_length_error = True
        if self.row % config.stride == 0:
            for i, d in enumerate(beat_fields(tdata)):
                u = 8 * self.beat + i
                if u % config.stride == 0 and d != 0:
                    self.sample(u, self.row, d)
        self.beat += 1
        if not tlast:
            return False
        if self.beat != config.width_beats:
            self.row_length_error = True
        self.beat = 0
        self.row += 1
        return self.row == config.height_rows

    def sample(self, u, v, d):
        if u >= 8 * self.config.width_beats:
            self.dropped_samples += 1
            return
        result = backproject(self.config, u, v, d)
        if result.saturated or result.column >= COLUMNS:
            self.dropped_samples += 1
            return
        if result.segment is None:
            return
        point = (result.x, result.y, result.z)
        cell = self.grid[result.segment]
        cell[result.column] = grid_update(cell[result.column], point)
        self.slices[result.segment].offer(point, self.lfsr, v)
        self.lfsr = lfsr_next(self.lfsr)

    def finish(self, lanes):
        config = self.config
        for segment_slice in self.slices:
            segment_slice.flush()
        words = [s.stream_words() for s in self.slices]

        planes = [(0, 0, 0)] * SEGMENTS
        valid = [False] * SEGMENTS
        history = []
        for iteration in range(config.iterations):
            for s in range(SEGMENTS):
                sums = segment_sums(words[s], planes[s], config.huber_k, iteration == 0, lanes)
                a, b, c, ok = solve(sums)
                ok = ok and self.slices[s].multi_row
                if ok:
                    planes[s] = (a, b, c)
                valid[s] = ok
            history.append((list(planes), list(valid)))

        return FrameResult(
            config=config,
            row_length_error=self.row_length_error,
            early_start=self.early_start,
            dropped_samples=min(self.dropped_samples, MASK16),
            unstored_points=min(sum(s.unstored for s in self.slices), MASK16),
            planes=planes,
            valid=valid,
            codes=classify(self.grid, planes, valid, config),
            points=[s.points for s in self.slices],
            stored=[s.stored for s in self.slices],
            words=[len(w) for w in words],
            multi_row=[s.multi_row for s in self.slices],
            streams=words,
            history=history)


# Block

@dataclass(frozen=True)
class Beat:
    tdata: int
    tuser: int
    tlast: int


@dataclass
class Packet:
    kind: int
    beats: list
    frame: FrameResult = None
    flags: int = 0
    config_id: int = 0


class Block:
    """The whole block at the stream level, from a core reset on."""

    def __init__(self, lanes=1):
        self.lanes = lanes
        self.config = None
        self.config_id = 0
        self.aborted_frames = 0
        self.dropped_packets = 0
        self.previous_counts = None
        self.previous_config_id = None
        self.packets = []
        self.state = 'idle'
        self.frame = None
        self.packet_beats = []
        self.packet_inside_frame = False
        self.packet_return = 'idle'

    # status and packets

    def status_word(self, kind, flags, config_id, dropped_samples=0, unstored_points=0):
        saturated = (self.aborted_frames == 0xFF or self.dropped_packets == 0xFF or dropped_samples == MASK16
                     or unstored_points == MASK16)
        word = (kind | (flags << 2) | (int(saturated) << 6) | (config_id << 8) | (self.aborted_frames << 16)
                | (self.dropped_packets << 24) | (dropped_samples << 32) | (unstored_points << 48))
        self.aborted_frames = 0
        self.dropped_packets = 0
        return word

    def count_drop(self):
        self.dropped_packets = min(self.dropped_packets + 1, 0xFF)

    def report(self, kind, flags):
        word = self.status_word(kind, flags, self.config_id)
        self.packets.append(Packet(kind, [Beat(word, 3, 1)], flags=flags, config_id=self.config_id))

    def frame_packet(self, result):
        flags = int(result.row_length_error) | (int(result.early_start) << 1)
        beats = [Beat(self.status_word(KIND_FRAME, flags, result.config.config_id,
                                       result.dropped_samples, result.unstored_points), 3, 0)]
        for s in range(SEGMENTS):
            a, b, c = result.planes[s]
            word = ((a & MASK16) | ((b & MASK16) << 16) | ((c & MASK16) << 32)
                    | (int(result.valid[s]) << 48) | (s << 49))
            beats.append(Beat(word, 0, 0))
        for j in range(16):
            word = 0
            for i in range(4):
                word |= result.codes[4 * j + i] << (16 * i)
            beats.append(Beat(word, 0, int(j == 15)))
        self.packets.append(Packet(KIND_FRAME, beats, frame=result, flags=flags,
                                   config_id=result.config.config_id))

    # frames

    def start_frame(self):
        config = self.config
        if self.previous_counts is None or self.previous_config_id != config.config_id:
            exponents = [0] * SEGMENTS
        else:
            exponents = [initial_exponent(n) for n in self.previous_counts]
        self.frame = Frame(config, exponents)
        self.state = 'frame'

    def end_frame(self, early):
        frame = self.frame
        frame.early_start = early
        result = frame.finish(self.lanes)
        self.previous_counts = result.points
        self.previous_config_id = frame.config.config_id
        self.frame = None
        self.state = 'idle'
        self.frame_packet(result)

    # configuration packets

    def end_packet(self, wrong_length):
        beats = self.packet_beats
        flags = 0
        if wrong_length:
            flags |= 2
        if self.packet_inside_frame:
            flags |= 8
        if not wrong_length:
            if not decode_config(beats)[1]:
                flags |= 4
        if flags == 0:
            self.config_id = (self.config_id + 1) & 0xFF
            self.config = decode_config(beats, self.config_id)[0]
            # The number has come round to the counts' one, which now names another configuration
            if self.previous_config_id == self.config_id:
                self.previous_counts = None
            flags = 1
        else:
            self.count_drop()
        self.report(KIND_CONFIG, flags)
        self.packet_beats = []
        self.state = self.packet_return

    # beats

    def take(self, beat):
        config_beat = bool(beat.tuser & TUSER_CONFIG)
        if self.state in ('packet', 'long_packet'):
            if config_beat:
                if self.state == 'packet':
                    self.packet_beats.append(beat.tdata)
                    if beat.tlast:
                        self.end_packet(len(self.packet_beats) != 3)
                    elif len(self.packet_beats) == 3:
                        self.state = 'long_packet'
                elif beat.tlast:
                    self.end_packet(True)
                return
            self.end_packet(True)

        if config_beat:
            self.packet_inside_frame = self.state == 'frame'
            self.packet_return = 'frame' if self.state == 'frame' else 'idle'
            self.packet_beats = [beat.tdata]
            self.state = 'packet'
            if beat.tlast:
                self.end_packet(True)
            return

        if beat.tuser & TUSER_START:
            if self.state == 'frame':
                self.end_frame(early=True)
            if self.config is None:
                self.count_drop()
                self.report(KIND_UNCONFIGURED, 0)
                self.state = 'unconfigured_frame'
                return
            self.start_frame()

        if self.state == 'frame':
            if self.frame.take_beat(beat.tdata, beat.tlast):
                self.end_frame(early=False)
        elif self.state == 'idle':
            self.count_drop()
            if not beat.tlast:
                self.state = 'outside_run'
        elif self.state == 'outside_run':
            if beat.tlast:
                self.state = 'idle'

    def run(self, beats):
        for beat in beats:
            self.take(beat)
        return self.packets


def run_stream(beats, lanes=1):
    """Expected output beats for a list of input beats, from a core reset."""
    packets = Block(lanes).run(beats)
    return [beat for packet in packets for beat in packet.beats]


# Hex files

def read_input_hex(path):
    beats = []
    with open(path) as handle:
        for line in handle:
            line = line.split('//')[0].strip()
            if not line:
                continue
            value = int(line, 16)
            beats.append(Beat(value & ((1 << 128) - 1), (value >> 129) & 3, (value >> 128) & 1))
    return beats


def input_line(beat):
    return f'{(beat.tuser << 129) | (beat.tlast << 128) | beat.tdata:033x}'


def output_line(beat):
    return f'{(beat.tuser << 65) | (beat.tlast << 64) | beat.tdata:017x}'


def main(arguments):
    if len(arguments) != 1:
        sys.exit('usage: gpe_model.py IN.HEX > EXP.HEX')
    for beat in run_stream(read_input_hex(arguments[0])):
        print(output_line(beat))


if __name__ == '__main__':
    main(sys.argv[1:])
