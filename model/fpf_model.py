#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fpf_model.py  Bit-exact reference model and fixed test cases
# ----------------------------------------------------------------------------

import argparse
import bisect
import functools
import os
import sys
import textwrap
from collections import namedtuple
from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Block constants
# ----------------------------------------------------------------------------

SLOT_CYCLES    = 48
LATENCY        = 67
PLANE_MIN      = -(1 << 19)
PLANE_MAX      = (1 << 19) - 1
DEPTH_MAX      = 16383
PASS0_WEIGHT   = 15
INTERVAL_STEPS = (1, 2, 3, 4, 6, 8, 12)

# (x, y) of window point p = 5 i + j
OFFSETS = [(j - 2, i - 2) for i in range(5) for j in range(5)]
CENTER  = 12

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

ID             = 0x00
LINE_WIDTH     = 0x01
THR_SCALE      = 0x02
AMP_MIN        = 0x03
WEIGHT_LO      = 0x04
WEIGHT_HI      = 0x05
MIN_SUPPORT    = 0x06
DET_FLOOR      = 0x07
DECISION       = 0x08

RESET_VALUES = {
    ID:          0x4650,
    LINE_WIDTH:  640,
    THR_SCALE:   2560,
    AMP_MIN:     16,
    WEIGHT_LO:   0x9CEF,
    WEIGHT_HI:   0x0136,
    MIN_SUPPORT: 90,
    DET_FLOOR:   256,
    DECISION:    0x00C4,
}

FIELD_MASKS = {
    LINE_WIDTH:  0x07FF,
    THR_SCALE:   0xFFFF,
    AMP_MIN:     0x0FFF,
    WEIGHT_LO:   0xFFFF,
    WEIGHT_HI:   0xFFFF,
    MIN_SUPPORT: 0x01FF,
    DET_FLOOR:   0xFFFF,
    DECISION:    0x00FF,
}


class Registers:

    def __init__(self):
        self.values = dict(RESET_VALUES)

    def write(self, address, data):
        if address not in FIELD_MASKS:
            return
        value = data & FIELD_MASKS[address]
        if address == LINE_WIDTH:
            value = min(max(value, 8), 1024)
        self.values[address] = value

    def copy(self):
        other = Registers()
        other.values = dict(self.values)
        return other

    @property
    def line_width(self):
        return self.values[LINE_WIDTH]

    @property
    def thr_scale(self):
        return self.values[THR_SCALE]

    @property
    def amp_min(self):
        return self.values[AMP_MIN]

    @property
    def weights(self):
        table = (self.values[WEIGHT_HI] << 16) | self.values[WEIGHT_LO]
        return [(table >> (4 * q)) & 15 for q in range(8)]

    @property
    def min_support(self):
        return self.values[MIN_SUPPORT]

    @property
    def det_floor(self):
        return self.values[DET_FLOOR]

    @property
    def pass_limit(self):
        return self.values[DECISION] & 15

    @property
    def replace_limit(self):
        return (self.values[DECISION] >> 4) & 15

# ----------------------------------------------------------------------------
# Input validity and threshold
# ----------------------------------------------------------------------------

RECIPROCAL_TABLE = [(1 << 21) // (65 + 2 * f) for f in range(32)]


def threshold(amplitude, scale):
    a = max(amplitude, 1)
    e = a.bit_length() - 1
    f = ((a << (11 - e)) >> 6) & 31
    recip = RECIPROCAL_TABLE[f] >> e
    return min(65535, (recip * scale) >> 12)


def depth_valid(depth, amplitude, amp_min):
    return depth != 0 and amplitude >= amp_min

# ----------------------------------------------------------------------------
# Solver
# ----------------------------------------------------------------------------

Plane = namedtuple("Plane", "a b c singular")


def clamp_plane(value):
    return min(max(value, PLANE_MIN), PLANE_MAX)


def cofactors(moments):
    sw, sx, sy, sxx, sxy, syy = moments[:6]
    c00 = sxx * syy - sxy * sxy
    c01 = sxy * sy - sx * syy
    c02 = sx * sxy - sxx * sy
    c11 = sw * syy - sy * sy
    c12 = sx * sy - sw * sxy
    c22 = sw * sxx - sx * sx
    d = sw * c00 + sx * c01 + sy * c02
    return c00, c01, c02, c11, c12, c22, d


def determinant(moments):
    return cofactors(moments)[-1]


def numerators(moments):
    sz, sxz, syz = moments[6:9]
    c00, c01, c02, c11, c12, c22, _ = cofactors(moments)
    return (c00 * sz + c01 * sxz + c02 * syz,
            c01 * sz + c11 * sxz + c12 * syz,
            c02 * sz + c12 * sxz + c22 * syz)


def normalize(d):
    n = d.bit_length() - 1
    if n >= 15:
        return n, d >> (n - 15)
    return n, d << (15 - n)


def quotient(numerator, reciprocal, n):
    rounded = (numerator * reciprocal + (1 << (n + 11))) >> (n + 12)
    return clamp_plane(rounded)


def solve(moments, det_floor, min_support):
    sw = moments[0]
    d = determinant(moments)
    if d == 0 or d < 64 * det_floor or sw < min_support:
        return Plane(0, 0, 0, True)

    # one reciprocal of the normalized determinant
    n, normalized = normalize(d)
    reciprocal = (1 << 31) // normalized
    na, nb, nc = numerators(moments)
    return Plane(quotient(na, reciprocal, n), quotient(nb, reciprocal, n),
                 quotient(nc, reciprocal, n), False)

# ----------------------------------------------------------------------------
# Fit engine
# ----------------------------------------------------------------------------

Point = namedtuple("Point", "valid depth threshold")
EMPTY = Point(False, 0, 0)


def residual_interval(residual, point_threshold):
    magnitude = abs(residual)
    return sum(1 for step in INTERVAL_STEPS if magnitude >= 8 * step * point_threshold)


def accumulate(points, weights, center_depth):
    sums = [0] * 9
    for (x, y), point, w in zip(OFFSETS, points, weights):
        if w == 0:
            continue
        z = point.depth - center_depth
        sums[0] += w
        sums[1] += w * x
        sums[2] += w * y
        sums[3] += w * x * x
        sums[4] += w * x * y
        sums[5] += w * y * y
        sums[6] += w * z
        sums[7] += w * x * z
        sums[8] += w * y * z
    return tuple(sums)


def reweight(points, plane, center_depth, weight_table, intervals=None):
    weights = []
    for (x, y), point in zip(OFFSETS, points):
        if not point.valid:
            weights.append(0)
            continue
        residual = 16 * (point.depth - center_depth) - (plane.a + plane.b * x + plane.c * y)
        q = residual_interval(residual, point.threshold)
        if intervals is not None:
            intervals[q] += 1
        weights.append(weight_table[q])
    return weights


# substitute maps a fit to the plane used in its place
def fit_window(points, registers, intervals=None, sums=None, substitute=None):
    center_depth = points[CENTER].depth
    weight_table = registers.weights

    weights = [PASS0_WEIGHT if point.valid else 0 for point in points]
    planes = []
    for fit in range(3):
        if fit > 0:
            weights = reweight(points, planes[-1], center_depth, weight_table, intervals)
        moments = accumulate(points, weights, center_depth)
        if sums is not None:
            sums.append(moments)
        if substitute and fit in substitute:
            planes.append(substitute[fit])
        else:
            planes.append(solve(moments, registers.det_floor, registers.min_support))
    return planes

# ----------------------------------------------------------------------------
# Output decision
# ----------------------------------------------------------------------------

PASS     = 0
REPLACED = 1
OUTLIER  = 2
NO_FIT   = 3


def decide(fitted, center, plane_a, registers):
    if not fitted or not center.valid:
        return NO_FIT, 0
    if abs(plane_a) < 8 * center.threshold * registers.pass_limit:
        return PASS, center.depth
    if abs(plane_a) < 8 * center.threshold * registers.replace_limit:
        depth = center.depth + ((plane_a + 8) >> 4)
        return REPLACED, min(max(depth, 1), DEPTH_MAX)
    return OUTLIER, 0

# ----------------------------------------------------------------------------
# Stream records
# ----------------------------------------------------------------------------

InputPixel = namedtuple("InputPixel", "cycle depth amp sof sol eol eof")


class ModelError(Exception):
    pass


@dataclass
class Frame:
    index:      int
    width:      int
    base_seq:   int
    height:     int = None
    eof_cycle:  int = None


@dataclass
class Event:
    cycle:      int
    flush:      bool
    frame:      Frame
    row:        int
    column:     int
    line_seq:   int
    overrun:    bool = False
    point:      Point = EMPTY
    lost:       bool = False

    @property
    def reads(self):
        if self.flush:
            return self.row < self.frame.height + 2
        return self.row >= 2 and not self.overrun and not self.lost

    @property
    def writes(self):
        return not self.flush and not self.overrun and not self.lost


@dataclass
class Output:
    event_cycle: int
    frame:       int
    row:         int
    column:      int
    code:        int
    depth:       int
    sof:         bool
    sol:         bool
    eol:         bool
    eof:         bool
    flush:       bool = False
    engine:      int = None

    @property
    def port_cycle(self):
        return self.event_cycle + LATENCY


@dataclass
class Result:
    outputs:        list
    events:         list
    frames:         list
    overruns:       int
    marker_errors:  int
    intervals:      list = field(default_factory=lambda: [0] * 8)
    codes:          list = field(default_factory=lambda: [0] * 4)
    no_engine:      int = 0
    solver:         "SolverFigures" = None
    lost:           int = 0
    lost_windows:   int = 0
    dropped:        int = 0

# ----------------------------------------------------------------------------
# Input unit: position, markers, overrun and flush schedule
# ----------------------------------------------------------------------------


class FrontEnd:

    def __init__(self, registers, spacing):
        self.registers = registers
        self.spacing = spacing
        self.in_frame = False
        self.frame = None
        self.row = 0
        self.column = 0
        self.line_seq = 0
        self.next_seq = 0
        self.width = registers.line_width
        self.previous_cycle = None
        self.flush_frame = None
        self.flush_next = 0
        self.flush_end = -1
        self.frames = []
        self.events = []
        self.overruns = 0
        self.marker_errors = 0
        self.lost = 0
        self.lost_windows = 0
        self.dropped = 0

    def flush_running(self, cycle):
        return cycle <= self.flush_end

    def emit_flush(self, cycle):
        while self.flush_frame is not None:
            frame = self.flush_frame
            event_cycle = frame.eof_cycle + self.flush_next * self.spacing
            if event_cycle > cycle:
                return
            index = self.flush_next - 1
            row = frame.height + index // frame.width
            seq = (frame.base_seq + row) & 7
            self.events.append(Event(event_cycle, True, frame, row, index % frame.width, seq))
            self.flush_next += 1
            if self.flush_next > 2 * frame.width + 2:
                self.flush_frame = None

    def start_frame(self, cycle):
        if not self.flush_running(cycle):
            self.width = self.registers.line_width
        self.frame = Frame(len(self.frames), self.width, self.next_seq)
        self.frames.append(self.frame)
        self.in_frame = True
        self.row = 0
        self.column = 0
        self.line_seq = self.next_seq

    def advance(self):
        self.column += 1
        if self.column == self.width:
            self.column = 0
            self.row += 1
            self.line_seq = (self.line_seq + 1) & 7

    def pixel(self, pixel):
        self.emit_flush(pixel.cycle)

        overrun = self.previous_cycle is not None and pixel.cycle - self.previous_cycle < self.spacing
        self.previous_cycle = pixel.cycle

        # frame start or drop
        if self.in_frame:
            self.advance()
            wrong_sof = pixel.sof
        elif pixel.sof:
            self.start_frame(pixel.cycle)
            wrong_sof = False
        else:
            self.marker_errors += 1
            return

        # marker check against the frame's own count
        last_column = self.column == self.width - 1
        eof_allowed = last_column and self.row >= 2
        wrong_sol = pixel.sol != (self.column == 0)
        wrong_eol = pixel.eol != last_column
        wrong_eof = pixel.eof and not eof_allowed
        if wrong_sof or wrong_sol or wrong_eol or wrong_eof:
            self.marker_errors += 1

        # A pixel that completes a window in the cycle of a flush event, or
        # loads the head register in the cycle of a flush event that reads,
        # is lost: the flush event goes first, and the pixel is neither
        # stored nor brings a column (interface specification, section 4.2).
        meeting = self.events[-1] if self.events and self.events[-1].flush \
            and self.events[-1].cycle == pixel.cycle else None
        completes = self.row >= 3 or (self.row == 2 and self.column >= 2)
        loads_head = self.row == 2 and self.column < 2
        lost = meeting is not None and (completes or (loads_head and meeting.reads))
        if lost:
            self.lost += 1
            self.lost_windows += completes
        if overrun:
            self.overruns += 1

        registers = self.registers
        valid = depth_valid(pixel.depth, pixel.amp, registers.amp_min)
        point = Point(valid, pixel.depth, threshold(pixel.amp, registers.thr_scale))
        self.events.append(Event(pixel.cycle, False, self.frame, self.row, self.column,
                                 self.line_seq, overrun, point, lost))

        # accepted eof starts the flush, and drops the rest of one that runs
        if pixel.eof and eof_allowed:
            if self.flush_frame is not None:
                self.dropped += 2 * self.flush_frame.width + 3 - self.flush_next
            frame = self.frame
            frame.height = self.row + 1
            frame.eof_cycle = pixel.cycle
            self.in_frame = False
            self.next_seq = (self.line_seq + 1) & 7
            self.flush_frame = frame
            self.flush_next = 1
            self.flush_end = pixel.cycle + (2 * frame.width + 2) * self.spacing

    def finish(self):
        self.emit_flush(float("inf"))

# ----------------------------------------------------------------------------
# Line buffer: SRAM words with tags, read and write timing
# ----------------------------------------------------------------------------

Word = namedtuple("Word", "tag valid depth threshold")

READ_OFFSET  = 3
WRITE_OFFSET = 4


def line_buffer_reads(events):
    read_pins = set()
    for event in events:
        if event.reads:
            read_pins.add((event.cycle + READ_OFFSET, event.column & 1))

    operations = []
    write_pins = set()
    for index, event in enumerate(events):
        parity = event.column & 1
        if event.reads:
            operations.append((event.cycle + READ_OFFSET, 0, index))
        if event.writes:
            cycle = event.cycle + WRITE_OFFSET
            while (cycle, parity) in read_pins:
                cycle += 1
            if (cycle, parity) in write_pins:
                raise ModelError("two writes to one bank in cycle %d" % cycle)
            write_pins.add((cycle, parity))
            operations.append((cycle, 1, index))
    operations.sort()

    memory = {}
    read_words = [None] * len(events)
    for cycle, is_write, index in operations:
        event = events[index]
        if is_write:
            point = event.point
            word = Word((event.line_seq >> 2) & 1, point.valid, point.depth, point.threshold)
            memory[(event.line_seq & 3, event.column)] = word
        else:
            read_words[index] = [memory.get((slot, event.column)) for slot in range(4)]
    return read_words


def assemble_column(event, words, strict=False):
    if event.overrun:
        return [EMPTY] * 5
    column = []
    for age in range(4, 0, -1):
        row = event.row - age
        seq = (event.line_seq - age) & 7
        word = words[seq & 3] if words is not None else None
        inside = row >= 0 and (not event.flush or row < event.frame.height)
        # An overrun pixel skips its write.  Where no write came before since
        # reset the word's content is unknown, so a case must not read it.
        if strict and inside and words is not None and word is None:
            raise ModelError("event at cycle %d reads row %d, column %d, a word never written since reset"
                             % (event.cycle, row, event.column))
        if inside and word is not None and word.valid and word.tag == (seq >> 2) & 1:
            column.append(Point(True, word.depth, word.threshold))
        else:
            column.append(EMPTY)
    column.append(event.point if not event.flush and event.point.valid else EMPTY)
    return column

# ----------------------------------------------------------------------------
# Window former
# ----------------------------------------------------------------------------

Window = namedtuple("Window", "event frame row column points")


def form_windows(events, read_words, strict=False):
    main = [[EMPTY] * 5 for _ in range(5)]
    head = [[EMPTY] * 5, [EMPTY] * 5]
    windows = []
    for index, event in enumerate(events):
        if event.lost:
            continue
        r = event.row
        c = event.column
        changes = r >= 2 and not (event.flush and r == event.frame.height + 2)
        if changes:
            column = assemble_column(event, read_words[index], strict)
            if c >= 3:
                main = main[1:] + [column]
            elif c == 2:
                main = [[EMPTY] * 5, [EMPTY] * 5, head[0], head[1], column]
            else:
                head[c] = column

        # An event at column 0 or 1 that completes a window shifts an empty
        # column into M. Column 2 reloads M, so the shift shows only where a
        # flush event falls between the next frame's columns.
        if c < 2 and r >= 3:
            main = main[1:] + [[EMPTY] * 5]

        width = event.frame.width
        if r >= 2 and c >= 2:
            columns = main
            center = (r - 2, c - 2)
        elif r >= 3 and c < 2:
            columns = main
            center = (r - 3, width - 2 + c)
        else:
            continue

        points = []
        for i in range(5):
            for j in range(5):
                inside = 0 <= center[1] + j - 2 < width
                points.append(columns[j][i] if inside else EMPTY)
        windows.append(Window(event, event.frame, center[0], center[1], points))
    return windows

# ----------------------------------------------------------------------------
# Solver request schedule
# ----------------------------------------------------------------------------

SLOT_START     = 7
REQUEST_CYCLES = (7, 27, 47)
TRANSPORT      = 1
CORE_CYCLES    = 6
ROUND_TRIP     = 10
WAIT_LIMIT     = 2

# fit is the pass that the request follows, 0 to 2
Request = namedtuple("Request", "cycle engine fit")


@dataclass
class SolverFigures:
    requests:    int = 0
    meetings:    dict = field(default_factory=lambda: {2: 0, 3: 0})
    pairs:       dict = field(default_factory=dict)
    pair_orders: dict = field(default_factory=dict)
    triples:     dict = field(default_factory=dict)
    waits:       list = field(default_factory=lambda: [0] * (WAIT_LIMIT + 1))
    overtakes:   int = 0

    @property
    def largest_wait(self):
        return max((wait for wait, count in enumerate(self.waits) if count), default=0)


def slot_requests(start, engine):
    return [Request(start + offset, engine, fit) for fit, offset in enumerate(REQUEST_CYCLES)]


def core_interval(num_engines):
    return 2 if num_engines == 2 else 1


def record_meetings(requests, figures):
    by_cycle = {}
    for request in requests:
        by_cycle.setdefault(request.cycle, []).append(request)
    for group in by_cycle.values():
        if len(group) < 2:
            continue
        figures.meetings[len(group)] = figures.meetings.get(len(group), 0) + 1

        # the older slot brings the later pass
        group = sorted(group, key=lambda request: -request.fit)
        if len(group) == 2:
            older, younger = group
            side = "lower" if older.engine < younger.engine else "higher"
            key = (older.fit, younger.fit, side)
            figures.pairs[key] = figures.pairs.get(key, 0) + 1
            key = (older.fit, younger.fit, older.engine, younger.engine)
            figures.pair_orders[key] = figures.pair_orders.get(key, 0) + 1
        else:
            key = tuple(request.engine for request in group)
            figures.triples[key] = figures.triples.get(key, 0) + 1


def serve_requests(requests, num_engines):
    figures = SolverFigures(requests=len(requests))
    record_meetings(requests, figures)

    interval = core_interval(num_engines)
    arriving = sorted(requests)
    queue = []
    taken = []
    index = 0
    last_take = None
    cycle = arriving[0].cycle + TRANSPORT if arriving else 0
    while index < len(arriving) or queue:
        while index < len(arriving) and arriving[index].cycle + TRANSPORT <= cycle:
            queue.append(arriving[index])
            index += 1

        if queue and (last_take is None or cycle - last_take >= interval):
            # a request that already waited, then the later pass, then the lower engine
            chosen = max(queue, key=lambda r: (r.cycle + TRANSPORT < cycle, r.fit, -r.engine))
            queue.remove(chosen)
            if any(request.fit > chosen.fit for request in queue):
                figures.overtakes += 1
            last_take = cycle
            wait = cycle - chosen.cycle - TRANSPORT
            if wait > WAIT_LIMIT:
                raise ModelError("solver request of engine %d after pass %d at cycle %d waits %d cycles"
                                 % (chosen.engine, chosen.fit, chosen.cycle, wait))
            returned = cycle + CORE_CYCLES + TRANSPORT
            if returned > chosen.cycle + ROUND_TRIP:
                raise ModelError("solver result of engine %d after pass %d at cycle %d is back at cycle %d, "
                                 "after the round trip of %d cycles"
                                 % (chosen.engine, chosen.fit, chosen.cycle, returned, ROUND_TRIP))
            figures.waits[wait] += 1
            taken.append((cycle, chosen))

        if queue:
            cycle += 1
        elif index < len(arriving):
            cycle = max(cycle + 1, arriving[index].cycle + TRANSPORT)
    return figures, taken

# ----------------------------------------------------------------------------
# Complete model
# ----------------------------------------------------------------------------


def apply_writes(registers, writes):
    for address, data in writes:
        registers.write(address, data)


def run(pixels, config=(), stream_writes=(), num_engines=2, strict=False):
    spacing = SLOT_CYCLES // num_engines
    registers = Registers()
    apply_writes(registers, config)

    # input unit, with writes made during the stream
    front = FrontEnd(registers, spacing)
    history = [(-1, registers.copy())]
    pending = sorted(stream_writes)
    for pixel in sorted(pixels, key=lambda p: p.cycle):
        while pending and pending[0][0] <= pixel.cycle:
            cycle, address, data = pending.pop(0)
            registers.write(address, data)
            history.append((cycle, registers.copy()))
        front.pixel(pixel)
    front.finish()
    for cycle, address, data in pending:
        registers.write(address, data)
        history.append((cycle, registers.copy()))
    history_cycles = [cycle for cycle, _ in history]

    # flush events come ahead of a pixel of the same cycle
    events = sorted(front.events, key=lambda e: (e.cycle, not e.flush))
    windows = form_windows(events, line_buffer_reads(events), strict)

    result = Result([], events, front.frames, front.overruns, front.marker_errors,
                    lost=front.lost, lost_windows=front.lost_windows, dropped=front.dropped)
    requests = []
    turn = 0
    last_start = [None] * num_engines
    previous_cycle = None
    for window in windows:
        event_cycle = window.event.cycle
        if previous_cycle is not None and event_cycle <= previous_cycle:
            raise ModelError("two outputs in cycle %d" % (event_cycle + LATENCY))
        previous_cycle = event_cycle

        # engine dispatch in turn
        engine_free = last_start[turn] is None or event_cycle - last_start[turn] >= SLOT_CYCLES
        engine = None
        if window.event.overrun or not engine_free:
            code, depth = NO_FIT, 0
            result.no_engine += 1
        else:
            engine = turn
            last_start[turn] = event_cycle
            requests += slot_requests(event_cycle + SLOT_START, turn)
            turn = (turn + 1) % num_engines
            in_force = history[bisect.bisect_right(history_cycles, event_cycle) - 1][1]
            center = window.points[CENTER]
            intervals = result.intervals if center.valid else None
            planes = fit_window(window.points, in_force, intervals)
            fitted = not any(plane.singular for plane in planes)
            code, depth = decide(fitted, center, planes[-1].a, in_force)

        frame = window.frame
        result.codes[code] += 1
        result.outputs.append(Output(
            event_cycle, frame.index, window.row, window.column, code, depth,
            window.row == 0 and window.column == 0,
            window.column == 0,
            window.column == frame.width - 1,
            window.row == frame.height - 1 and window.column == frame.width - 1,
            window.event.flush, engine))
    result.solver = serve_requests(requests, num_engines)[0]
    return result

# ----------------------------------------------------------------------------
# Case file formats
# ----------------------------------------------------------------------------

HEADER          = "generated by model/fpf_model.py; do not edit"
CONFIG_END      = "FFFFFF"
STREAM_END      = "FFFFFFFFFFFF"


def config_lines(config):
    return ["%06X" % ((address << 16) | data) for address, data in config] + [CONFIG_END]


def writes_lines(stream_writes):
    lines = ["%012X" % ((cycle << 24) | (address << 16) | data)
             for cycle, address, data in stream_writes]
    return lines + [STREAM_END]


def stim_lines(pixels):
    lines = []
    previous = 0
    for pixel in pixels:
        gap = pixel.cycle - previous
        if not 0 <= gap <= 0xFFFF:
            raise ModelError("gap of %d cycles does not fit the stimulus word" % gap)
        previous = pixel.cycle
        markers = (pixel.sof << 3) | (pixel.sol << 2) | (pixel.eol << 1) | pixel.eof
        lines.append("%012X" % ((gap << 32) | (markers << 26) | (pixel.amp << 14) | pixel.depth))
    return lines + [STREAM_END]


def expect_lines(outputs):
    lines = []
    for output in outputs:
        if output.event_cycle >= 1 << 24:
            raise ModelError("event cycle %d does not fit the expect word" % output.event_cycle)
        markers = (output.sof << 3) | (output.sol << 2) | (output.eol << 1) | output.eof
        word = (output.event_cycle << 24) | (output.code << 20) | (markers << 16) | output.depth
        lines.append("%012X" % word)
    return lines + [STREAM_END]


def counts_lines(result):
    return ["%04X" % min(result.overruns, 0xFFFF), "%04X" % min(result.marker_errors, 0xFFFF)]


def read_words(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split()]


def parse_config(path):
    config = []
    for word in read_words(path):
        if word == 0xFFFFFF:
            break
        config.append((word >> 16, word & 0xFFFF))
    return config


def parse_writes(path):
    writes = []
    for word in read_words(path):
        if word == 0xFFFFFFFFFFFF:
            break
        writes.append((word >> 24, (word >> 16) & 0xFF, word & 0xFFFF))
    return writes


def parse_stim(path):
    pixels = []
    cycle = 0
    for word in read_words(path):
        if word == 0xFFFFFFFFFFFF:
            break
        cycle += word >> 32
        pixels.append(InputPixel(cycle, word & 0x3FFF, (word >> 14) & 0xFFF,
                                 (word >> 29) & 1, (word >> 28) & 1,
                                 (word >> 27) & 1, (word >> 26) & 1))
    return pixels

# ----------------------------------------------------------------------------
# Scene generation
# ----------------------------------------------------------------------------

MASK64 = (1 << 64) - 1


class Random:

    def __init__(self, seed):
        self.state = seed & MASK64

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & MASK64
        z = self.state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
        return z ^ (z >> 31)

    def below(self, limit):
        return self.next() % limit

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def chance(self, numerator, denominator):
        return self.below(denominator) < numerator

    def gauss(self):
        # sum of twelve uniforms, standard deviation 4096
        return sum(self.below(4096) for _ in range(12)) - 24570


@dataclass
class Surface:
    start:      int
    depth:      int
    slope_x:    int
    slope_y:    int
    amplitude:  int
    amp_slope:  int


def make_surfaces(random, width, count):
    starts = sorted(random.between(8, width - 8) for _ in range(count - 1))
    surfaces = []
    for start in [0] + starts:
        surfaces.append(Surface(
            start,
            random.between(900, 12000),
            random.between(-96, 96),
            random.between(-160, 160),
            random.between(200, 3000),
            random.between(-8, 8)))
    return surfaces


def surface_depth(surface, row, column):
    return surface.depth + (surface.slope_x * (column - surface.start) + surface.slope_y * row) // 16


def surface_amplitude(surface, row, column):
    amplitude = surface.amplitude + surface.amp_slope * (column - surface.start) // 4 + 9 * row
    return min(max(amplitude, 200), 3000)


def scene_frame(random, width, height, surface_count, noise=(5, 4), tail=(1, 16),
                invalid=(1, 256)):
    surfaces = make_surfaces(random, width, surface_count)
    slants = [random.between(-2, 2) for _ in surfaces]
    frame = []
    for row in range(height):
        edges = [surface.start + slant * row for surface, slant in zip(surfaces, slants)]
        edges[0] = 0
        line = []
        for column in range(width):
            index = max(i for i, edge in enumerate(edges) if edge <= column)
            surface = surfaces[index]
            depth = surface_depth(surface, row, column)
            amplitude = surface_amplitude(surface, row, column)

            # flying pixels between the surfaces at an edge
            if index > 0 and column - edges[index] < 2 and random.chance(1, 2):
                behind = surfaces[index - 1]
                share = random.between(1, 3)
                depth = (share * depth + (4 - share) * surface_depth(behind, row, column)) // 4
                amplitude = (amplitude + surface_amplitude(behind, row, column)) // 3

            # noise scaled to the pixel's own threshold, with a heavy tail
            pixel_threshold = threshold(amplitude, RESET_VALUES[THR_SCALE])
            offset = random.gauss() * noise[0] * pixel_threshold // (4096 * noise[1])
            if random.chance(*tail):
                sign = 1 if random.chance(1, 2) else -1
                offset += sign * random.between(3 * pixel_threshold, 8 * pixel_threshold)
            depth = min(max(depth + offset, 1), DEPTH_MAX)

            # a few invalid pixels
            if random.chance(*invalid):
                depth = 0
            elif random.chance(*invalid):
                amplitude = random.between(0, RESET_VALUES[AMP_MIN] - 1)
            line.append((depth, amplitude))
        frame.append(line)
    return frame


def frame_stream(frame, start, spacing):
    height = len(frame)
    width = len(frame[0])
    pixels = []
    cycle = start
    for row in range(height):
        for column in range(width):
            if row or column:
                cycle += spacing(row, column)
            depth, amplitude = frame[row][column]
            pixels.append(InputPixel(
                cycle, depth, amplitude,
                int(row == 0 and column == 0),
                int(column == 0),
                int(column == width - 1),
                int(row == height - 1 and column == width - 1)))
    return pixels


def every(cycles):
    return lambda row, column: cycles

# ----------------------------------------------------------------------------
# Fixed cases
# ----------------------------------------------------------------------------

ENGINE_COUNTS = (2, 3)


def pixel_spacing(engines):
    return SLOT_CYCLES // engines


@dataclass
class Case:
    name:           str
    description:    list
    pixels:         list
    config:         list = field(default_factory=list)
    stream_writes:  list = field(default_factory=list)
    expected:       dict = field(default_factory=dict)
    write_deadline: int = None
    engines:        int = 2


def case_workload(engines=2):
    spacing = pixel_spacing(engines)
    random = Random(0x574F524B)
    frame = scene_frame(random, 640, 6, 8)
    pixels = frame_stream(frame, spacing, every(spacing))
    return Case("workload", [
        "Stress run of one frame, W = 640 and H = 6, one pixel every %d cycles exactly." % spacing,
        "Registers keep their reset values.",
        "The scene holds eight tilted planes with step edges and flying pixels between them,",
        "amplitude 200 to 3000, depth noise of 1.25 thresholds (standard deviation) with a",
        "tail of 3 to 8 thresholds on one pixel in 16, and about one pixel in 128 invalid."],
        pixels, expected={"overruns": 0, "marker_errors": 0}, engines=engines)


def case_wide(engines=2):
    spacing = pixel_spacing(engines)
    random = Random(0x57494445)
    pixels = []
    start = spacing
    for _ in range(2):
        frame = scene_frame(random, 1024, 4, 10)
        pixels += frame_stream(frame, start, every(spacing))
        start = pixels[-1].cycle + spacing
    return Case("wide", [
        "W = 1024, two frames of 4 lines, one pixel every %d cycles." % spacing,
        "The second frame's sof comes %d cycles after the first frame's eof, so its first" % spacing,
        "two rows and pixels (2, 0) and (2, 1) fall in the cycles of the flush events.",
        "Registers: LINE_WIDTH = 1024."],
        pixels, config=[(LINE_WIDTH, 1024)], expected={"overruns": 0, "marker_errors": 0},
        engines=engines)


def small_spacing(random, spacing):
    def gap(row, column):
        if row >= 2 and random.chance(1, 4):
            return random.between(spacing + 1, spacing + 16)
        return spacing
    return gap


def case_small(engines=2):
    spacing = pixel_spacing(engines)
    random = Random(0x534D414C)
    plan = [(9, 6, spacing + 10), (9, 3, spacing), (9, 5, spacing + 1), (9, 4, 600), (8, 3, None)]
    pixels = []
    start = spacing
    for width, height, gap in plan:
        frame = scene_frame(random, width, height, 1, tail=(1, 12))
        pixels += frame_stream(frame, start, small_spacing(random, spacing))
        if gap is not None:
            start = pixels[-1].cycle + gap
    write_cycle = 10 * spacing
    last_sof = [p.cycle for p in pixels if p.sof][-1]
    return Case("small", [
        "Odd line width W = 9, frames of H = 6, 3, 5 and 4 lines with gaps of %d, %d and %d"
        % tuple(gap for _, _, gap in plan[:3]),
        "cycles after each eof, then a gap of 600 cycles and a last frame of 3 lines at W = 8.",
        "Pixel spacing is %d cycles, and %d to %d cycles on about one pixel in four from row 2."
        % (spacing, spacing + 1, spacing + 16),
        "Registers: LINE_WIDTH = 9 before the stream. LINE_WIDTH = 8 is written during the",
        "stream, started at stream cycle %d and done before stream cycle %d (the last" % (write_cycle, last_sof),
        "frame's sof). small.writes holds it as {cycle[23:0], addr[7:0], data[15:0]}.",
        "Every sof after the write but the last falls while a flush is running, so W = 8",
        "applies only from the last frame."],
        pixels, config=[(LINE_WIDTH, 9)], stream_writes=[(write_cycle, LINE_WIDTH, 8)],
        expected={"overruns": 0, "marker_errors": 0}, write_deadline=last_sof, engines=engines)


def set_gap(pixels, index, gap):
    # the pixels after it keep their spacing from it
    shift = pixels[index - 1].cycle + gap - pixels[index].cycle
    pixels[index:] = [p._replace(cycle=p.cycle + shift) for p in pixels[index:]]


# pixels 15 cycles and 1 cycle after the one before, by (row, column)
OVERRUN_GAPS = {(4, 7): 15, (4, 24): 1, (5, 0): 1}

# Two frames of W = 8 that follow at three engines, the second started in
# the first one's flush
MEETING_WIDTH    = 8
MEETING_HEIGHTS  = (6, 6)
MEETING_EOF_GAP  = 15
MEETING_CATCH_UP = 18


def held_plane_offset(points, registers):
    # smallest change of the center depth at which the final plane and the
    # plane before it give different outputs
    center = points[CENTER]
    for offset in sorted(range(-center.depth + 1, DEPTH_MAX - center.depth + 1), key=lambda k: (abs(k), k)):
        moved = list(points)
        moved[CENTER] = center._replace(depth=center.depth + offset)
        planes = fit_window(moved, registers)
        if outcome(moved, planes, registers) != outcome(moved, planes[:2], registers):
            return offset
    raise ModelError("no center depth tells the final plane from the one before")


def meeting_frames(random, start, spacing):
    first = scene_frame(random, MEETING_WIDTH, MEETING_HEIGHTS[0], 1, tail=(1, 12), invalid=(0, 1))
    second = scene_frame(random, MEETING_WIDTH, MEETING_HEIGHTS[1], 1, tail=(1, 12), invalid=(0, 1))
    catch_up = 2 * MEETING_WIDTH + 2

    # The first frame's eof is an overrun, so that it holds no engine and
    # the engine after the first two flush events is free for pixel (2, 2)
    # of the second frame. Rows 0 and 1 of that frame overrun to reach row
    # 2 while the flush runs.
    def first_gap(row, column):
        if (row, column) == (MEETING_HEIGHTS[0] - 1, MEETING_WIDTH - 1):
            return MEETING_EOF_GAP
        return spacing

    def second_gap(row, column):
        position = row * MEETING_WIDTH + column
        if position < catch_up:
            return 1
        if position == catch_up:
            return MEETING_CATCH_UP
        return spacing

    # The window of flush event 1 is the only one of the meetings that the
    # second frame leaves intact. Its center is moved so that a fit that
    # ends with the plane before the final one changes its output.
    config = [(LINE_WIDTH, MEETING_WIDTH)]
    alone = run(frame_stream(first, start, first_gap), config, num_engines=3)
    window = next(window for window in form_windows(alone.events, line_buffer_reads(alone.events))
                  if window.event.flush)
    registers = Registers()
    apply_writes(registers, config)
    depth, amplitude = first[window.row][window.column]
    first[window.row][window.column] = (depth + held_plane_offset(window.points, registers), amplitude)

    pixels = frame_stream(first, start, first_gap)
    return pixels + frame_stream(second, pixels[-1].cycle + 1, second_gap)


def case_overrun(engines=2):
    spacing = pixel_spacing(engines)
    random = Random(0x4F56454E)
    width = 32
    frame = scene_frame(random, width, 6, 1, tail=(1, 12), invalid=(0, 1))
    pixels = frame_stream(frame, 4 * spacing, every(spacing))

    # markers in error
    def position(row, column):
        return row * width + column

    def change(row, column, **markers):
        index = position(row, column)
        pixels[index] = pixels[index]._replace(**markers)

    change(1, 10, sol=1)
    change(1, 25, sof=1)
    change(1, 31, eof=1)
    change(2, 20, eol=1)
    change(3, 15, eof=1)

    # one pixel 23 cycles after the previous one, an overrun only at two engines
    set_gap(pixels, position(4, 13), 23)
    if engines == 3:
        for (row, column), gap in OVERRUN_GAPS.items():
            set_gap(pixels, position(row, column), gap)

    # pixels before the first sof
    dropped = [InputPixel(k * spacing, 1000 + k, 500, 0, int(k == 1), 0, 0) for k in range(1, 4)]
    pixels = dropped + pixels

    # LINE_WIDTH written after the flush, as in the full_rate case
    writes = []
    deadline = None
    if engines == 3:
        flush_end = pixels[-1].cycle + (2 * width + 2) * spacing
        writes = [(flush_end + 80, LINE_WIDTH, MEETING_WIDTH)]
        deadline = flush_end + 480
        pixels += meeting_frames(random, deadline, spacing)

    if engines == 2:
        timing = [
            "W = 32, H = 6. Three pixels come before the first sof and are dropped. Pixel (4, 13)",
            "comes 23 cycles after the previous pixel (an overrun), and the pixels after it keep",
            "24-cycle spacing from it. Marker errors: sol at (1, 10), sof at (1, 25), eof at"]
        overruns = 1
    else:
        timing = [
            "W = 32, H = 6, one pixel every 16 cycles. Three pixels come before the first sof and",
            "are dropped. Pixel (4, 13) comes 23 cycles after the previous pixel, which is legal at",
            "three engines (the overrun of this case at two). Three overruns: pixel (4, 7) comes",
            "15 cycles after (4, 6), pixel (4, 24) 1 cycle after (4, 23), and pixel (5, 0) 1 cycle",
            "after (4, 31), so that its window is that of the line end (2, 30). The pixels after",
            "each keep 16-cycle spacing from it. Marker errors: sol at (1, 10), sof at (1, 25), eof at"]
        overruns = len(OVERRUN_GAPS) + 1 + 2 * MEETING_WIDTH + 2
    timing += ["(1, 31) in row 1, eol at (2, 20), eof at (3, 15) in a wrong column."]
    if engines == 3:
        timing += [
            "LINE_WIDTH = 8 is written 80 cycles after the flush, and two frames of W = 8 and H = 6",
            "follow 400 cycles later. The first has one pixel every 16 cycles, but its eof comes 15",
            "cycles after (5, 6) and overruns, so that no engine holds its window. The second",
            "starts 1 cycle after that eof and overruns with one pixel every cycle up to (2, 1).",
            "Its pixel (2, 2) comes 18 cycles after (2, 1), and 16-cycle spacing follows, so that",
            "its pixels complete windows 4 cycles after the first frame's flush events. Flush",
            "events 1 and 2 start slots on engines 2 and 0, and pixel (2, 2) starts one on engine 1",
            "20 cycles after flush event 1, so that engine 2's request after pass 1 and engine 1's",
            "after pass 0 fall in one cycle. This repeats every 48 cycles while the flush runs, and",
            "a window whose engine is busy leaves with code 3. Engines are numbered as taken in",
            "turn from a reset. The window of flush event 1, centered at (3, 6), is the only one of",
            "these meetings that the second frame's columns and writes leave intact. Its center",
            "depth is moved by the smallest offset, found with the model, at which a fit that ends",
            "with the plane before the final one gives another output."]
    return Case("overrun", timing + [
        "Registers: LINE_WIDTH = 32." + (" LINE_WIDTH = 8 is in overrun.writes." if engines == 3 else "")],
        pixels, config=[(LINE_WIDTH, width)], stream_writes=writes,
        expected={"overruns": overruns, "marker_errors": 8}, write_deadline=deadline, engines=engines)


def case_overlap(engines=2):
    spacing = pixel_spacing(engines)
    random = Random(0x4F564C50)
    pixels = []
    start = spacing
    for gap in (spacing + 6, spacing, None):
        frame = scene_frame(random, 640, 6, 6)
        pixels += frame_stream(frame, start, every(spacing))
        if gap is not None:
            start = pixels[-1].cycle + gap
    return Case("overlap", [
        "W = 640, H = 6, three frames, one pixel every %d cycles." % spacing,
        "The second frame starts %d cycles after the first frame's eof, so its pixels fall 6" % (spacing + 6),
        "cycles after flush events and pixel (2, 0) falls between the last two flush events.",
        "The third frame starts %d cycles after the second frame's eof, so its first pixels" % spacing,
        "fall in the cycles of flush events.",
        "Registers keep their reset values."],
        pixels, expected={"overruns": 0, "marker_errors": 0}, engines=engines)


# ----------------------------------------------------------------------------
# Rules of the interface specification, section 4.2: a pixel lost to a flush
# event, and a pix_in_eof that cuts a running flush
# ----------------------------------------------------------------------------

# Every frame of these cases is W = 8. The first frame of each has four rows
# at the spacing, so that it writes every word that the next frame can read.
RULE_WIDTH       = 8
RULE_LEAD_HEIGHT = 4


def rule_frame(random, height, width=RULE_WIDTH):
    return scene_frame(random, width, height, 1, tail=(1, 12), invalid=(0, 1))


def timed_stream(frame, times):
    # the frame's pixels at the given cycles
    pixels = frame_stream(frame, 0, every(1))
    return [pixel._replace(cycle=cycle) for pixel, cycle in zip(pixels, times)]


def catch_up(count, eof, target, cycle, into, spacing, after):
    # Cycles of a frame that starts after an eof at cycle eof and whose pixel
    # target comes at cycle, the gap into into it. The pixels before it are
    # spacing apart, back to the first ones, which come one cycle apart as
    # early as the eof allows. The pixel after it follows after cycles later,
    # and the rest are spacing apart.
    times = [None] * count
    times[target] = cycle
    if target > 0:
        times[target - 1] = cycle - into
    for index in range(target - 2, -1, -1):
        back = times[index + 1] - spacing
        times[index] = back if back >= eof + 1 + index else times[index + 1] - 1
    for index in range(target + 1, count):
        times[index] = times[index - 1] + (after if index == target + 1 else spacing)
    if times[0] <= eof:
        raise ModelError("the next frame cannot catch up by cycle %d" % cycle)
    return times


def flush_event_number(event):
    return (event.row - event.frame.height) * event.frame.width + event.column + 1


def rule_meetings(result):
    # (flush event, its frame, the pixel's row, column, lost, overrun) for
    # every pixel in the cycle of a flush event
    flushes = {event.cycle: event for event in result.events if event.flush}
    return [(flush_event_number(flushes[event.cycle]), flushes[event.cycle].frame.index,
             event.row, event.column, event.lost, event.overrun)
            for event in result.events if not event.flush and event.cycle in flushes]


def rule_check(name, result, lost, dropped):
    found = [(number, row, column) for number, _, row, column, is_lost, _ in rule_meetings(result) if is_lost]
    if found != lost or result.dropped != dropped:
        raise ModelError("case %s loses %s and drops %d flush events" % (name, found, result.dropped))


def rule_lead(random, spacing):
    return frame_stream(rule_frame(random, RULE_LEAD_HEIGHT), spacing, every(spacing))


def rule_position(index, width=RULE_WIDTH):
    return "(%d, %d)" % (index // width, index % width)


def one_cycle_until(times):
    # the last pixel of the run one cycle apart at the frame's start
    index = 1
    while index < len(times) and times[index] - times[index - 1] == 1:
        index += 1
    return rule_position(index - 1)


def rule_case(name, engines, pixels, text, lost, dropped, config=(), writes=(), deadline=None):
    config = [(LINE_WIDTH, RULE_WIDTH)] + list(config)
    result = run(pixels, config, writes, engines)
    rule_check(name, result, lost, dropped)
    text += " Pixels lost: %d. Flush events dropped: %d. Registers: LINE_WIDTH = %d%s." % (
        result.lost, result.dropped, RULE_WIDTH, ", and as in %s.writes" % name if writes else "")
    return Case(name, textwrap.wrap(text, 88), pixels, config=config, stream_writes=list(writes),
                expected={"overruns": result.overruns, "marker_errors": 0, "lost": len(lost), "dropped": dropped},
                write_deadline=deadline, engines=engines)


def case_lost_first(engines=2):
    spacing = pixel_spacing(engines)
    random = Random(0x4C464952)
    pixels = rule_lead(random, spacing)
    eof = pixels[-1].cycle
    half = spacing // 2

    # one pixel a cycle, so that a pixel of row 2 comes with flush event 1,
    # or at 16 cycles, the earliest, with flush event 2
    if spacing == 24:
        times = [eof + 5 + index for index in range(20)]
        lost = [(1, 2, 3)]
        timing = ("The second frame starts 5 cycles after the first frame's eof with one pixel a cycle, so "
                  "that its pixel (2, 3) comes with flush event 1 and is lost.")
    else:
        times = [eof + 11 + index for index in range(22)]
        lost = [(2, 2, 5)]
        timing = ("The second frame starts 11 cycles after the first frame's eof with one pixel a cycle, so "
                  "that its pixel (0, 5) comes with flush event 1, and (2, 5), a pixel of row 2 that completes "
                  "a window as early as the spacing allows, comes with flush event 2 and is lost.")
    times += [times[-1] + spacing + half + spacing * index for index in range(5 * RULE_WIDTH - len(times))]
    pixels += timed_stream(rule_frame(random, 5), times)
    return rule_case("lost_first", engines, pixels,
                     "W = 8, a frame of H = 4 at one pixel every %d cycles and a frame of H = 5. %s Every pixel up "
                     "to the lost one is an overrun. The next pixel comes %d cycles after it, and the rest every %d "
                     "cycles, %d cycles after flush events."
                     % (spacing, timing, spacing + half, spacing, half), lost, 0)


def case_lost_middle(engines=2):
    spacing = pixel_spacing(engines)
    random = Random(0x4C4D4944)
    pixels = rule_lead(random, spacing)
    eof = pixels[-1].cycle
    half = spacing // 2

    # pixel (3, 4) with flush event 10, at the spacing and a half after the
    # pixel before it
    target = 3 * RULE_WIDTH + 4
    times = catch_up(5 * RULE_WIDTH, eof, target, eof + 10 * spacing, spacing + half, spacing, spacing + half)
    pixels += timed_stream(rule_frame(random, 5), times)
    return rule_case("lost_middle", engines, pixels,
                     "W = 8, a frame of H = 4 at one pixel every %d cycles and a frame of H = 5 that starts %d "
                     "cycles after its eof. The second frame's pixels up to %s come one cycle apart and are "
                     "overruns. The rest come every %d cycles, %d cycles after flush events, but for (3, 4), which "
                     "comes %d cycles after (3, 3), with flush event 10, and is lost without being an overrun, and "
                     "the pixel after it, which comes %d cycles after it."
                     % (spacing, times[0] - eof, one_cycle_until(times), spacing, half, spacing + half,
                        spacing + half), [(10, 3, 4)], 0)


def case_lost_last(engines=2):
    spacing = pixel_spacing(engines)
    random = Random(0x4C4C5354)
    pixels = rule_lead(random, spacing)
    eof = pixels[-1].cycle
    half = spacing // 2

    # one slot ahead from pixel (0, 4) on, after two overruns of half the
    # spacing, so that pixel k comes with flush event k
    times = [eof + spacing]
    for index in range(1, 5 * RULE_WIDTH):
        times.append(times[-1] + (half if index in (3, 4) else spacing))
    pixels += timed_stream(rule_frame(random, 5), times)
    return rule_case("lost_last", engines, pixels,
                     "W = 8, a frame of H = 4 at one pixel every %d cycles and a frame of H = 5 that starts %d "
                     "cycles after its eof, at the spacing. Pixels (0, 3) and (0, 4) come %d cycles after the pixel "
                     "before them, two overruns that bring the rest one flush event ahead: from (0, 4) on, pixel "
                     "(r, c) comes with flush event 8 r + c. Rows 0 and 1 are stored as usual. (2, 0) comes with "
                     "flush event 16, which reads the line buffer, and is lost, though it completes no window. "
                     "(2, 1) comes with flush event 17, which reads nothing, and is stored. (2, 2) comes with the "
                     "last flush event, 18, and is lost. None of the three is an overrun." % (spacing, spacing, half),
                     [(16, 2, 0), (18, 2, 2)], 0)


CUT_HEIGHTS = {"cut_first": 3, "cut_middle": 3, "cut_last": 3, "cut_lost": 4}


def cut_case(name, engines, seed, times_of, lost, dropped, text):
    spacing = pixel_spacing(engines)
    random = Random(seed)
    pixels = rule_lead(random, spacing)
    eof = pixels[-1].cycle
    height = CUT_HEIGHTS[name]
    times = times_of(height * RULE_WIDTH, eof, spacing)
    second = timed_stream(rule_frame(random, height), times)

    # a frame at the spacing after the second frame's flush
    third = frame_stream(rule_frame(random, 3), second[-1].cycle + (2 * RULE_WIDTH + 3) * spacing, every(spacing))
    return rule_case(name, engines, pixels + second + third,
                     "W = 8, a frame of H = 4 at one pixel every %d cycles and a frame of H = %d whose eof comes "
                     "while the first frame's flush runs, %d cycles after its eof, %s A frame of H = 3 at the "
                     "spacing starts %d cycles after the second frame's eof."
                     % (spacing, height, times[-1] - eof, text(times, eof, spacing),
                        (2 * RULE_WIDTH + 3) * spacing), lost, dropped)


def case_cut_first(engines=2):
    def times_of(count, eof, spacing):
        if spacing == 24:
            # one pixel a cycle, with a gap of two over flush event 1
            return [eof + 1 + index for index in range(count - 1)] + [eof + 25]
        return [eof + 1 + index for index in range(count)]

    def text(times, eof, spacing):
        return ("just after flush event 1. The second frame starts 1 cycle after the first frame's eof with one "
                "pixel a cycle%s, so every pixel of it is an overrun. Flush events 2 to 18 are dropped."
                % (", and its eof comes 2 cycles after the pixel before it, over flush event 1"
                   if spacing == 24 else ""))

    return cut_case("cut_first", engines, 0x43464952, times_of, [], 17, text)


def case_cut_middle(engines=2):
    def times_of(count, eof, spacing):
        return catch_up(count, eof, count - 1, eof + 9 * spacing + spacing // 2, spacing, spacing, spacing)

    def text(times, eof, spacing):
        return ("between flush events 9 and 10. The second frame starts %d cycles after the first frame's eof "
                "with one pixel a cycle up to %s, and the rest come every %d cycles, %d cycles after flush events. "
                "Flush events 10 to 18 are dropped."
                % (times[0] - eof, one_cycle_until(times), spacing, spacing // 2))

    return cut_case("cut_middle", engines, 0x434D4944, times_of, [], 9, text)


def case_cut_last(engines=2):
    def times_of(count, eof, spacing):
        return catch_up(count, eof, count - 1, eof + 17 * spacing + spacing // 2, spacing, spacing, spacing)

    def text(times, eof, spacing):
        return ("between flush events 17 and 18. The second frame starts %d cycles after the first frame's eof "
                "with one pixel a cycle up to %s, and the rest come every %d cycles, %d cycles after flush events. "
                "Only flush event 18, which completes the window of the first frame's last pixel, is dropped."
                % (times[0] - eof, one_cycle_until(times), spacing, spacing // 2))

    return cut_case("cut_last", engines, 0x434C5354, times_of, [], 1, text)


def case_cut_lost(engines=2):
    def times_of(count, eof, spacing):
        return catch_up(count, eof, count - 1, eof + 9 * spacing, spacing + spacing // 2, spacing, spacing)

    def text(times, eof, spacing):
        return ("with flush event 9, %d cycles after the pixel before it. The eof pixel (3, 7) is lost without "
                "being an overrun, its eof is accepted and starts a new flush, and flush events 10 to 18 are "
                "dropped. The second frame starts %d cycles after the first frame's eof with one pixel a cycle "
                "up to %s, and the rest come every %d cycles, %d cycles after flush events.%s"
                % (spacing + spacing // 2, times[0] - eof, one_cycle_until(times), spacing, spacing // 2,
                   "" if spacing == 24 else " Pixel (2, 1) comes with flush event 2, which reads the line "
                   "buffer, and is lost as well, without costing an output."))

    lost = [(9, 3, 7)] if pixel_spacing(engines) == 24 else [(2, 2, 1), (9, 3, 7)]
    return cut_case("cut_lost", engines, 0x434C4F53, times_of, lost, 9, text)


CUT_WIDTH_NEXT = 10


def case_cut_width(engines=2):
    spacing = pixel_spacing(engines)
    half = spacing // 2
    random = Random(0x43574454)
    pixels = rule_lead(random, spacing)
    eof = pixels[-1].cycle
    flush = (2 * RULE_WIDTH + 2) * spacing

    # the second frame cuts the first one's flush as in the cut_middle case
    count = 3 * RULE_WIDTH
    second = timed_stream(rule_frame(random, 3),
                          catch_up(count, eof, count - 1, eof + 9 * spacing + half, spacing, spacing, spacing))

    # the third starts after the first frame's flush would have ended, while
    # the second one's runs, and the fourth after the third one's flush
    third_start = eof + flush + 4 * spacing + half
    third = frame_stream(rule_frame(random, 3), third_start, every(spacing))
    fourth_start = third[-1].cycle + flush + 2 * spacing
    fourth = frame_stream(rule_frame(random, 3, CUT_WIDTH_NEXT), fourth_start, every(spacing))

    write_cycle = pixels[5].cycle
    pixels = pixels + second + third + fourth
    case = rule_case("cut_width", engines, pixels,
                     "Four frames. The first, W = 8 and H = 4 at one pixel every %d cycles, has LINE_WIDTH = %d "
                     "written during it, started at stream cycle %d and done before stream cycle %d, the fourth "
                     "frame's sof. The second, H = 3, cuts the first one's flush as in the cut_middle case, with "
                     "its eof %d cycles after the first frame's eof. The third, H = 3 at the spacing, starts %d "
                     "cycles after the first frame's eof, %d cycles after the first frame's flush would have "
                     "ended but while the second one's runs, so it keeps W = 8. The fourth, W = %d and H = 3, "
                     "starts %d cycles after the third frame's eof, after its flush, and takes the new width."
                     % (spacing, CUT_WIDTH_NEXT, write_cycle, fourth_start, second[-1].cycle - eof,
                        third_start - eof, third_start - eof - flush, CUT_WIDTH_NEXT,
                        fourth_start - third[-1].cycle),
                     [], 9, writes=[(write_cycle, LINE_WIDTH, CUT_WIDTH_NEXT)], deadline=fourth_start)
    widths = [frame.width for frame in run(pixels, case.config, case.stream_writes, engines).frames]
    if widths != [RULE_WIDTH] * 3 + [CUT_WIDTH_NEXT]:
        raise ModelError("case cut_width has widths %s" % widths)
    return case


RULE_CASES = [case_lost_first, case_lost_middle, case_lost_last,
              case_cut_first, case_cut_middle, case_cut_last, case_cut_lost, case_cut_width]


# ----------------------------------------------------------------------------
# Sparse case: islands of a few points
# ----------------------------------------------------------------------------

# 2^31 leaves a remainder below this after division by the mantissa, so the
# reciprocal's last restoring steps decide by a small margin
TIE_REMAINDER = 512


def island_shape(random, height, width, row, column):
    free = [(x, y) for x, y in OFFSETS
            if (x or y) and 0 <= row + y < height and 0 <= column + x < width]
    chosen = []
    for _ in range(random.between(3, 6)):
        chosen.append(free.pop(random.below(len(free))))
    return chosen


def island_points(island, registers):
    points = []
    for offset in OFFSETS:
        if offset in island:
            depth, amplitude = island[offset]
            valid = depth_valid(depth, amplitude, registers.amp_min)
            points.append(Point(valid, depth, threshold(amplitude, registers.thr_scale)))
        else:
            points.append(EMPTY)
    return points


def island_reciprocal(points, registers):
    sums = []
    planes = fit_window(points, registers, sums=sums)
    if any(plane.singular for plane in planes):
        return None
    n, normalized = normalize(determinant(sums[-1]))
    if (1 << 31) % normalized >= TIE_REMAINDER:
        return None
    return planes[-1], sums[-1], n, (1 << 31) // normalized


def exposes_reciprocal(points, registers):
    found = island_reciprocal(points, registers)
    if found is None:
        return False
    plane, sums, n, reciprocal = found
    center = points[CENTER]
    outcome = decide(True, center, plane.a, registers)
    lower = quotient(numerators(sums)[0], reciprocal - 1, n)
    return outcome[0] == REPLACED and decide(True, center, lower, registers) != outcome


def island_depths(random, shape, amplitudes, plane, offset):
    base, slope_x, slope_y = plane
    depths = {(0, 0): base + offset + random.between(-3, 3)}
    for x, y in shape:
        depths[(x, y)] = base + slope_x * x + slope_y * y + random.between(-2, 2)
    return {point: (min(max(depth, 1), DEPTH_MAX), amplitudes[point]) for point, depth in depths.items()}


def place_island(random, frame, row, column, registers):
    height = len(frame)
    width = len(frame[0])
    while True:
        shape = island_shape(random, height, width, row, column)
        plane = (random.between(1500, 12000), random.between(-40, 40), random.between(-40, 40))
        amplitudes = {offset: random.between(60, 200) for offset in shape + [(0, 0)]}
        center_threshold = threshold(amplitudes[(0, 0)], registers.thr_scale)
        offset = random.between(center_threshold, 6 * center_threshold)
        if random.chance(1, 2):
            offset = -offset

        # first a determinant with a close reciprocal, then depths whose
        # replaced depth changes if the reciprocal is one lower
        island = island_depths(random, shape, amplitudes, plane, offset)
        if island_reciprocal(island_points(island, registers), registers) is None:
            continue
        for _ in range(200):
            island = island_depths(random, shape, amplitudes, plane, offset)
            if exposes_reciprocal(island_points(island, registers), registers):
                break
        else:
            continue

        for y in range(-2, 3):
            for x in range(-2, 3):
                if 0 <= row + y < height and 0 <= column + x < width:
                    frame[row + y][column + x] = island.get((x, y), (0, frame[row + y][column + x][1]))
        return


def case_sparse(engines=2):
    spacing = pixel_spacing(engines)
    random = Random(0x53504152)
    width = 64
    config = [(LINE_WIDTH, width), (MIN_SUPPORT, 15), (DET_FLOOR, 1), (DECISION, 0xF1)]
    registers = Registers()
    apply_writes(registers, config)

    pixels = []
    start = spacing
    for height in (9, 10, 6):
        frame = scene_frame(random, width, height, 2, invalid=(1, 4))
        for index, row in enumerate(range(2, height - 2, 4)):
            for column in range(3 + 6 * (index % 2), width - 2, 12):
                place_island(random, frame, row, column, registers)
        pixels += frame_stream(frame, start, every(spacing))
        start = pixels[-1].cycle + 3 * spacing - 1
    return Case("sparse", [
        "W = 64, three frames of H = 9, 10 and 6, one pixel every %d cycles. The next frame's" % spacing,
        "sof comes %d cycles after each eof, so its pixels arrive one cycle before a flush" % (3 * spacing - 1),
        "event, and a pixel's write waits for that event's read when both use the same bank.",
        "The waiting rows use line slots 1 and 2 in the second frame, 3 and 0 in the third.",
        "More than half of the pixels are invalid, so many windows hold few points and some",
        "fits turn singular only after reweighting. Islands are centered in row 2 at columns",
        "3 + 12 k and in row 6 at columns 9 + 12 k: 3 to 6 low-amplitude points near a plane",
        "and a center off it, with the rest of the 5 x 5 window invalid. Each island's last",
        "fit has a determinant whose reciprocal lies just above an integer (2^31 mod Dn below",
        "512), and its replaced depth would change if the reciprocal were one lower.",
        "Registers: LINE_WIDTH = 64, MIN_SUPPORT = 15, DET_FLOOR = 1 (determinants from 64),",
        "DECISION = 0xF1 (pass below half a threshold, replace below 7.5 thresholds)."],
        pixels, config=config, expected={"overruns": 0, "marker_errors": 0}, engines=engines)



# ----------------------------------------------------------------------------
# Limits case: islands at the edges of the solver
# ----------------------------------------------------------------------------

LIMITS_WIDTH  = 50
ISLAND_STEP   = 5
CLAMP_EDGE    = 32768
CLAMP_OFFSETS = (-4, -1, 0, 1, 4)

# Two neighbours with a determinant of 1 against the center, so that the lane
# coefficient is 2 z1 + z2 and the other one z1 + z2 (depth units)
CLAMP_SHAPES = {
    "b": ((1, -1), (-1, 2)),
    "c": ((-1, 1), (2, -1)),
}

# Three-point shapes of determinant 1 to 8. Under weight 1, D is the square
# of the determinant, with its leading one at bit 0 or at bits 2 to 6.
SMALL_SHAPES = [
    ((1, 0), (0, 1)), ((-1, 0), (0, -1)), ((1, 1), (0, 1)),
    ((2, 0), (0, 1)), ((1, -1), (1, 1)), ((1, -1), (1, 2)),
    ((2, 0), (0, 2)), ((2, -1), (1, 2)), ((2, -1), (2, 2)), ((2, -2), (2, 2)),
]

# Islands for the weight sum and determinant limits of the third frame
SUPPORT_SHAPES = [
    ((1, 0), (0, 1), (1, 1)),
    ((2, 0), (0, 2)),
    ((-1, 0), (0, -1), (1, 2)),
    ((1, 0), (0, 1), (-1, 0), (0, -1)),
    ((1, 0), (0, 2)),
    ((-1, -1), (-1, 0), (0, -1)),
    ((-2, 0), (0, -2)),
    ((1, -1), (1, 0), (0, 1), (-1, 1)),
]


def raw_coefficients(moments):
    d = determinant(moments)
    if d <= 0:
        return None
    n, normalized = normalize(d)
    reciprocal = (1 << 31) // normalized
    return tuple((value * reciprocal + (1 << (n + 11))) >> (n + 12) for value in numerators(moments))


def empty_frame(height, width, amplitude):
    return [[(0, amplitude)] * width for _ in range(height)]


def put_island(frame, row, column, center_depth, neighbours, amplitude):
    frame[row][column] = (center_depth, amplitude)
    for (x, y), depth in neighbours.items():
        frame[row + y][column + x] = (depth, amplitude)


def depth_range(offsets):
    low = max(1, 1 - min(offsets))
    high = min(DEPTH_MAX, DEPTH_MAX - max(offsets))
    return low, high


def clamp_island(random, lane, target):
    other = (2 * target) // 3 + random.between(-40, 40)
    offsets = (target - other, 2 * other - target)
    low, high = depth_range(offsets)
    center_depth = random.between(low, high)
    return center_depth, {shape: center_depth + z for shape, z in zip(CLAMP_SHAPES[lane], offsets)}


def small_island(random, shape):
    center_depth = random.between(3000, 13000)
    neighbours = {}
    for offset in shape:
        z = random.between(200, 2900)
        neighbours[offset] = center_depth + (z if random.chance(1, 2) else -z)
    return center_depth, neighbours


def support_island(random, shape):
    center_depth = random.between(2000, 14000)
    slope_x = random.between(-30, 30)
    slope_y = random.between(-30, 30)
    neighbours = {(x, y): center_depth + slope_x * x + slope_y * y for x, y in shape}
    return center_depth, neighbours


def island_row_frame(islands, rows, amplitude):
    frame = empty_frame(5 * rows, LIMITS_WIDTH, amplitude)
    places = [(2 + 5 * (k // 10), 2 + ISLAND_STEP * (k % 10)) for k in range(len(islands))]
    for (row, column), (center_depth, neighbours) in zip(places, islands):
        put_island(frame, row, column, center_depth, neighbours, amplitude)
    return frame


def limits_islands(random):
    clamp = []
    for lane in ("b", "c"):
        for sign in (1, -1):
            for offset in CLAMP_OFFSETS:
                clamp.append(clamp_island(random, lane, sign * (CLAMP_EDGE + offset)))
    small = [small_island(random, shape) for shape in SMALL_SHAPES for _ in range(2)]
    support = [support_island(random, shape) for shape in SUPPORT_SHAPES]
    return clamp, small, support


# 2^31 leaves a remainder within this of the mantissa, so the reciprocal
# lies just below an integer and a last step that decides wrongly rounds it up
BELOW_REMAINDER = 512


def island_reciprocal_below(points, registers):
    sums = []
    planes = fit_window(points, registers, sums=sums)
    if any(plane.singular for plane in planes):
        return None
    n, normalized = normalize(determinant(sums[-1]))
    if (1 << 31) % normalized < normalized - BELOW_REMAINDER:
        return None
    return planes[-1], sums[-1], n, (1 << 31) // normalized


def exposes_reciprocal_below(points, registers):
    found = island_reciprocal_below(points, registers)
    if found is None:
        return False
    plane, sums, n, reciprocal = found
    center = points[CENTER]
    decision = decide(True, center, plane.a, registers)
    higher = quotient(numerators(sums)[0], reciprocal + 1, n)
    return decision[0] == REPLACED and decide(True, center, higher, registers) != decision


def place_island_below(random, frame, row, column, registers):
    height = len(frame)
    width = len(frame[0])
    while True:
        shape = island_shape(random, height, width, row, column)
        plane = (random.between(1500, 12000), random.between(-40, 40), random.between(-40, 40))
        amplitudes = {offset: random.between(60, 200) for offset in shape + [(0, 0)]}
        center_threshold = threshold(amplitudes[(0, 0)], registers.thr_scale)
        offset = random.between(center_threshold, 6 * center_threshold)
        if random.chance(1, 2):
            offset = -offset

        island = island_depths(random, shape, amplitudes, plane, offset)
        if island_reciprocal_below(island_points(island, registers), registers) is None:
            continue
        for _ in range(200):
            island = island_depths(random, shape, amplitudes, plane, offset)
            if exposes_reciprocal_below(island_points(island, registers), registers):
                break
        else:
            continue

        for y in range(-2, 3):
            for x in range(-2, 3):
                frame[row + y][column + x] = island.get((x, y), (0, frame[row + y][column + x][1]))
        return


def reciprocal_frame(random, registers):
    frame = empty_frame(5, LIMITS_WIDTH, 100)
    for column in range(2, LIMITS_WIDTH - 2, ISLAND_STEP):
        place_island_below(random, frame, 2, column, registers)
    return frame


# Five points whose unweighted determinant is 256, so that one weight w in
# passes 1 and 2 gives D = 256 w^3, an exact reciprocal, and coefficients
# that can fall exactly halfway between two 1/16 units
TIE_SHAPES = [
    ((-2, -2), (-1, -2), (2, -2), (-2, 0)),
    ((-2, -2), (1, -2), (0, -1), (1, 2)),
    ((-2, -2), (-1, 0), (-2, 1), (2, 1)),
    ((-1, -2), (2, -2), (0, -1), (-1, 2)),
    ((-1, -2), (0, -1), (2, -1), (-1, 2)),
    ((-1, -2), (0, 1), (2, 1), (-1, 2)),
]
TIE_LANES = ("b", "b", "b", "b", "c", "c", "c", "a", "a", "a")
TIE_SIGNS = (1, -1, 1, -1, 1, -1, 1, 1, -1, 1)
LANE_INDEX = {"a": 0, "b": 1, "c": 2}
TIE_SETTINGS = [(THR_SCALE, 512), (WEIGHT_LO, 0x0088), (WEIGHT_HI, 0x0000), (MIN_SUPPORT, 20),
                (DET_FLOOR, 1), (DECISION, 0xF0)]


def amplitude_for(wanted, scale):
    for amplitude in range(4095, 15, -1):
        if threshold(amplitude, scale) == wanted:
            return amplitude
    return None


def fits_rounded_down(points, registers, fit_index, lane):
    # the fits with one coefficient of one fit a unit lower
    center_depth = points[CENTER].depth
    weights = [PASS0_WEIGHT if point.valid else 0 for point in points]
    planes = []
    for fit in range(3):
        if fit > 0:
            weights = reweight(points, planes[-1], center_depth, registers.weights)
        plane = solve(accumulate(points, weights, center_depth), registers.det_floor, registers.min_support)
        if fit == fit_index and not plane.singular:
            values = list(plane[:3])
            values[lane] -= 1
            plane = Plane(*values, False)
        planes.append(plane)
    return planes


def outcome(points, planes, registers):
    fitted = not any(plane.singular for plane in planes)
    return decide(fitted, points[CENTER], planes[-1].a, registers)


def is_tie(moments, lane):
    d = determinant(moments)
    return d > 0 and d & (d - 1) == 0 and (16 * numerators(moments)[lane]) % d == d // 2


def tie_points(center_depth, depths, amplitudes, scale):
    island = {(0, 0): (center_depth, amplitudes[(0, 0)])}
    island.update({offset: (depths[offset], amplitudes[offset]) for offset in depths})
    points = []
    for offset in OFFSETS:
        if offset in island:
            depth, amplitude = island[offset]
            points.append(Point(depth_valid(depth, amplitude, 16), depth, threshold(amplitude, scale)))
        else:
            points.append(EMPTY)
    return island, points


def tie_island(random, lane_name, sign, registers):
    lane = LANE_INDEX[lane_name]
    fit_index = 2 if lane == 0 else 1
    scale = registers.thr_scale
    while True:
        shape = TIE_SHAPES[random.below(len(TIE_SHAPES))]
        center_depth = random.between(3000, 13000)
        slopes = (random.between(0, 160) * sign, random.between(-160, 160))
        if lane == 2:
            slopes = slopes[::-1]
        depths = {(x, y): center_depth + slopes[0] * x + slopes[1] * y + random.between(-6, 6)
                  for x, y in shape}
        amplitudes = {offset: amplitude_for(40, scale) for offset in list(shape) + [(0, 0)]}
        island, points = tie_points(center_depth, depths, amplitudes, scale)
        sums = []
        planes = fit_window(points, registers, sums=sums)
        if any(plane.singular for plane in planes) or not is_tie(sums[fit_index], lane):
            continue
        if lane == 0:
            if outcome(points, planes, registers) != outcome(
                    points, fits_rounded_down(points, registers, fit_index, lane), registers):
                return island
            continue

        # one neighbour's threshold between its residual and the residual a
        # coefficient one lower would leave, in the step from weight 8 to 0
        plane = planes[fit_index]
        for (x, y), depth in depths.items():
            coordinate = x if lane == 1 else y
            residual = 16 * (depth - center_depth) - (plane.a + plane.b * x + plane.c * y)
            if coordinate == 0 or residual * coordinate <= 0:
                continue
            lowered = abs(residual) + abs(coordinate)
            if lowered % 16 or amplitude_for(lowered // 16, scale) is None:
                continue
            amplitudes[(x, y)] = amplitude_for(lowered // 16, scale)
            island, points = tie_points(center_depth, depths, amplitudes, scale)
            sums = []
            planes = fit_window(points, registers, sums=sums)
            if any(plane.singular for plane in planes) or not is_tie(sums[fit_index], lane):
                continue
            if outcome(points, planes, registers) != outcome(
                    points, fits_rounded_down(points, registers, fit_index, lane), registers):
                return island


def tie_frame(random, registers):
    frame = empty_frame(5, LIMITS_WIDTH, 100)
    for index, (lane, sign) in enumerate(zip(TIE_LANES, TIE_SIGNS)):
        island = tie_island(random, lane, sign, registers)
        column = 2 + ISLAND_STEP * index
        for (x, y), value in island.items():
            frame[2 + y][column + x] = value
    return frame


# Registers of each frame, written between frames
LIMITS_SETTINGS = [
    # clamp edges: weight 15 in interval 0 only, support and floor just met
    [(THR_SCALE, 512), (WEIGHT_LO, 0x000F), (WEIGHT_HI, 0x0000), (MIN_SUPPORT, 45),
     (DET_FLOOR, 52), (DECISION, 0x11)],
    # weight 1 in interval 0 only, so reweighted fits have D of 1 to 64
    [(WEIGHT_LO, 0x0001), (MIN_SUPPORT, 3), (DET_FLOOR, 0)],
    # floor 13,504 and support 46, each just above an island
    [(WEIGHT_LO, 0x000F), (MIN_SUPPORT, 46), (DET_FLOOR, 211)],
    # reciprocal islands as in the sparse case
    [(THR_SCALE, 2560), (WEIGHT_LO, 0x9CEF), (WEIGHT_HI, 0x0136), (MIN_SUPPORT, 15),
     (DET_FLOOR, 1), (DECISION, 0xF1)],
    # weight 8 in intervals 0 and 1, for exact halves
    TIE_SETTINGS,
    # neighbouring intervals with weights of disjoint bits
    [(THR_SCALE, 2560), (WEIGHT_LO, 0x5A5A), (WEIGHT_HI, 0x5A5A), (MIN_SUPPORT, 15),
     (DECISION, 0xF1)],
]


# The island search takes most of the time of the cases, and its frames do
# not depend on the engine count, so they are made once.
@functools.lru_cache(maxsize=None)
def limits_frames():
    random = Random(0x4C494D54)
    clamp, small, support = limits_islands(random)
    frames = [island_row_frame(clamp, 2, 3000),
              island_row_frame(small, 2, 3000),
              island_row_frame(support, 1, 3000)]
    registers = Registers()
    apply_writes(registers, [(LINE_WIDTH, LIMITS_WIDTH)] + LIMITS_SETTINGS[3])
    frames.append(reciprocal_frame(random, registers))
    apply_writes(registers, TIE_SETTINGS)
    frames.append(tie_frame(random, registers))
    frames.append(scene_frame(random, LIMITS_WIDTH, 5, 2))
    return tuple(tuple(tuple(row) for row in frame) for frame in frames)


def case_limits(engines=2):
    spacing = pixel_spacing(engines)
    frames = limits_frames()

    config = [(LINE_WIDTH, LIMITS_WIDTH)] + LIMITS_SETTINGS[0]
    stream_writes = []
    pixels = []
    start = spacing
    for index, frame in enumerate(frames):
        if index > 0:
            # after the last flush event's fits, before the next frame's first window
            last_flush = pixels[-1].cycle + (2 * LIMITS_WIDTH + 2) * spacing
            write_cycle = last_flush + 80
            stream_writes += [(write_cycle, address, data) for address, data in LIMITS_SETTINGS[index]]

            # THR_SCALE is taken at the input, the rest only from the first window
            start = write_cycle + 400
            if THR_SCALE not in dict(LIMITS_SETTINGS[index]):
                start -= (2 * LIMITS_WIDTH + 2) * spacing
        pixels += frame_stream(frame, start, every(spacing))
    return Case("limits", [
        "W = %d, six frames, one pixel every %d cycles. Frames 1 to 5 hold islands, each a"
        % (LIMITS_WIDTH, spacing),
        "center and two to four points with the rest of its 5 x 5 window invalid (depth 0).",
        "In frames 1 to 3, amplitude 3000 and THR_SCALE = 512 give every point a threshold of 1.",
        "Frame 1 (10 x 50): plane slope b or c of 32768 depth units per pixel, less 4, less 1,",
        "exactly, plus 1 and plus 4, of each sign, which puts the fitted coefficient at the clamp",
        "limits of -524288 and 524287. A clamped coefficient leaves a residual of 8 or more at",
        "a neighbour, which then gets weight 0 and makes the next fit singular.",
        "Registers: WEIGHT_LO = 0x000F, WEIGHT_HI = 0, MIN_SUPPORT = 45, DET_FLOOR = 52 and",
        "DECISION = 0x11, so the weight sum of 45 is at the limit and D = 3375 just above 3328.",
        "Frame 2 (10 x 50): three-point islands of determinant 1 to 8 under WEIGHT_LO = 0x0001,",
        "MIN_SUPPORT = 3 and DET_FLOOR = 0, so that the reweighted fits have D = 1 to 64, with",
        "the leading one of D at bits 0 and 2 to 6, and the numerators take the largest shifts.",
        "Frame 3 (5 x 50): MIN_SUPPORT = 46 and DET_FLOOR = 211 (13,504), which a unit square of",
        "four points (D = 13,500) and any three-point island (weight sum 45) miss, and larger",
        "islands meet.",
        "Frame 4 (5 x 50): islands as in the sparse case, each of whose last fit has a",
        "determinant whose reciprocal lies just below an integer (2^31 mod Dn at least Dn -",
        "512), and whose replaced depth would change if the reciprocal were one higher.",
        "Registers as in the sparse case: THR_SCALE, WEIGHT_LO and WEIGHT_HI at reset,",
        "MIN_SUPPORT = 15, DET_FLOOR = 1 and DECISION = 0xF1.",
        "Frame 5 (5 x 50): five-point islands of unweighted determinant 256 under weight 8 in",
        "intervals 0 and 1 and 0 above (WEIGHT_LO = 0x0088, WEIGHT_HI = 0), so that the",
        "reweighted fits have D = 2^17. In each island one coefficient of a fit is exactly",
        "halfway between two 1/16 units: b or c of the second fit, with one neighbour's",
        "threshold set so that the coefficient rounded down would move that neighbour from",
        "weight 8 to 0, or a of the last fit, where rounding down would change the replaced",
        "depth. THR_SCALE = 512, MIN_SUPPORT = 20, DET_FLOOR = 1, DECISION = 0xF0.",
        "Frame 6 (5 x 50): a scene of two tilted planes as in the workload, with weights",
        "0xA and 0x5 in turn from interval 0 (WEIGHT_LO = WEIGHT_HI = 0x5A5A), so that a point",
        "taken in two neighbouring intervals would get weight 0xF. THR_SCALE = 2560,",
        "MIN_SUPPORT = 15, DET_FLOOR = 1, DECISION = 0xF1.",
        "The registers of frames 2 to 6 are written 80 cycles after the last flush event of the",
        "frame before. The first window of frames 2 and 3 completes 400 cycles after the write,",
        "and frames 4 to 6, which change THR_SCALE, start 400 cycles after it."],
        pixels, config=config, stream_writes=stream_writes,
        expected={"overruns": 0, "marker_errors": 0}, engines=engines)


# ----------------------------------------------------------------------------
# Extremes case: depths and thresholds at both ends
# ----------------------------------------------------------------------------

EXTREMES_WIDTH = 40


def is_spike(row, column):
    return (row % 4 == 1 and column % 5 == 2) or (row % 4 == 3 and column % 5 == 4)


def extremes_frame(random, height, base, slope, spikes):
    frame = []
    for row in range(height):
        line = []
        for column in range(EXTREMES_WIDTH):
            depth = base + slope * (column - EXTREMES_WIDTH // 2) + random.between(-40, 40)
            if is_spike(row, column):
                depth = random.between(*spikes)
            amplitude = random.between(16, 300)
            if random.chance(1, 8):
                amplitude = random.between(1500, 4095)
            line.append((min(max(depth, 1), DEPTH_MAX), amplitude))
        frame.append(line)
    return frame


# 40 cycles from one window to the next put the plain fit's request in the
# cycle of the previous window's last request, so that it waits for the solver
MEETING_SPACING = 40
WAIT_WORDS      = {1: "one cycle", 2: "two cycles"}


def extremes_spacing(row, column):
    # a long gap, then an overrun that finds the engine of its turn free
    if (row, column) == (4, 20):
        return 60
    if (row, column) == (4, 21):
        return 10
    return MEETING_SPACING


def replaced_at_clamp(result):
    return sum(1 for output in result.outputs if output.code == REPLACED and output.depth in (1, DEPTH_MAX))


def case_extremes(engines=2):
    spacing = pixel_spacing(engines)
    random = Random(0x45585452)
    high = extremes_frame(random, 8, 16250, 12, (1, 600))
    low = extremes_frame(random, 8, 140, -12, (15800, 16383))
    pixels = frame_stream(high, spacing, every(spacing))
    pixels += frame_stream(low, pixels[-1].cycle + 300, extremes_spacing)
    return Case("extremes", [
        "W = %d, two frames of 8 lines. The first frame has one pixel every %d cycles and is a"
        % (EXTREMES_WIDTH, spacing),
        "plane near depth 16250 rising by 12 per column into the limit of 16383, the second a",
        "plane near depth 140 falling into the limit of 1, each with noise of 40 and spikes",
        "to the other end of the range on two pixels in 20. Amplitudes are 16 to 300, and",
        "1500 to 4095 on one pixel in 8.",
        "Registers: THR_SCALE = 65535, so that thresholds reach 32255, and DECISION = 0xF0 (no",
        "pass, replace below 7.5 thresholds), so that every fitted pixel with a small",
        "threshold is replaced and its depth shows the plane to the last unit.",
        "The second frame has one pixel every 40 cycles, so that the plain fit of each window",
        "is requested in the cycle of the previous window's last request and waits %s"
        % WAIT_WORDS[core_interval(engines)],
        "for the solver. Its pixel (4, 20) comes 60 cycles after the one before it and pixel",
        "(4, 21) 10 cycles after it, an overrun whose window finds the engine of its turn free."],
        pixels, config=[(LINE_WIDTH, EXTREMES_WIDTH), (THR_SCALE, 65535), (DECISION, 0xF0)],
        expected={"overruns": 1, "marker_errors": 0}, engines=engines)


# ----------------------------------------------------------------------------
# Threshold case: outliers at the pass limit
# ----------------------------------------------------------------------------

# THR_SCALE, AMP_MIN and the amplitude of each block of columns
THRESHOLD_FRAMES = [
    (4096,   16, (16, 17, 21, 26, 31)),
    (0xFFFF, 16, (600, 1000, 2047, 2048, 4095)),
    (1,      0,  (0, 1, 2, 3, 5)),
    (256,    0,  (1, 4, 8, 12, 15)),
    (0xFFFF, 1,  (1, 2, 8, 30, 100)),
]
THRESHOLD_WIDTH   = 17
THRESHOLD_HEIGHT  = 8
THRESHOLD_ROWS    = (2, 5)
THRESHOLD_COLUMNS = (2, 5, 8, 11, 14)
THRESHOLD_BASE    = 2000
THRESHOLD_GAP     = 300


def threshold_block(column):
    return min(max((column - 1) // 3, 0), len(THRESHOLD_COLUMNS) - 1)


def threshold_surface(row, column):
    return THRESHOLD_BASE + 2 * column + row


def threshold_frame(amplitudes, offsets):
    frame = []
    for row in range(THRESHOLD_HEIGHT):
        line = []
        for column in range(THRESHOLD_WIDTH):
            depth = threshold_surface(row, column)
            if row in THRESHOLD_ROWS and column in THRESHOLD_COLUMNS:
                depth += offsets[THRESHOLD_ROWS.index(row)][THRESHOLD_COLUMNS.index(column)]
            line.append((depth, amplitudes[threshold_block(column)]))
        frame.append(line)
    return frame


def threshold_codes(frame, config, engines):
    spacing = pixel_spacing(engines)
    result = run(frame_stream(frame, 0, every(spacing)), config, num_engines=engines)
    codes = {(output.row, output.column): output.code for output in result.outputs}
    return [codes[(THRESHOLD_ROWS[0], column)] for column in THRESHOLD_COLUMNS]


def pass_limit_offsets(amplitudes, config, engines):
    # largest center offset that still passes, column by column
    count = len(THRESHOLD_COLUMNS)
    top = DEPTH_MAX - threshold_surface(THRESHOLD_HEIGHT, THRESHOLD_WIDTH)
    low = [0] * count
    high = [top] * count
    codes = threshold_codes(threshold_frame(amplitudes, [high, high]), config, engines)
    high = [top + 1 if code == PASS else top for code in codes]
    while any(h - l > 1 for l, h in zip(low, high)):
        middle = [(l + h) // 2 for l, h in zip(low, high)]
        codes = threshold_codes(threshold_frame(amplitudes, [middle, middle]), config, engines)
        for k, code in enumerate(codes):
            if high[k] - low[k] <= 1:
                continue
            if code == PASS:
                low[k] = middle[k]
            else:
                high[k] = middle[k]
    return low, [min(h, top) for h in high]


def validity_frame(amp_min):
    frame = threshold_frame([500] * len(THRESHOLD_COLUMNS), [[0] * len(THRESHOLD_COLUMNS)] * 2)
    # center amplitude, and depth where it is not the plane's
    centers = [(amp_min - 1, None), (amp_min, None), (amp_min + 1, None), (0, None), (4095, None),
               (amp_min - 1, None), (amp_min, None), (amp_min + 1, None), (amp_min, 0), (amp_min, 1)]
    positions = [(row, column) for row in THRESHOLD_ROWS for column in THRESHOLD_COLUMNS]
    for (row, column), (amplitude, depth) in zip(positions, centers):
        if depth is None:
            depth = frame[row][column][0]
        frame[row][column] = (depth, amplitude)
    return frame


def case_thresholds(engines=2):
    spacing = pixel_spacing(engines)
    config = [(LINE_WIDTH, THRESHOLD_WIDTH), (THR_SCALE, THRESHOLD_FRAMES[0][0]),
              (AMP_MIN, THRESHOLD_FRAMES[0][1])]
    frames = []
    for scale, amp_min, amplitudes in THRESHOLD_FRAMES:
        settings = [(LINE_WIDTH, THRESHOLD_WIDTH), (THR_SCALE, scale), (AMP_MIN, amp_min)]
        passing, failing = pass_limit_offsets(amplitudes, settings, engines)
        frames.append((scale, amp_min, threshold_frame(amplitudes, [passing, failing])))
    frames.append((2560, 100, validity_frame(100)))

    pixels = []
    writes = []
    start = spacing
    for index, (scale, amp_min, frame) in enumerate(frames):
        if index > 0:
            write_cycle = pixels[-1].cycle + 30
            writes += [(write_cycle, THR_SCALE, scale), (write_cycle, AMP_MIN, amp_min)]
            start = pixels[-1].cycle + THRESHOLD_GAP
        pixels += frame_stream(frame, start, every(spacing))
    return Case("thresholds", [
        "W = 17, six frames of H = 8 on a plane, one pixel every %d cycles, with THR_SCALE" % spacing,
        "and AMP_MIN written %d cycles after each eof and the next sof %d cycles after it."
        % (30, THRESHOLD_GAP),
        "Every pixel of a block of three columns has the same amplitude. The centers of",
        "blocks in rows 2 and 5 are outliers: in row 2 the largest offset that still passes,",
        "in row 5 one more, found with the model, so their codes follow the exact threshold.",
        "THR_SCALE, AMP_MIN and block amplitudes of frames 0 to 4:"] + [
        "  %d, %d, %s" % (s, m, ", ".join(map(str, a))) for s, m, a in THRESHOLD_FRAMES] + [
        "Frame 5 (THR_SCALE 2560, AMP_MIN 100) has amplitude 500 and no outliers. Its row 2",
        "centers have amplitudes 99, 100, 101, 0 and 4095. Its row 5 centers have amplitudes",
        "99, 100 and 101, then depth 0 and depth 1 at amplitude 100.",
        "Registers: LINE_WIDTH = 17, THR_SCALE = %d, AMP_MIN = %d before the stream."
        % THRESHOLD_FRAMES[0][:2]],
        pixels, config=config, stream_writes=writes, expected={"overruns": 0, "marker_errors": 0},
        engines=engines)


# ----------------------------------------------------------------------------
# Rounding case: coefficients at the edges of the rounding and the clamp
# ----------------------------------------------------------------------------

ROUNDING_WIDTH = 50

# Every point at amplitude 1 to 7 has a threshold of 65535 under this scale,
# so its residual stays in interval 0 whatever its depth
ROUNDING_SCALE = 0xFFFF
FREE_AMPLITUDE = 4

STEEP_SETTINGS = [(THR_SCALE, ROUNDING_SCALE), (AMP_MIN, 1), (WEIGHT_LO, 0x0005), (WEIGHT_HI, 0x0000),
                  (MIN_SUPPORT, 15), (DET_FLOOR, 1), (DECISION, 0xF0)]
EDGE_SETTINGS  = [(WEIGHT_LO, 0x50DF)]

# An aligned numerator with bit 22 as its highest bit that differs from the
# sign overflows 44 bits only for D below 128
STEEP_NUMERATOR = 1 << 22
STEEP_LANES     = (0, 0, 0, 0, 1, 1, 2, 2, 0, 0)
STEEP_SIGNS     = (1, -1, 1, -1, 1, -1, 1, -1, 1, -1)


def amplitude_table(scale):
    table = {}
    for amplitude in range(4095, 0, -1):
        table.setdefault(threshold(amplitude, scale), amplitude)
    return table


def lane_weights(triangle):
    # each point's share of a, b and c for the plane through three points
    (x1, y1), (x2, y2), (x3, y3) = triangle
    det = (x2 - x1) * (y3 - y1) - (x3 - x1) * (y2 - y1)
    shares = []
    for (xa, ya), (xb, yb) in (((x2, y2), (x3, y3)), ((x3, y3), (x1, y1)), ((x1, y1), (x2, y2))):
        shares.append(((xa * yb - xb * ya) * det, (ya - yb) * det, (xb - xa) * det))
    return shares


def steep_triangles(lane):
    # triangles of determinant 1 whose lane value can pass 2^22 / 125
    points = [offset for offset in OFFSETS if offset != (0, 0)]
    found = []
    for i, first in enumerate(points):
        for j in range(i + 1, len(points)):
            for second in points[j + 1:]:
                triangle = (first, points[j], second)
                (x1, y1), (x2, y2), (x3, y3) = triangle
                if abs((x2 - x1) * (y3 - y1) - (x3 - x1) * (y2 - y1)) != 1:
                    continue
                if sum(max(share[lane], 0) for share in lane_weights(triangle)) >= 3:
                    found.append(triangle)
    return found


def island_from(depths, amplitudes, registers):
    points = []
    for offset in OFFSETS:
        if offset in depths:
            valid = depth_valid(depths[offset], amplitudes[offset], registers.amp_min)
            points.append(Point(valid, depths[offset], threshold(amplitudes[offset], registers.thr_scale)))
        else:
            points.append(EMPTY)
    return points


def steep_island(random, lane, sign, registers):
    triangles = steep_triangles(lane)
    amplitudes_by_threshold = amplitude_table(registers.thr_scale)
    while True:
        triangle = triangles[random.below(len(triangles))]
        shares = lane_weights(triangle)
        depths = {}
        for offset, share in zip(triangle, shares):
            high = share[lane] * sign > 0
            depths[offset] = DEPTH_MAX - random.below(3000) if high else 1 + random.below(3000)
        depths[(0, 0)] = random.between(1, DEPTH_MAX)
        amplitudes = {offset: FREE_AMPLITUDE for offset in triangle}

        # a center threshold that drops the center after the plain fit and
        # still lets the final plane replace it
        amplitudes[(0, 0)] = FREE_AMPLITUDE
        sums = []
        planes = fit_window(island_from(depths, amplitudes, registers), registers, sums=sums)
        if planes[0].singular:
            continue
        wanted = [t for t in amplitudes_by_threshold if 8 * t <= abs(planes[0].a)]
        if not wanted:
            continue
        amplitudes[(0, 0)] = amplitudes_by_threshold[max(wanted)]
        points = island_from(depths, amplitudes, registers)
        sums = []
        planes = fit_window(points, registers, sums=sums)
        if any(plane.singular for plane in planes) or sums[1] != sums[2] or sums[2][0] != 15:
            continue
        numerator = numerators(sums[2])[lane]
        if not STEEP_NUMERATOR <= numerator * sign < 2 * STEEP_NUMERATOR:
            continue
        if outcome(points, planes, registers)[0] != REPLACED:
            continue
        return depths, amplitudes



# The rounding reads the product P = N 2^(27 - n) R + 2^38, whose bits 39 up
# are the coefficient. It is formed from the reciprocal's upper eight bits
# (with the rounding term 2^30 at their weight) and its lower eight bits.
def rounding_product(numerator, d):
    n, normalized = normalize(d)
    aligned = numerator << (27 - n)
    reciprocal = (1 << 31) // normalized
    return aligned * (reciprocal >> 8) + (1 << 30), aligned * reciprocal + (1 << 38)


# A product this close above or below a multiple of 2^39 moves the
# coefficient by one if any term of 2^10 or more is lost or added
EDGE_MARGIN = 1 << 10
EDGE_SPAN   = 1 << 39
EDGE_GOALS  = {"above": 0, "below": EDGE_SPAN - EDGE_MARGIN}
EDGE_STEP   = {"above": -1, "below": 1}

# Four points of each island sit 0.75 thresholds off the plane in interval
# 1 (weight 13), the rest in interval 0 (weight 15), so that the numerator
# has no large common factor. One more point, the sentinel, lies in
# interval 2 (weight 0) after the plain fit and exactly 1.5 thresholds off
# the second plane, where interval 3 gives it weight 5. A unit step of the
# second plane's coefficient towards it takes it back to weight 0.
ANCHOR_THRESHOLD   = 8063
ANCHOR_COUNT       = 4
SENTINEL_THRESHOLD = 2015
MOVER_SPANS        = (3000, 40)

# Lane, edge, then bits 2 and 3 of the upper partial product (None: either)
EDGE_TARGETS = [
    (0, "above", 1, 1), (0, "above", 1, 1), (0, "below", None, 0), (0, "below", None, 0),
    (1, "above", 1, None), (1, "below", None, None),
    (2, "above", 1, None), (2, "above", 1, None), (2, "above", 1, None),
    (2, "below", None, None), (2, "below", None, None), (2, "below", None, None),
]

def lane_coordinate(lane, offset):
    return (1, offset[0], offset[1])[lane]


def edge_of(moments, lane):
    # the edge that a coefficient of these moments lies at, if any
    d = determinant(moments)
    if d <= 0 or d & (d - 1) == 0:
        return None
    _, product = rounding_product(numerators(moments)[lane], d)
    position = product % EDGE_SPAN
    for edge, goal in EDGE_GOALS.items():
        if goal <= position < goal + EDGE_MARGIN:
            return edge
    return None


def fits_with_step(points, registers, fit_index, lane, step):
    # the fits with one coefficient of one fit moved by a unit
    center_depth = points[CENTER].depth
    weights = [PASS0_WEIGHT if point.valid else 0 for point in points]
    planes = []
    for fit in range(3):
        if fit > 0:
            weights = reweight(points, planes[-1], center_depth, registers.weights)
        plane = solve(accumulate(points, weights, center_depth), registers.det_floor, registers.min_support)
        if fit == fit_index and not plane.singular:
            values = list(plane[:3])
            values[lane] += step
            plane = Plane(*values, False)
        planes.append(plane)
    return planes


def edge_fits(points, registers):
    sums = []
    planes = fit_window(points, registers, sums=sums)
    if any(plane.singular for plane in planes):
        return None
    return sums, planes


def edge_base(random, lane, registers):
    # a tilted plane with four anchors, a sentinel far off and up to two
    # points missing
    table = amplitude_table(registers.thr_scale)
    points_free = [offset for offset in OFFSETS if offset != (0, 0)]
    while True:
        chosen = []
        while len(chosen) < ANCHOR_COUNT + 1:
            offset = points_free[random.below(len(points_free))]
            if offset not in chosen:
                chosen.append(offset)
        anchors, sentinel = chosen[:-1], chosen[-1]
        if lane_coordinate(lane, sentinel) == 0:
            continue
        dropped = {points_free[random.below(len(points_free))] for _ in range(random.below(3))}
        center_depth = random.between(5000, 11000)
        slope_x = random.between(-150, 150)
        slope_y = random.between(-150, 150)
        depths = {}
        amplitudes = {}
        for index, (x, y) in enumerate(OFFSETS):
            if (x, y) in dropped and (x, y) not in chosen:
                continue
            depth = center_depth + slope_x * x + slope_y * y
            if (x, y) in anchors:
                depth += (1 if index % 2 else -1) * (3 * ANCHOR_THRESHOLD // 4)
                amplitudes[(x, y)] = table[ANCHOR_THRESHOLD]
            elif (x, y) == sentinel:
                depth += 8 * SENTINEL_THRESHOLD // 5
                amplitudes[(x, y)] = table[SENTINEL_THRESHOLD]
            else:
                if (x, y) != (0, 0):
                    depth += random.between(-20, 20)
                amplitudes[(x, y)] = FREE_AMPLITUDE
            depths[(x, y)] = depth
        points = island_from(depths, amplitudes, registers)
        found = edge_fits(points, registers)
        if found is None or determinant(found[0][1]).bit_length() - 1 < 25:
            continue
        if reweight(points, found[1][0], center_depth, registers.weights)[OFFSETS.index(sentinel)] == 0:
            return depths, amplitudes, anchors, sentinel, points, found


def edge_hits(random, lane, registers):
    # islands of one base whose second fit has this lane at an edge, found by
    # meeting in the middle over two points in interval 0 and two anchors
    depths, amplitudes, anchors, sentinel, points, (sums, planes) = edge_base(random, lane, registers)
    center_depth = depths[(0, 0)]
    cofactor = cofactors(sums[1])
    row = ((cofactor[0], cofactor[1], cofactor[2]), (cofactor[1], cofactor[3], cofactor[4]),
           (cofactor[2], cofactor[4], cofactor[5]))[lane]
    d = determinant(sums[1])
    n, normalized = normalize(d)
    factor = ((1 << 31) // normalized) << (27 - n)
    weights = reweight(points, planes[0], center_depth, registers.weights)
    share = {(x, y): weight * (row[0] + row[1] * x + row[2] * y)
             for weight, (x, y) in zip(weights, OFFSETS) if weight}
    base = sum(share[offset] * (depth - center_depth) for offset, depth in depths.items() if offset in share)

    # the two wide steps have weight 15 and the narrow ones weight 13, so
    # that the four shares have a small common factor
    movers = [offset for offset in share if offset not in anchors and offset != (0, 0)]
    first = movers[random.below(len(movers))]
    second = first
    while second == first:
        second = movers[random.below(len(movers))]
    chosen = (first, anchors[0], second, anchors[1])

    wide, narrow = MOVER_SPANS
    steps = [(i, j) for i in range(-wide, wide + 1) for j in range(-narrow, narrow + 1)]
    count = len(steps)
    keys = sorted(((share[chosen[0]] * i + share[chosen[1]] * j) * factor % EDGE_SPAN) * count + index
                  for index, (i, j) in enumerate(steps))
    hits = []
    for k, l in steps:
        rest = ((base + share[chosen[2]] * k + share[chosen[3]] * l) * factor + (1 << 38)) % EDGE_SPAN
        for goal in EDGE_GOALS.values():
            low = (goal - rest) % EDGE_SPAN
            at = bisect.bisect_left(keys, low * count)
            while at < count and keys[at] // count < low + EDGE_MARGIN:
                i, j = steps[keys[at] % count]
                at += 1
                moved = dict(depths)
                for offset, step in zip(chosen, (i, j, k, l)):
                    moved[offset] += step
                hits.append(moved)

    # the sentinel goes exactly 1.5 thresholds off the second plane, on the
    # side where the unit step brings it back into interval 2
    islands = {}
    for moved in hits:
        island = island_from(moved, amplitudes, registers)
        found = edge_fits(island, registers)
        if found is None:
            continue
        edge = edge_of(found[0][1], lane)
        numerator = numerators(found[0][1])[lane]
        if edge is None or numerator in islands:
            continue
        plane = found[1][1]
        x, y = sentinel
        side = 1 if EDGE_STEP[edge] * lane_coordinate(lane, sentinel) > 0 else -1
        residual = side * 24 * SENTINEL_THRESHOLD + plane.a + plane.b * x + plane.c * y
        if residual % 16:
            continue
        moved[sentinel] = center_depth + residual // 16
        if not all(1 <= depth <= DEPTH_MAX for depth in moved.values()):
            continue
        island = island_from(moved, amplitudes, registers)
        found = edge_fits(island, registers)
        if found is None or edge_of(found[0][1], lane) != edge or numerators(found[0][1])[lane] != numerator:
            continue
        result = outcome(island, found[1], registers)
        stepped = outcome(island, fits_with_step(island, registers, 1, lane, EDGE_STEP[edge]), registers)
        if result[0] != REPLACED or stepped == result:
            continue
        upper, _ = rounding_product(numerator, determinant(found[0][1]))
        islands[numerator] = (edge, (upper >> 2) & 1, (upper >> 3) & 1, moved, amplitudes)
    return list(islands.values())


def edge_islands(random, registers):
    chosen = [None] * len(EDGE_TARGETS)
    while None in chosen:
        lane = EDGE_TARGETS[chosen.index(None)][0]
        for edge, bit2, bit3, depths, amplitudes in edge_hits(random, lane, registers):
            for index, (want_lane, want_edge, want2, want3) in enumerate(EDGE_TARGETS):
                if chosen[index] is None and (want_lane, want_edge) == (lane, edge) \
                        and want2 in (None, bit2) and want3 in (None, bit3):
                    chosen[index] = (depths, amplitudes)
                    break
    return chosen



def rounding_frame(islands, rows):
    frame = empty_frame(5 * rows, ROUNDING_WIDTH, FREE_AMPLITUDE)
    for index, (depths, amplitudes) in enumerate(islands):
        row = 2 + 5 * (index // 10)
        column = 2 + ISLAND_STEP * (index % 10)
        for (x, y), depth in depths.items():
            frame[row + y][column + x] = (depth, amplitudes[(x, y)])
    return frame


def search_rounding_islands():
    registers = Registers()
    apply_writes(registers, [(LINE_WIDTH, ROUNDING_WIDTH)] + STEEP_SETTINGS)
    random = Random(0x524F554E)
    steep = [steep_island(random, lane, sign, registers) for lane, sign in zip(STEEP_LANES, STEEP_SIGNS)]
    apply_writes(registers, EDGE_SETTINGS)
    edges = edge_islands(random, registers)
    return tuple(tuple(tuple((x, y, depth, amplitudes[(x, y)]) for (x, y), depth in depths.items())
                       for depths, amplitudes in islands)
                 for islands in (steep, edges))


def islands_text(islands):
    lines = ["ROUNDING_ISLANDS = ("]
    for group in islands:
        lines.append("    (")
        for island in group:
            points = ["(%d, %d, %d, %d)" % point for point in island]
            rows = [", ".join(points[start:start + 5]) for start in range(0, len(points), 5)]
            lines.append(" " * 8 + "(" + (",\n" + " " * 9).join(rows) + "),")
        lines.append("    ),")
    lines.append(")")
    return "\n".join(lines)


def check_rounding_islands():
    found = search_rounding_islands()
    if found != ROUNDING_ISLANDS:
        print(islands_text(found))
        print("ROUNDING_ISLANDS differs from the search; the text above replaces it")
        return 1
    print("ROUNDING_ISLANDS as the search finds them")
    return 0


# The search takes about 40 s, so its result stands below as (x, y, depth,
# amplitude) for each point of each island, steep islands first.  It is
# written by search_rounding_islands, and --search-rounding compares it.
ROUNDING_ISLANDS = (
    (
        ((-1, 1, 917, 4), (0, 1, 15210, 4), (2, 2, 722, 4), (0, 0, 5888, 111)),
        ((1, -1, 15866, 4), (2, -1, 2778, 4), (-2, 0, 2247, 4), (0, 0, 13350, 71)),
        ((2, 1, 15102, 4), (1, 2, 15268, 4), (2, 2, 1387, 4), (0, 0, 10820, 105)),
        ((0, -2, 15341, 4), (-1, 0, 1125, 4), (-2, 1, 13459, 4), (0, 0, 12408, 115)),
        ((0, -2, 16337, 4), (-1, 0, 210, 4), (-1, 1, 14759, 4), (0, 0, 14097, 85)),
        ((2, -2, 14355, 4), (0, 1, 1286, 4), (-1, 2, 16350, 4), (0, 0, 11193, 79)),
        ((1, 0, 1765, 4), (2, 0, 14649, 4), (-2, 1, 14258, 4), (0, 0, 5630, 95)),
        ((2, 0, 15426, 4), (-2, 1, 15905, 4), (-1, 1, 1723, 4), (0, 0, 6172, 71)),
        ((1, -1, 14665, 4), (2, -1, 2410, 4), (2, 0, 15391, 4), (0, 0, 719, 67)),
        ((-1, 1, 947, 4), (-1, 2, 14010, 4), (0, 2, 1085, 4), (0, 0, 10195, 75)),
    ),
    (
        ((-2, -2, 7389, 4), (-1, -2, 13326, 65), (0, -2, 7261, 4), (1, -2, 7198, 4), (2, -2, 7118, 4),
         (-2, -1, 7324, 4), (-1, -1, 7477, 4), (0, -1, 5738, 4), (1, -1, 7159, 4), (2, -1, 7096, 4),
         (-2, 0, 7300, 4), (-1, 0, 7219, 4), (0, 0, 7167, 4), (1, 0, 7121, 4), (2, 0, 7043, 4),
         (-2, 1, 4845, 263), (-1, 1, 1139, 65), (0, 1, 7115, 4), (1, 1, 7084, 4), (2, 1, 7020, 4),
         (-2, 2, 7195, 4), (-1, 2, 13221, 65), (0, 2, 7102, 4), (1, 2, 13069, 65), (2, 2, 6968, 4)),
        ((-2, -2, 835, 65), (-1, -2, 6790, 4), (0, -2, 6709, 4), (1, -2, 6653, 4), (2, -2, 6600, 4),
         (-2, -1, 6738, 4), (-1, -1, 4218, 4), (0, -1, 12657, 65), (1, -1, 6534, 4), (2, -1, 4068, 263),
         (-2, 0, 588, 65), (-1, 0, 12616, 65), (0, 0, 6503, 4), (1, 0, 6455, 4), (2, 0, 6387, 4),
         (-2, 1, 6526, 4), (-1, 1, 6454, 4), (0, 1, 8645, 4), (1, 1, 6329, 4), (2, 1, 6255, 4),
         (-2, 2, 6402, 4), (-1, 2, 6344, 4), (0, 2, 6270, 4), (1, 2, 6202, 4), (2, 2, 6143, 4)),
        ((-2, -2, 3003, 65), (-1, -2, 9046, 4), (0, -2, 9067, 4), (1, -2, 9095, 4), (2, -2, 11038, 4),
         (-2, -1, 9140, 4), (-1, -1, 9166, 4), (0, -1, 9200, 4), (1, -1, 3171, 65), (2, -1, 9238, 4),
         (-2, 0, 3208, 65), (-1, 0, 15337, 65), (0, 0, 9317, 4), (1, 0, 9349, 4), (2, 0, 9363, 4),
         (-2, 1, 9372, 4), (-1, 1, 9406, 4), (0, 1, 9449, 4), (1, 1, 12483, 4), (2, 1, 9513, 4),
         (-2, 2, 9502, 4), (-1, 2, 9536, 4), (0, 2, 13010, 263), (1, 2, 9583, 4), (2, 2, 9628, 4)),
        ((-2, -2, 2979, 65), (-1, -2, 9046, 4), (0, -2, 9067, 4), (1, -2, 9095, 4), (2, -2, 11432, 4),
         (-2, -1, 9140, 4), (-1, -1, 9166, 4), (0, -1, 9200, 4), (1, -1, 3171, 65), (2, -1, 9238, 4),
         (-2, 0, 3238, 65), (-1, 0, 15337, 65), (0, 0, 9317, 4), (1, 0, 9349, 4), (2, 0, 9363, 4),
         (-2, 1, 9372, 4), (-1, 1, 9406, 4), (0, 1, 9449, 4), (1, 1, 12307, 4), (2, 1, 9513, 4),
         (-2, 2, 9502, 4), (-1, 2, 9536, 4), (0, 2, 12978, 263), (1, 2, 9583, 4), (2, 2, 9628, 4)),
        ((-2, -2, 8124, 4), (-1, -2, 5268, 4), (0, -2, 7935, 4), (1, -2, 8000, 4), (2, -2, 8076, 4),
         (-2, -1, 7712, 4), (-1, -1, 1727, 65), (0, -1, 7873, 4), (1, -1, 1891, 65), (2, -1, 8015, 4),
         (-2, 0, 7646, 4), (-1, 0, 7715, 4), (0, 0, 7795, 4), (1, 0, 7886, 4), (2, 0, 7954, 4),
         (-2, 1, 7579, 4), (-1, 1, 7650, 4), (1, 1, 1772, 65), (2, 1, 7881, 4), (-2, 2, 1469, 65),
         (-1, 2, 9182, 263), (0, 2, 7682, 4), (1, 2, 7768, 4), (2, 2, 7838, 4)),
        ((-2, -2, 9982, 4), (-1, -2, 16101, 65), (0, -2, 10104, 4), (1, -2, 8311, 4), (2, -2, 10227, 4),
         (-1, -1, 10089, 4), (0, -1, 16218, 65), (1, -1, 10226, 4), (2, -1, 10253, 4), (-2, 0, 10081, 4),
         (-1, 0, 10128, 4), (0, 0, 10197, 4), (1, 0, 10268, 4), (2, 0, 4300, 65), (-2, 1, 10108, 4),
         (-1, 1, 7185, 263), (0, 1, 10255, 4), (1, 1, 4251, 65), (2, 1, 10360, 4), (-2, 2, 10182, 4),
         (-1, 2, 10234, 4), (0, 2, 9059, 4), (1, 2, 10321, 4), (2, 2, 10402, 4)),
        ((-2, -2, 9199, 4), (-1, -2, 8171, 4), (0, -2, 8276, 4), (1, -2, 8388, 4), (2, -2, 2466, 65),
         (-2, -1, 8030, 4), (-1, -1, 8120, 4), (0, -1, 8259, 4), (1, -1, 8337, 4), (2, -1, 5505, 4),
         (-2, 0, 1944, 65), (-1, 0, 8109, 4), (0, 0, 8205, 4), (1, 0, 8298, 4), (2, 0, 8401, 4),
         (-2, 1, 7942, 4), (-1, 1, 8061, 4), (0, 1, 14179, 65), (1, 1, 8256, 4), (2, 1, 8394, 4),
         (-2, 2, 7933, 4), (-1, 2, 4889, 263), (0, 2, 2082, 65), (1, 2, 8217, 4), (2, 2, 8335, 4)),
        ((-2, -2, 11038, 4), (-1, -2, 8171, 4), (0, -2, 8276, 4), (1, -2, 8388, 4), (2, -2, 2409, 65),
         (-2, -1, 8030, 4), (-1, -1, 8120, 4), (0, -1, 8259, 4), (1, -1, 8337, 4), (2, -1, 5509, 4),
         (-2, 0, 1944, 65), (-1, 0, 8109, 4), (0, 0, 8205, 4), (1, 0, 8298, 4), (2, 0, 8401, 4),
         (-2, 1, 7942, 4), (-1, 1, 8061, 4), (0, 1, 14214, 65), (1, 1, 8256, 4), (2, 1, 8394, 4),
         (-2, 2, 7933, 4), (-1, 2, 4897, 263), (0, 2, 2082, 65), (1, 2, 8217, 4), (2, 2, 8335, 4)),
        ((-2, -2, 10743, 4), (-1, -2, 8171, 4), (0, -2, 8276, 4), (1, -2, 8388, 4), (2, -2, 2455, 65),
         (-2, -1, 8030, 4), (-1, -1, 8120, 4), (0, -1, 8259, 4), (1, -1, 8337, 4), (2, -1, 8035, 4),
         (-2, 0, 1944, 65), (-1, 0, 8109, 4), (0, 0, 8205, 4), (1, 0, 8298, 4), (2, 0, 8401, 4),
         (-2, 1, 7942, 4), (-1, 1, 8061, 4), (0, 1, 14214, 65), (1, 1, 8256, 4), (2, 1, 8394, 4),
         (-2, 2, 7933, 4), (-1, 2, 4769, 263), (0, 2, 2082, 65), (1, 2, 8217, 4), (2, 2, 8335, 4)),
        ((-2, -2, 9270, 4), (-1, -2, 9328, 4), (0, -2, 9354, 4), (1, -2, 9374, 4), (2, -2, 9409, 4),
         (-2, -1, 9141, 4), (-1, -1, 9166, 4), (0, -1, 9198, 4), (1, -1, 9250, 4), (2, -1, 6825, 4),
         (-2, 0, 9004, 4), (-1, 0, 9049, 4), (0, 0, 9071, 4), (1, 0, 15182, 65), (2, 0, 3074, 65),
         (-2, 1, 7467, 4), (-1, 1, 8905, 4), (0, 1, 8956, 4), (1, 1, 8974, 4), (2, 1, 8975, 4),
         (-2, 2, 8739, 4), (-1, 2, 10216, 263), (0, 2, 2754, 65), (2, 2, 2810, 65)),
        ((-2, -2, 9270, 4), (-1, -2, 9328, 4), (0, -2, 9354, 4), (1, -2, 9374, 4), (2, -2, 9409, 4),
         (-2, -1, 9141, 4), (-1, -1, 9166, 4), (0, -1, 9198, 4), (1, -1, 9250, 4), (2, -1, 8353, 4),
         (-2, 0, 9004, 4), (-1, 0, 9049, 4), (0, 0, 9071, 4), (1, 0, 15158, 65), (2, 0, 3088, 65),
         (-2, 1, 6437, 4), (-1, 1, 8905, 4), (0, 1, 8956, 4), (1, 1, 8974, 4), (2, 1, 8975, 4),
         (-2, 2, 8739, 4), (-1, 2, 9999, 263), (0, 2, 2754, 65), (2, 2, 2810, 65)),
        ((-2, -2, 9270, 4), (-1, -2, 9328, 4), (0, -2, 9354, 4), (1, -2, 9374, 4), (2, -2, 9409, 4),
         (-2, -1, 9141, 4), (-1, -1, 9166, 4), (0, -1, 9198, 4), (1, -1, 9250, 4), (2, -1, 11281, 4),
         (-2, 0, 9004, 4), (-1, 0, 9049, 4), (0, 0, 9071, 4), (1, 0, 15154, 65), (2, 0, 3097, 65),
         (-2, 1, 6359, 4), (-1, 1, 8905, 4), (0, 1, 8956, 4), (1, 1, 8974, 4), (2, 1, 8975, 4),
         (-2, 2, 8739, 4), (-1, 2, 9867, 263), (0, 2, 2754, 65), (2, 2, 2810, 65)),
    ),
)


@functools.lru_cache(maxsize=None)
def rounding_frames():
    frames = []
    for rows, islands in zip((1, 2), ROUNDING_ISLANDS):
        frames.append(rounding_frame([({(x, y): depth for x, y, depth, _ in island},
                                       {(x, y): amplitude for x, y, _, amplitude in island})
                                      for island in islands], rows))
    return tuple(tuple(tuple(row) for row in frame) for frame in frames)


def case_rounding(engines=2):
    spacing = pixel_spacing(engines)
    frames = rounding_frames()
    config = [(LINE_WIDTH, ROUNDING_WIDTH)] + STEEP_SETTINGS

    # the second frame changes only the weights, so it may start before
    # the write as long as its first window completes after it
    pixels = frame_stream(frames[0], spacing, every(spacing))
    write_cycle = pixels[-1].cycle + (2 * ROUNDING_WIDTH + 2) * spacing + 80
    pixels += frame_stream(frames[1], write_cycle + 400 - (2 * ROUNDING_WIDTH + 2) * spacing, every(spacing))
    stream_writes = [(write_cycle, address, data) for address, data in EDGE_SETTINGS]
    return Case("rounding", [
        "W = %d, two frames, one pixel every %d cycles, each frame holding islands as in the" % (ROUNDING_WIDTH, spacing),
        "limits case: a center and its neighbours with the rest of the 5 x 5 window invalid.",
        "THR_SCALE = 0xFFFF gives amplitudes 1 to 7 a threshold of 65535, so that such a point",
        "stays in interval 0 at any depth.",
        "Frame 1 (5 x 50): three points of weight 5 and determinant 1 (D = 125) whose plane",
        "lies 33,555 to 67,108 depth units from the center depth at the center (lane a), or",
        "has that slope (lanes b, c), so that the numerator has bit 22 as its highest bit",
        "apart from the sign and the aligned numerator overflows 44 bits. Each coefficient",
        "is clamped, and the center, dropped after the plain fit by its own threshold, is",
        "replaced. Lanes a, a, a, a, b, b, c, c, a, a with signs +, -, + and so on.",
        "Registers: WEIGHT_LO = 0x0005, WEIGHT_HI = 0, AMP_MIN = 1, MIN_SUPPORT = 15,",
        "DET_FLOOR = 1, DECISION = 0xF0 (never pass, replace below 7.5 thresholds).",
        "Frame 2 (10 x 50): full windows of weight 15, four points 0.75 thresholds off the",
        "plane at weight 13 (WEIGHT_LO = 0x50DF), whose second fit has one coefficient within",
        "2^10 of a rounding edge in its product N 2^(27 - n) R + 2^38 (2^-29 in 1/16 units):",
        "just above a half, so that it rounds down if 2^10 were lost, or just below, so that",
        "it rounds up if 2^10 were added. One sentinel point lies exactly 1.5 thresholds off",
        "the second plane, where one unit of that coefficient moves it between weight 5 and",
        "0, and it changes the replaced depth. Lanes and edges: a above twice and below",
        "twice, b above and below, c above three times and below three times. Where the",
        "edge is above, the partial product of the reciprocal's upper eight bits has bit 2",
        "set, and in lane a also bit 3; in lane a below, bit 3 is clear.",
        "WEIGHT_LO is written 80 cycles after the first frame's last flush event, and the",
        "second frame's first window completes 400 cycles after the write."],
        pixels, config=config, stream_writes=stream_writes,
        expected={"overruns": 0, "marker_errors": 0}, engines=engines)

CASES = [case_workload, case_wide, case_small, case_overrun, case_overlap, case_sparse,
         case_thresholds, case_limits, case_extremes, case_rounding]

# the cases of the interface rules of section 4.2
CASES += RULE_CASES

# ----------------------------------------------------------------------------
# Cases of three engines: solver meetings and the full rate
# ----------------------------------------------------------------------------

# Slots started 20 cycles apart request at slot cycles 47, 27 and 7 in one cycle
TRIPLE_GAP = 20


# depth noise of two thresholds and a tail on one pixel in 6, so that a
# stale plane or another window's plane changes many outputs
MEETING_NOISE = dict(noise=(8, 4), tail=(1, 6))


def case_three_requests(engines=3):
    random = Random(0x54524950)
    pixels = []
    start = pixel_spacing(engines)
    for height in (10, 8):
        frame = scene_frame(random, 48, height, 2, **MEETING_NOISE)
        pixels += frame_stream(frame, start, every(TRIPLE_GAP))
        start = pixels[-1].cycle + TRIPLE_GAP
    return Case("three_requests", [
        "W = 48, two frames of H = 10 and 8, one pixel every %d cycles, the next frame's sof" % TRIPLE_GAP,
        "%d cycles after the first frame's eof. Every window that a pixel completes starts its" % TRIPLE_GAP,
        "slot 20 cycles after the one before, so the requests after pass 2, pass 1 and pass 0",
        "of three slots fall in one cycle, and the third request waits two cycles. The engines",
        "take the windows in turn, so the three engine orders of a meeting occur about equally",
        "often. The first and the last slot of each frame meet one other slot, and the flush",
        "events, 16 cycles apart, start slots that meet none.",
        "Each scene holds two tilted planes with a step edge and flying pixels, depth noise of",
        "2 thresholds (standard deviation) and a tail of 3 to 8 thresholds on one pixel in 6,",
        "so that many outputs change when a plane of their window is stale or another's.",
        "Registers: LINE_WIDTH = 48."],
        pixels, config=[(LINE_WIDTH, 48)], expected={"overruns": 0, "marker_errors": 0}, engines=engines)


# Gaps between windows: 20 and 16 in turn meet passes 1/0 and 2/1 of
# neighbouring slots, 40 meets passes 2/0 of neighbours, 16 and 24 in turn
# meet passes 2/0 of slots two apart, and 19, 20, 17 and 16 in turn bring
# the request after pass 2 of a third slot one cycle after a meeting of two
PAIR_PATTERNS = ((20, 16), (40,), (16, 24), (19, 20, 17, 16))
PAIR_WIDTH    = 32
PAIR_BAND     = 4
PAIR_HEIGHT   = 32


def pair_gaps(row, column):
    pattern = PAIR_PATTERNS[(row // PAIR_BAND) % len(PAIR_PATTERNS)]
    return pattern[(row * PAIR_WIDTH + column) % len(pattern)]


def case_two_requests(engines=3):
    random = Random(0x50414952)
    frame = scene_frame(random, PAIR_WIDTH, PAIR_HEIGHT, 2, **MEETING_NOISE)
    pixels = frame_stream(frame, pixel_spacing(engines), pair_gaps)
    return Case("two_requests", [
        "W = %d, one frame of H = %d, in bands of %d rows whose pixel gaps repeat 20 and 16"
        % (PAIR_WIDTH, PAIR_HEIGHT, PAIR_BAND),
        "cycles, 40 cycles, 16 and 24 cycles, and 19, 20, 17 and 16 cycles, twice over.",
        "Slots 20 cycles apart meet with the requests after passes 1 and 0 and again after",
        "passes 2 and 1, slots 40 cycles apart with those after passes 2 and 0, and no three",
        "slots meet. In the first, second and fourth band the meeting slots are neighbours, on",
        "engines k and k + 1, and in the third they have a slot between them, on engines k and",
        "k + 2. Every k occurs, so each pair of passes meets with the older slot on the lower",
        "and on the higher engine index, whichever engine takes the first window. In the",
        "fourth band a slot 19 cycles before a pair 20 cycles apart requests after pass 2 one",
        "cycle after their meeting after passes 1 and 0, so the request after pass 0, which",
        "has waited, is taken ahead of it.",
        "The scene holds two tilted planes, with noise and a tail as in the three_requests case.",
        "Registers: LINE_WIDTH = %d." % PAIR_WIDTH],
        pixels, config=[(LINE_WIDTH, PAIR_WIDTH)], expected={"overruns": 0, "marker_errors": 0},
        engines=engines)


# Line widths and frame heights, two frames of each width back to back
FULL_RATE_FRAMES = ((8, (3, 4)), (9, (5, 3)), (1024, (3, 3)))


def case_full_rate(engines=3):
    spacing = pixel_spacing(engines)
    random = Random(0x46554C4C)
    pixels = []
    writes = []
    start = spacing
    for index, (width, heights) in enumerate(FULL_RATE_FRAMES):
        if index > 0:
            # after the flush, before the next sof
            flush_end = pixels[-1].cycle + (2 * FULL_RATE_FRAMES[index - 1][0] + 2) * spacing
            writes.append((flush_end + 80, LINE_WIDTH, width))
            start = flush_end + 480
        for height in heights:
            frame = scene_frame(random, width, height, 1 if width < 16 else 10, tail=(1, 12))
            pixels += frame_stream(frame, start, every(spacing))
            start = pixels[-1].cycle + spacing
    return Case("full_rate", [
        "Two frames of each line width W = 8 (H = 3 and 4), 9 (H = 5 and 3) and 1024 (H = 3",
        "and 3), one pixel every %d cycles exactly through every line end and frame end. The" % spacing,
        "second frame of each width starts %d cycles after the first frame's eof, so its rows" % spacing,
        "0 and 1 and pixels (2, 0) and (2, 1) fall in the cycles of the flush events, and its",
        "pixel (2, 2) comes %d cycles after the last of them. After the second frame's flush," % spacing,
        "LINE_WIDTH is written 80 cycles after the last flush event and the next width's first",
        "sof comes 400 cycles after the write.",
        "Registers: LINE_WIDTH = 8 before the stream, and 9 and 1024 written during it, as in",
        "full_rate.writes."],
        pixels, config=[(LINE_WIDTH, 8)], stream_writes=writes,
        expected={"overruns": 0, "marker_errors": 0}, engines=engines)


THREE_ENGINE_CASES = [case_three_requests, case_two_requests, case_full_rate]

# ----------------------------------------------------------------------------
# Case generation and check
# ----------------------------------------------------------------------------


def frames_summary(result):
    sizes = ", ".join("%dx%d" % (frame.width, frame.height) for frame in result.frames)
    return "Frames (W x H): %s." % sizes


PASS_PAIRS   = ((2, 1), (2, 0), (1, 0))
ROTATIONS    = ((0, 1, 2), (1, 2, 0), (2, 0, 1))
ENGINE_PAIRS = ((0, 1), (0, 2), (1, 0), (1, 2), (2, 0), (2, 1))


def solver_lines(figures):
    def pair_counts(side):
        return ", ".join(str(figures.pairs.get((older, younger, side), 0)) for older, younger in PASS_PAIRS)

    # the arbiter compares every pair of engines on its own, so passes 1/0
    # are counted by engine order
    first_passes = ", ".join("%d-%d %d" % (older, younger, figures.pair_orders.get((1, 0, older, younger), 0))
                             for older, younger in ENGINE_PAIRS)

    orders = sorted(set(ROTATIONS) | set(figures.triples))
    triples = ", ".join("%s %d" % ("-".join(map(str, order)), figures.triples.get(order, 0)) for order in orders)
    wait = figures.largest_wait
    return [
        "Solver requests %d, cycles with two requests %d and with three %d, largest wait %d cycle%s."
        % (figures.requests, figures.meetings.get(2, 0), figures.meetings.get(3, 0), wait,
           "" if wait == 1 else "s"),
        "Requests that had waited and were taken ahead of a later pass: %d." % figures.overtakes,
        "Two requests as passes 2/1, 2/0 and 1/0, older slot on the lower engine: %s, on the higher: %s."
        % (pair_counts("lower"), pair_counts("higher")),
        "Two requests as passes 1/0, by engine of pass 1 and of pass 0: %s." % first_passes,
        "Three requests, by engine of passes 2, 1 and 0: %s." % triples]


def flush_offsets(result):
    # first and last flush output of each frame, in cycles after its eof
    offsets = {}
    for output in result.outputs:
        if output.flush:
            eof = result.frames[output.frame].eof_cycle
            offsets.setdefault(output.frame, []).append(output.port_cycle - eof)
    return {frame: (min(values), max(values)) for frame, values in offsets.items()}


def flush_lines(result):
    offsets = flush_offsets(result)
    firsts = sorted({first for first, _ in offsets.values()})
    lasts = {}
    for frame, (_, last) in offsets.items():
        lasts.setdefault(last, set()).add(result.frames[frame].width)
    # no line break inside one figure
    ends = [("eof + %d (W = %s)" % (last, ",".join(map(str, sorted(widths))))).replace(" ", "\xa0")
            for last, widths in sorted(lasts.items())]
    if len(ends) > 1:
        ends = [", ".join(ends[:-1]) + " and " + ends[-1]]
    firsts = " or ".join("eof\xa0+\xa0%d" % first for first in firsts)
    text = "Flush outputs after each eof: first at %s, last at %s." % (firsts, ends[0])
    return [line.replace("\xa0", " ") for line in textwrap.wrap(text, 88)]


def case_files(case):
    result = run(case.pixels, case.config, case.stream_writes, case.engines, strict=True)

    # the outcome must not depend on when the bench's write lands
    if case.write_deadline is not None:
        late = [(case.write_deadline - 1, address, data) for _, address, data in case.stream_writes]
        if run(case.pixels, case.config, late, case.engines).outputs != result.outputs:
            raise ModelError("case %s depends on the time of its register write" % case.name)

    pixel_count = sum(frame.width * frame.height for frame in result.frames) - result.lost_windows - result.dropped
    if len(result.outputs) != pixel_count:
        raise ModelError("case %s gives %d outputs for %d pixels"
                         % (case.name, len(result.outputs), pixel_count))
    for key, value in case.expected.items():
        if getattr(result, key) != value:
            raise ModelError("case %s has %s = %d" % (case.name, key, getattr(result, key)))

    registers = Registers()
    apply_writes(registers, case.config)
    invalid = sum(1 for p in case.pixels if not depth_valid(p.depth, p.amp, registers.amp_min))
    codes = result.codes
    text = [HEADER] + case.description + [
        frames_summary(result),
        "Input pixels %d (%d with an invalid depth), output pixels %d, last completing"
        % (len(case.pixels), invalid, len(result.outputs)),
        "event at stream cycle %d." % result.outputs[-1].event_cycle,
        "Output codes: pass %d, replaced %d, outlier %d, no fit %d."
        % tuple(codes),
        "Residual intervals 0 to 7 in passes 1 and 2: %s." % ", ".join(map(str, result.intervals)),
        "Expected counters: OVERRUN_COUNT %d, MARKER_ERRORS %d, as in %s.counts."
        % (result.overruns, result.marker_errors, case.name)]

    # the cases of two engines keep the text that they were released with
    if case.engines != 2:
        text += solver_lines(result.solver) + flush_lines(result)

    return {
        case.name + ".txt":    text,
        case.name + ".cfg":    config_lines(case.config),
        case.name + ".writes": writes_lines(case.stream_writes),
        case.name + ".stim":   stim_lines(case.pixels),
        case.name + ".expect": expect_lines(result.outputs),
        case.name + ".counts": counts_lines(result),
    }


def cases_for(engines):
    return CASES + (THREE_ENGINE_CASES if engines == 3 else [])


def write_cases(directory, engines=2):
    os.makedirs(directory, exist_ok=True)
    for make_case in cases_for(engines):
        files = case_files(make_case(engines))
        for name, lines in files.items():
            with open(os.path.join(directory, name), "w") as handle:
                handle.write("\n".join(lines) + "\n")
        print("wrote %s" % ", ".join(sorted(files)))
    return 0


def check_cases(directory, engines=2):
    failures = 0
    for make_case in cases_for(engines):
        case = make_case(engines)
        files = case_files(case)
        problems = []

        # files as generated
        for name, lines in files.items():
            path = os.path.join(directory, name)
            if not os.path.exists(path):
                problems.append("missing " + path)
                continue
            with open(path) as handle:
                if handle.read() != "\n".join(lines) + "\n":
                    problems.append("differs " + path)

        # model run on the files as they stand
        base = os.path.join(directory, case.name)
        try:
            result = run(parse_stim(base + ".stim"), parse_config(base + ".cfg"),
                         parse_writes(base + ".writes"), engines)
            with open(base + ".expect") as handle:
                if expect_lines(result.outputs) != handle.read().split():
                    problems.append("expect does not follow from stim " + base)
            with open(base + ".counts") as handle:
                if counts_lines(result) != handle.read().split():
                    problems.append("counts do not follow from stim " + base)
        except (OSError, ValueError, ModelError) as error:
            problems.append("cannot run %s: %s" % (base, error))

        for problem in problems:
            print(problem)
        if not problems:
            print("%-8s %6d outputs match" % (case.name, len(files[case.name + ".expect"]) - 1))
        failures += len(problems)

    if failures:
        print("CHECK FAIL (%d)" % failures)
        return 1
    print("CHECK PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Chifeng-FPF reference model")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--write-cases", metavar="DIR", help="write the fixed cases")
    group.add_argument("--check", metavar="DIR", help="recompute the fixed cases and compare")
    group.add_argument("--search-rounding", action="store_true",
                       help="search the islands of case rounding again and compare")
    parser.add_argument("--engines", type=int, choices=ENGINE_COUNTS, default=2,
                        help="fit engines, which set the pixel spacing 48 / N")
    arguments = parser.parse_args()
    if arguments.search_rounding:
        return check_rounding_islands()
    if arguments.write_cases:
        return write_cases(arguments.write_cases, arguments.engines)
    return check_cases(arguments.check, arguments.engines)


if __name__ == "__main__":
    sys.exit(main())
