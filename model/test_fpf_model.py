# ----------------------------------------------------------------------------
# test_fpf_model.py  Hand-computed checks of the reference model
# ----------------------------------------------------------------------------

import functools
import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fpf_model as model

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

RESET = model.Registers()


def window_of(depth_at, threshold=20, valid_at=lambda x, y: True):
    points = []
    for x, y in model.OFFSETS:
        if valid_at(x, y):
            points.append(model.Point(True, depth_at(x, y), threshold))
        else:
            points.append(model.EMPTY)
    return points


def flat_frame(width, height, depth=3000, amplitude=1000):
    return [[(depth, amplitude)] * width for _ in range(height)]


def stream(frame, start=0):
    return model.frame_stream(frame, start, model.every(24))


def codes_by_position(result):
    return {(output.frame, output.row, output.column): output.code for output in result.outputs}


# each case is made once for all tests
@functools.lru_cache(maxsize=None)
def made(make, engines):
    return make(engines)

# ----------------------------------------------------------------------------
# Threshold
# ----------------------------------------------------------------------------


def test_reciprocal_table():
    table = model.RECIPROCAL_TABLE
    assert len(table) == 32
    assert table[0] == 32263
    assert table[18] == 20763
    assert table[30] == 16777
    assert table[31] == 16513


def test_threshold_at_reset_scale():
    assert model.threshold(1000, 2560) == 20

    # f = 18, recip = 20763 >> 6 = 324, and (324 * 2560) >> 12 is 202
    assert model.threshold(100, 2560) == 202


def test_threshold_limits():
    assert model.threshold(0, 2560) == model.threshold(1, 2560)
    assert model.threshold(1, 0xFFFF) == 65535

# ----------------------------------------------------------------------------
# Fits
# ----------------------------------------------------------------------------


def test_flat_plane_passes():
    points = window_of(lambda x, y: 4000)
    planes = model.fit_window(points, RESET)
    assert planes == [model.Plane(0, 0, 0, False)] * 3
    assert model.decide(True, points[model.CENTER], planes[-1].a, RESET) == (model.PASS, 4000)


def test_tilted_plane_fitted_exactly():
    points = window_of(lambda x, y: 5000 + 3 * x - 2 * y)
    planes = model.fit_window(points, RESET)
    assert planes == [model.Plane(0, 48, -32, False)] * 3


def test_corner_window_determinant():
    points = window_of(lambda x, y: 2000, valid_at=lambda x, y: x >= 0 and y >= 0)
    moments = model.accumulate(points, [15 if p.valid else 0 for p in points], 2000)
    assert moments[0] == 135
    assert model.determinant(moments) == 1093500
    assert not model.solve(moments, RESET.det_floor, RESET.min_support).singular


def test_three_point_l_is_singular():
    corner = {(0, 0), (1, 0), (0, 1)}
    points = window_of(lambda x, y: 2000, valid_at=lambda x, y: (x, y) in corner)
    moments = model.accumulate(points, [15 if p.valid else 0 for p in points], 2000)
    assert moments[0] == 45
    assert model.determinant(moments) == 3375
    assert model.solve(moments, RESET.det_floor, RESET.min_support).singular

# ----------------------------------------------------------------------------
# Decision
# ----------------------------------------------------------------------------


def test_decision_limits():
    center = model.Point(True, 3000, 20)
    assert model.decide(True, center, 639, RESET) == (model.PASS, 3000)
    assert model.decide(True, center, 640, RESET) == (model.REPLACED, 3040)
    assert model.decide(True, center, -1919, RESET) == (model.REPLACED, 2880)
    assert model.decide(True, center, -1920, RESET) == (model.OUTLIER, 0)
    assert model.decide(False, center, 0, RESET) == (model.NO_FIT, 0)
    assert model.decide(True, model.EMPTY, 0, RESET) == (model.NO_FIT, 0)

# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------


def test_output_count_and_markers():
    width, height = 8, 5
    pixels = stream(flat_frame(width, height))
    result = model.run(pixels, [(model.LINE_WIDTH, width)])
    outputs = result.outputs
    assert len(outputs) == width * height
    assert [(o.row, o.column) for o in outputs] == [(r, c) for r in range(height) for c in range(width)]
    assert all(o.code == model.PASS and o.depth == 3000 for o in outputs)
    assert [o.sof for o in outputs].count(True) == 1 and outputs[0].sof
    assert [o.eof for o in outputs].count(True) == 1 and outputs[-1].eof
    assert outputs[0].event_cycle == pixels[2 * width + 2].cycle
    assert outputs[-1].event_cycle == pixels[-1].cycle + (2 * width + 2) * 24


def test_overrun_gives_no_fit():
    width = 8
    pixels = stream(flat_frame(width, 4))
    early = 3 * width + 5
    pixels[early:] = [p._replace(cycle=p.cycle - 1) for p in pixels[early:]]
    result = model.run(pixels, [(model.LINE_WIDTH, width)])
    codes = codes_by_position(result)
    assert result.overruns == 1
    assert len(result.outputs) == 32

    # the window it completes, the centers of its empty column, its own pixel
    lost = {(0, 1, 3), (0, 1, 5), (0, 3, 5)}
    assert all(codes[position] == model.NO_FIT for position in lost)
    assert all(code == model.PASS for position, code in codes.items() if position not in lost)


def test_case_never_reads_a_word_left_unwritten_by_an_overrun(monkeypatch):
    # an overrun in row 2 of the first frame leaves its word unwritten
    monkeypatch.setattr(model, "OVERRUN_GAPS", {(2, 7): 15, (3, 24): 1, (5, 0): 1})
    with pytest.raises(model.ModelError, match="never written since reset"):
        model.case_files(model.case_overrun(3))


def test_line_width_kept_while_flush_runs():
    first = stream(flat_frame(8, 3))
    second = stream(flat_frame(8, 3), first[-1].cycle + 24)
    writes = [(first[5].cycle, model.LINE_WIDTH, 9)]
    result = model.run(first + second, [(model.LINE_WIDTH, 8)], writes)
    assert [frame.width for frame in result.frames] == [8, 8]
    assert result.marker_errors == 0
    assert len(result.outputs) == 48


def test_overlapping_frames_see_their_own_rows():
    width = 8
    first = stream(flat_frame(width, 3, depth=2000))
    second = stream(flat_frame(width, 4, depth=6000), first[-1].cycle + 24)
    result = model.run(first + second, [(model.LINE_WIDTH, width)])
    windows = model.form_windows(result.events, model.line_buffer_reads(result.events))
    for window in windows:
        expected_depth = 2000 if window.frame.index == 0 else 6000
        for (x, y), point in zip(model.OFFSETS, window.points):
            inside = 0 <= window.row + y < window.frame.height and 0 <= window.column + x < width
            assert point == (model.Point(True, expected_depth, 20) if inside else model.EMPTY)
    assert [o.depth for o in result.outputs] == [2000] * 24 + [6000] * 32
    assert result.outputs[-1].port_cycle == second[-1].cycle + (2 * width + 2) * 24 + 67

# ----------------------------------------------------------------------------
# Pixels lost to flush events and cut flushes
# ----------------------------------------------------------------------------


def rule_frames(second_times, second_height=5, width=8):
    first = stream(flat_frame(width, 4, depth=2000))
    eof = first[-1].cycle
    second = model.timed_stream(flat_frame(width, second_height, depth=6000), second_times(eof))
    return first, second


def one_slot_ahead(eof):
    # (0, 3) and (0, 4) 12 cycles apart, so that (r, c) comes with flush
    # event 8 r + c from (0, 4) on
    times = [eof + 24]
    for index in range(1, 40):
        times.append(times[-1] + (12 if index in (3, 4) else 24))
    return times


def test_pixel_that_completes_a_window_with_a_flush_event_is_lost():
    first, second = rule_frames(one_slot_ahead)
    result = model.run(first + second, [(model.LINE_WIDTH, 8)])
    eof = first[-1].cycle

    # (2, 2) comes with flush event 18, and its window (0, 0) has no output;
    # (2, 0) comes with flush event 16, which reads, and is lost without
    # costing an output; (2, 1) comes with event 17, which reads nothing
    lost = [event for event in result.events if event.lost]
    assert [(event.row, event.column, event.cycle, event.overrun) for event in lost] == \
        [(2, 0, eof + 16 * 24, False), (2, 2, eof + 18 * 24, False)]
    positions = [(o.frame, o.row, o.column) for o in result.outputs]
    assert (1, 0, 0) not in positions
    assert len(result.outputs) == 32 + 40 - 1
    assert result.lost == 2 and result.dropped == 0

    # the flush event's window leaves, and every output keeps the latency
    # and the markers of its position
    flush_last = [o for o in result.outputs if o.event_cycle == eof + 18 * 24]
    assert [(o.frame, o.row, o.column, o.flush, o.eof) for o in flush_last] == [(0, 3, 7, True, True)]
    second_outputs = [o for o in result.outputs if o.frame == 1]
    assert [(o.row, o.column) for o in second_outputs] == [(r, c) for r in range(5) for c in range(8)][1:]
    assert not any(o.sof for o in second_outputs)
    assert all(o.sol == (o.column == 0) and o.eol == (o.column == 7) for o in second_outputs)
    events = {(e.frame.index, e.row, e.column): e for e in result.events if not e.flush}
    for output in second_outputs[:-18]:
        completing = (output.row + 2, output.column + 2) if output.column < 6 else (output.row + 3, output.column - 6)
        assert output.event_cycle == events[(1,) + completing].cycle

    # the two overruns alone, since neither lost pixel is an overrun
    assert result.overruns == 2
    assert model.counts_lines(result)[:2] == ["0002", "0000"]


def test_lost_pixel_is_not_stored():
    first, second = rule_frames(one_slot_ahead)
    result = model.run(first + second, [(model.LINE_WIDTH, 8)])
    windows = model.form_windows(result.events, model.line_buffer_reads(result.events))
    by_center = {(w.frame.index, w.row, w.column): w for w in windows}

    # later windows see an invalid point at (2, 2) and at (2, 0), which came
    # with flush event 16, and (2, 1), which came with event 17, and row 1
    # as stored
    window = by_center[(1, 3, 2)]
    assert window.points[model.OFFSETS.index((0, -1))] == model.EMPTY
    assert window.points[model.OFFSETS.index((-2, -1))] == model.EMPTY
    assert window.points[model.OFFSETS.index((-1, -1))] == model.Point(True, 6000, 20)
    assert window.points[model.OFFSETS.index((0, -2))] == model.Point(True, 6000, 20)
    lost = next(event for event in result.events if event.lost)
    assert not lost.reads and not lost.writes


def test_overrun_that_is_lost_counts_once():
    def times(eof):
        return [eof + 6 + index for index in range(19)] + [eof + 60 + 24 * index for index in range(21)]

    first, second = rule_frames(times)
    result = model.run(first + second, [(model.LINE_WIDTH, 8)])
    lost = [(e.row, e.column, e.overrun) for e in result.events if e.lost]
    assert lost == [(2, 2, True)]
    assert result.overruns == 19
    assert len(result.outputs) == 71


def cut_at(offset):
    def times(eof):
        return model.catch_up(24, eof, 23, eof + offset, 24, 24, 24)
    return times


def test_eof_during_a_flush_cuts_it():
    first, second = rule_frames(cut_at(9 * 24 + 12), second_height=3)
    result = model.run(first + second, [(model.LINE_WIDTH, 8)])
    eof, cut = first[-1].cycle, second[-1].cycle

    # events 1 to 9 of the first flush leave, 10 to 18 are dropped
    flush_first = [o for o in result.outputs if o.frame == 0 and o.flush]
    assert [o.event_cycle - eof for o in flush_first] == [24 * k for k in range(1, 10)]
    assert not any(o.eof for o in result.outputs if o.frame == 0)
    assert result.dropped == 9 and result.lost == 0
    assert len([o for o in result.outputs if o.frame == 0]) == 32 - 9

    # the new flush runs from the cutting eof, and the second frame is whole
    flush_second = [o for o in result.outputs if o.frame == 1 and o.flush]
    assert [o.event_cycle - cut for o in flush_second] == [24 * k for k in range(1, 19)]
    assert flush_second[-1].eof
    assert [(f.width, f.height) for f in result.frames] == [(8, 4), (8, 3)]
    assert len([o for o in result.outputs if o.frame == 1]) == 24


def test_eof_with_a_flush_event_is_lost_and_cuts_the_flush():
    def times(eof):
        return model.catch_up(32, eof, 31, eof + 9 * 24, 36, 24, 24)

    first, second = rule_frames(times, second_height=4)
    result = model.run(first + second, [(model.LINE_WIDTH, 8)])
    eof, cut = first[-1].cycle, second[-1].cycle
    assert cut == eof + 9 * 24

    # flush event 9 goes first, the eof pixel is lost, its eof ends the frame
    assert [o.event_cycle for o in result.outputs if o.event_cycle == cut] == [cut]
    assert [(e.row, e.column) for e in result.events if e.lost] == [(3, 7)]
    assert [(f.width, f.height, f.eof_cycle) for f in result.frames] == [(8, 4, eof), (8, 4, cut)]
    assert result.dropped == 9
    assert len(result.outputs) == 32 + 32 - 9 - 1


def test_line_width_waits_for_the_flush_that_cut():
    first, second = rule_frames(cut_at(9 * 24 + 12), second_height=3)
    eof = first[-1].cycle
    third = stream(flat_frame(8, 3), eof + 18 * 24 + 60)
    fourth = stream(flat_frame(10, 3), third[-1].cycle + 20 * 24)
    writes = [(first[5].cycle, model.LINE_WIDTH, 10)]
    result = model.run(first + second + third + fourth, [(model.LINE_WIDTH, 8)], writes)
    assert [frame.width for frame in result.frames] == [8, 8, 8, 10]
    assert result.marker_errors == 0

    # the third frame starts after the first flush would have ended, while
    # the one that cut it runs
    assert eof + 18 * 24 < third[0].cycle <= second[-1].cycle + 18 * 24


def test_rule_cases_drive_their_rules():
    for make in model.RULE_CASES:
        for engines in model.ENGINE_COUNTS:
            case = made(make, engines)
            result = model.run(case.pixels, case.config, case.stream_writes, engines)
            assert (result.lost, result.dropped) == (case.expected["lost"], case.expected["dropped"])
            assert result.lost + result.dropped > 0, case.name
            assert len(result.outputs) == sum(f.width * f.height for f in result.frames) - result.lost_windows \
                - result.dropped

# ----------------------------------------------------------------------------
# Solver schedule
# ----------------------------------------------------------------------------


def served(requests, engines):
    figures, taken = model.serve_requests(requests, engines)
    order = [(cycle - request.cycle - model.TRANSPORT, request.engine, request.fit) for cycle, request in taken]
    return figures, order


def test_three_requests_served_by_pass():
    meeting = [model.Request(100, 2, 0), model.Request(100, 0, 1), model.Request(100, 1, 2)]
    figures, order = served(meeting, 3)

    # (wait, engine, pass), in the order the core takes them
    assert order == [(0, 1, 2), (1, 0, 1), (2, 2, 0)]
    assert figures.meetings == {2: 0, 3: 1}
    assert figures.triples == {(1, 0, 2): 1}
    assert figures.waits == [1, 1, 1]


def test_two_requests_wait_for_the_shared_core():
    pair = [model.Request(50, 0, 0), model.Request(50, 1, 2)]
    figures, order = served(pair, 2)
    assert order == [(0, 1, 2), (2, 0, 0)]
    assert figures.pairs == {(2, 0, "higher"): 1}
    assert served(pair, 3)[1] == [(0, 1, 2), (1, 0, 0)]

    # one cycle apart, the shared core still makes the second wait
    assert served([model.Request(50, 0, 2), model.Request(51, 1, 0)], 2)[1] == [(0, 0, 2), (1, 1, 0)]


def test_request_that_waited_goes_first():
    requests = [model.Request(10, 0, 0), model.Request(10, 1, 1), model.Request(11, 2, 2)]
    figures, order = served(requests, 3)
    assert order == [(0, 1, 1), (1, 0, 0), (1, 2, 2)]
    assert figures.overtakes == 1

    # equal rank goes to the lower engine
    assert served([model.Request(10, 2, 1), model.Request(10, 0, 1)], 3)[1] == [(0, 0, 1), (1, 2, 1)]


def test_wait_over_two_cycles_is_an_error():
    meeting = [model.Request(100, engine, engine) for engine in range(3)]
    with pytest.raises(model.ModelError, match="waits 4 cycles"):
        model.serve_requests(meeting, 2)


def test_late_result_is_an_error(monkeypatch):
    meeting = [model.Request(100, engine, engine) for engine in range(3)]
    model.serve_requests(meeting, 3)
    monkeypatch.setattr(model, "CORE_CYCLES", model.CORE_CYCLES + 1)
    with pytest.raises(model.ModelError, match="after the round trip of 10 cycles"):
        model.serve_requests(meeting, 3)


def test_windows_twenty_cycles_apart_meet_in_threes():
    width, height = 8, 5
    pixels = model.frame_stream(flat_frame(width, height), 0, model.every(20))
    result = model.run(pixels, [(model.LINE_WIDTH, width)], num_engines=3)
    engines = [output.engine for output in result.outputs]
    assert engines == [k % 3 for k in range(width * height)]

    # 22 windows of pixels, then 18 of flush events 16 cycles apart
    solver = result.solver
    assert solver.requests == 3 * width * height
    assert solver.meetings == {2: 2, 3: 20}
    assert solver.pairs == {(1, 0, "lower"): 1, (2, 1, "higher"): 1}
    assert sorted(solver.triples.values()) == [6, 7, 7]
    assert solver.waits == [3 * width * height - 42, 22, 20]


def test_pixels_at_the_spacing_never_meet():
    for engines in (2, 3):
        pixels = model.frame_stream(flat_frame(8, 6), 0, model.every(model.pixel_spacing(engines)))
        solver = model.run(pixels, [(model.LINE_WIDTH, 8)], num_engines=engines).solver
        assert solver.meetings == {2: 0, 3: 0} and solver.largest_wait == 0


def test_flush_outputs_follow_the_spacing():
    width = 8
    for engines, first in ((2, 91), (3, 83)):
        spacing = model.pixel_spacing(engines)
        pixels = model.frame_stream(flat_frame(width, 3), 0, model.every(spacing))
        result = model.run(pixels, [(model.LINE_WIDTH, width)], num_engines=engines)
        flush = [output.port_cycle - pixels[-1].cycle for output in result.outputs if output.flush]
        assert flush == [67 + spacing * k for k in range(1, 2 * width + 3)]
        assert flush[0] == first
        assert model.flush_offsets(result) == {0: (first, 67 + spacing * (2 * width + 2))}

# ----------------------------------------------------------------------------
# Limits and extremes cases
# ----------------------------------------------------------------------------


def fitted_windows(case):
    result = model.run(case.pixels, case.config, case.stream_writes, case.engines)
    windows = model.form_windows(result.events, model.line_buffer_reads(result.events))
    outputs = {(o.frame, o.row, o.column): o for o in result.outputs}
    records = []
    for window in windows:
        if window.event.overrun or not window.points[model.CENTER].valid:
            continue
        registers = model.Registers()
        model.apply_writes(registers, case.config)
        model.apply_writes(registers, [(address, data) for cycle, address, data in case.stream_writes
                                       if cycle <= window.event.cycle])
        sums = []
        planes = model.fit_window(window.points, registers, sums=sums)
        output = outputs[(window.frame.index, window.row, window.column)]
        records.append((window, registers, sums, planes, output))
    return result, records


def test_limits_case_reaches_each_limit():
    _, records = fitted_windows(model.case_limits())
    by_frame = {}
    for record in records:
        by_frame.setdefault(record[0].frame.index, []).append(record)

    # frame 1: plain fit coefficients just inside and just beyond both clamp limits
    census = {}
    for window, registers, sums, planes, output in by_frame[0]:
        raw = model.raw_coefficients(sums[0])
        if raw is None:
            continue
        for lane in (1, 2):
            for edge, sign in ((model.PLANE_MAX, 1), (model.PLANE_MIN, -1)):
                margin = sign * (edge - raw[lane])
                if -64 <= margin < 128:
                    key = ("bc"[lane - 1], sign, "inside" if margin >= 0 else "beyond")
                    census[key] = census.get(key, 0) + 1
                    assert output.code == (model.NO_FIT if margin < -8 else model.PASS)
    print("clamp census", sorted(census.items()))
    for lane in "bc":
        for sign in (1, -1):
            assert census.get((lane, sign, "inside"), 0) >= 3
            assert census.get((lane, sign, "beyond"), 0) >= 2

    # frame 2: reweighted fits with the leading one of D at each of bits 0 and 2 to 6
    small = {}
    for window, registers, sums, planes, output in by_frame[1]:
        for moments, plane in zip(sums[1:], planes[1:]):
            d = model.determinant(moments)
            if not plane.singular and d < 128:
                small[d.bit_length() - 1] = small.get(d.bit_length() - 1, 0) + 1
    print("reweighted fits by leading one of D", sorted(small.items()))
    assert all(small.get(bit, 0) >= 4 for bit in (0, 2, 3, 4, 5, 6))

    # frame 3: singular by one reason alone, at the next step past the limit
    reasons = {"floor": 0, "support": 0, "fitted": 0}
    for window, registers, sums, planes, output in by_frame[2]:
        sw, d = sums[0][0], model.determinant(sums[0])
        low_support = sw < registers.min_support
        below_floor = d < 64 * registers.det_floor
        if below_floor and not low_support and d > 64 * registers.det_floor - 64:
            reasons["floor"] += 1
            assert output.code == model.NO_FIT
        if low_support and not below_floor and sw == registers.min_support - 1:
            reasons["support"] += 1
            assert output.code == model.NO_FIT
        if not planes[0].singular:
            reasons["fitted"] += 1
    print("frame 3", reasons)
    assert min(reasons.values()) >= 2

    # frame 4: replaced depths that a reciprocal one too high would change
    exposed = sum(1 for window, registers, sums, planes, output in by_frame[3]
                  if model.exposes_reciprocal_below(window.points, registers))
    print("reciprocal islands", exposed)
    assert exposed >= 9

    # frame 5: exact halves whose rounding down would change the output
    ties = {}
    for window, registers, sums, planes, output in by_frame[4]:
        for lane, fit in ((0, 2), (1, 1), (2, 1)):
            lowered = model.fits_rounded_down(window.points, registers, fit, lane)
            if model.is_tie(sums[fit], lane) and model.outcome(window.points, lowered, registers) != \
                    (output.code, output.depth):
                key = ("abc"[lane], "negative" if model.numerators(sums[fit])[lane] < 0 else "positive")
                ties[key] = ties.get(key, 0) + 1
    # frame 6: points of reweighted passes in every interval
    intervals = [0] * 8
    for window, registers, sums, planes, output in by_frame[5]:
        for plane in planes[:2]:
            model.reweight(window.points, plane, window.points[model.CENTER].depth, registers.weights, intervals)
    print("frame 6 intervals", intervals)
    assert min(intervals) >= 20

    print("exposed ties", sorted(ties.items()))
    assert all(ties.get(("abc"[lane], sign), 0) >= 1 for lane in range(3) for sign in ("negative", "positive"))


def test_extremes_case_reaches_both_ends():
    case = model.case_extremes()
    result, records = fitted_windows(case)
    replaced = [output for *_, output in records if output.code == model.REPLACED]
    large = [planes[-1].a for _, _, _, planes, output in records
             if output.code == model.REPLACED and abs(planes[-1].a) >= 1 << 17]
    at_limit = [output for output in replaced if output.depth in (1, model.DEPTH_MAX)]
    thresholds = [window.points[model.CENTER].threshold for window, *_ in records]
    print("replaced %d, with |a| of 2^17 or more %d, at a depth limit %d, largest threshold %d"
          % (len(replaced), len(large), len(at_limit), max(thresholds)))
    assert len(replaced) >= 500 and len(large) >= 20 and len(at_limit) >= 10
    assert max(thresholds) >= 30000

    # the overrun's window has a valid center and still leaves with code 3
    assert result.overruns == 1
    overrun = [w for w in model.form_windows(result.events, model.line_buffer_reads(result.events))
               if w.event.overrun]
    assert len(overrun) == 1 and overrun[0].points[model.CENTER].valid
    codes = codes_by_position(result)
    assert codes[(overrun[0].frame.index, overrun[0].row, overrun[0].column)] == model.NO_FIT


def test_extremes_case_meets_after_passes_2_and_0():
    for engines, wait in ((2, 2), (3, 1)):
        case = made(model.case_extremes, engines)
        solver = model.run(case.pixels, case.config, case.stream_writes, engines).solver
        pairs = solver.meetings[2]
        assert pairs >= 200 and solver.meetings[3] == 0
        assert set(solver.pairs) == {(2, 0, "lower"), (2, 0, "higher")}
        assert solver.largest_wait == wait and solver.waits[wait] == pairs

# ----------------------------------------------------------------------------
# Rounding and clamp
# ----------------------------------------------------------------------------


def test_halves_round_up():
    # D = 2^15: n = 15, R = 2^16, so a = floor(N / 2^11 + 1/2)
    for numerator, expected in ((5 << 10, 3), (-5 << 10, -2), ((5 << 10) - 1, 2), ((-5 << 10) - 1, -3)):
        assert model.quotient(numerator, 1 << 16, 15) == expected

    center = model.Point(True, 3000, 1000)
    replace_all = model.Registers()
    model.apply_writes(replace_all, [(model.DECISION, 0xF0)])
    assert model.decide(True, center, 8, replace_all) == (model.REPLACED, 3001)
    assert model.decide(True, center, -8, replace_all) == (model.REPLACED, 3000)
    assert model.decide(True, center, -9, replace_all) == (model.REPLACED, 2999)


def test_rounding_product_splits_at_the_reciprocal_byte():
    random = model.Random(0x50524F44)
    for _ in range(2000):
        d = random.between(1, (1 << 28) - 1)
        numerator = random.between(-(1 << 40), 1 << 40)
        n, normalized = model.normalize(d)
        reciprocal = (1 << 31) // normalized
        upper, product = model.rounding_product(numerator, d)
        assert product >> 39 == (numerator * reciprocal + (1 << (n + 11))) >> (n + 12)
        assert product == 256 * upper + (numerator << (27 - n)) * (reciprocal & 255)


def island_records(case, frame, count):
    _, records = fitted_windows(case)
    centers = {(2 + 5 * (index // 10), 2 + model.ISLAND_STEP * (index % 10)): index for index in range(count)}
    found = {}
    for record in records:
        window = record[0]
        if window.frame.index == frame and (window.row, window.column) in centers:
            found[centers[(window.row, window.column)]] = record
    assert sorted(found) == list(range(count))
    return [found[index] for index in range(count)]


def test_rounding_case_clamps_numerators_past_bit_22():
    case = made(model.case_rounding, 2)
    records = island_records(case, 0, len(model.STEEP_LANES))
    for (window, registers, sums, planes, output), lane, sign in zip(records, model.STEEP_LANES, model.STEEP_SIGNS):
        for moments, plane in zip(sums[1:], planes[1:]):
            d = model.determinant(moments)
            numerator = model.numerators(moments)[lane]
            assert d == 125 and model.normalize(d)[0] == 6
            assert 1 << 22 <= sign * numerator < 1 << 23
            assert plane[lane] == (model.PLANE_MAX if sign > 0 else model.PLANE_MIN)
        assert output.code == model.REPLACED
        if lane == 0:
            assert output.depth == (model.DEPTH_MAX if sign > 0 else 1)

        # the coefficient clamped to the other limit changes the output
        other = list(planes[1][:3])
        other[lane] = model.PLANE_MIN if sign > 0 else model.PLANE_MAX
        flipped = model.fit_window(window.points, registers, substitute={1: model.Plane(*other, False)})
        assert model.outcome(window.points, flipped, registers) != (output.code, output.depth)


def test_rounding_case_lands_within_2_to_the_10_of_the_edges():
    case = made(model.case_rounding, 2)
    records = island_records(case, 1, len(model.EDGE_TARGETS))
    census = {}
    for (window, registers, sums, planes, output), target in zip(records, model.EDGE_TARGETS):
        lane, edge, bit2, bit3 = target
        assert model.edge_of(sums[1], lane) == edge
        numerator = model.numerators(sums[1])[lane]
        upper, product = model.rounding_product(numerator, model.determinant(sums[1]))
        position = product % (1 << 39)
        assert position < 1 << 10 if edge == "above" else position >= (1 << 39) - (1 << 10)
        assert bit2 in (None, (upper >> 2) & 1) and bit3 in (None, (upper >> 3) & 1)
        assert output.code == model.REPLACED

        # one unit of that coefficient, in the direction that a lost or an
        # added term of 2^10 would move it, changes the replaced depth
        stepped = model.fits_with_step(window.points, registers, 1, lane, model.EDGE_STEP[edge])
        assert model.outcome(window.points, stepped, registers) != (output.code, output.depth)
        census[(lane, edge)] = census.get((lane, edge), 0) + 1
    print("edges", sorted(census.items()))
    assert all(census.get((lane, edge), 0) >= 1 for lane in range(3) for edge in ("above", "below"))


# ----------------------------------------------------------------------------
# Cases of three engines
# ----------------------------------------------------------------------------


def completed_center(row, column, width):
    return (row - 2, column - 2) if column >= 2 else (row - 3, width - 2 + column)


# For each pass, the requests that met another, and how many of their windows
# change output with the plane of another request of the meeting, or with the
# plane that the engine held before, as for a result that came late
def meeting_effects(case):
    result, records = fitted_windows(case)
    slots = {}
    for window, registers, sums, planes, output in records:
        slots[(output.engine, window.event.cycle + model.SLOT_START)] = (window, registers, planes)
    previous = {}
    last_on_engine = {}
    for engine, start in sorted(slots, key=lambda key: key[1]):
        previous[(engine, start)] = last_on_engine.get(engine)
        last_on_engine[engine] = (engine, start)

    meetings = {}
    for engine, start in slots:
        for request in model.slot_requests(start, engine):
            meetings.setdefault(request.cycle, []).append(request)

    def slot_of(request):
        return request.engine, request.cycle - model.REQUEST_CYCLES[request.fit]

    def outcome(window, registers, substitute=None):
        planes = model.fit_window(window.points, registers, substitute=substitute)
        return model.outcome(window.points, planes, registers)

    effects = {fit: [0, 0, 0] for fit in range(3)}
    for group in meetings.values():
        if len(group) < 2 or any(slot_of(request) not in slots for request in group):
            continue
        for index, request in enumerate(group):
            window, registers, planes = slots[slot_of(request)]
            other = group[(index + 1) % len(group)]
            other_plane = slots[slot_of(other)][2][other.fit]
            if request.fit > 0:
                held = planes[request.fit - 1]
            elif previous[slot_of(request)] is not None:
                held = slots[previous[slot_of(request)]][2][2]
            else:
                held = model.Plane(0, 0, 0, False)
            own = outcome(window, registers)
            counts = effects[request.fit]
            counts[0] += 1
            counts[1] += outcome(window, registers, {request.fit: other_plane}) != own
            counts[2] += outcome(window, registers, {request.fit: held}) != own
    return effects


def assert_planes_matter(case):
    effects = meeting_effects(case)
    print("requests met, changed by another plane, changed by a held plane, by pass:", effects)
    for met, wrong, late in effects.values():
        assert met >= 150 and 5 * wrong >= met and 5 * late >= met


def test_three_requests_case_meets_in_threes():
    case = made(model.case_three_requests, 3)
    solver = model.run(case.pixels, case.config, case.stream_writes, 3).solver
    print("meetings", solver.meetings, "triples", solver.triples, "waits", solver.waits)
    assert solver.meetings[3] >= 600
    assert all(solver.triples.get(order, 0) >= 200 for order in model.ROTATIONS)
    assert solver.largest_wait == 2 and solver.waits[2] == solver.meetings[3]
    assert solver.overtakes == 0
    assert_planes_matter(case)


def test_two_requests_case_meets_in_every_order():
    case = made(model.case_two_requests, 3)
    result = model.run(case.pixels, case.config, case.stream_writes, 3)
    print("pairs", result.solver.pairs)
    assert result.solver.meetings[3] == 0 and result.solver.largest_wait == 1
    assert result.solver.overtakes >= 50 and result.no_engine == 0

    # whichever engine takes the first window, as for a second case of a run
    for rotation in range(3):
        requests = []
        for output in result.outputs:
            if output.engine is not None:
                engine = (output.engine + rotation) % 3
                requests += model.slot_requests(output.event_cycle + model.SLOT_START, engine)
        pairs = model.serve_requests(requests, 3)[0].pairs
        for older, younger in model.PASS_PAIRS:
            for side in ("lower", "higher"):
                assert pairs.get((older, younger, side), 0) >= 30
    assert_planes_matter(case)


def test_full_rate_case_keeps_the_spacing():
    case = made(model.case_full_rate, 3)
    result = model.run(case.pixels, case.config, case.stream_writes, 3)
    frames = result.frames
    assert [(frame.width, frame.height) for frame in frames] == [
        (width, height) for width, heights in model.FULL_RATE_FRAMES for height in heights]
    assert result.overruns == 0 and result.solver.meetings == {2: 0, 3: 0}

    # 16 cycles between all pixels of the two frames of one width
    starts = [index for index, pixel in enumerate(case.pixels) if pixel.sof] + [len(case.pixels)]
    for first, end in zip(starts[0::2], starts[2::2]):
        cycles = [pixel.cycle for pixel in case.pixels[first:end]]
        assert all(b - a == 16 for a, b in zip(cycles, cycles[1:]))

    # the second frame's first rows share their cycles with the first frame's flush
    flush_cycles = {event.cycle for event in result.events if event.flush}
    shared = [event for event in result.events if not event.flush and event.cycle in flush_cycles]
    assert len(shared) == sum(2 * width + 2 for width, _ in model.FULL_RATE_FRAMES)
    assert all(event.row < 2 or event.column < 2 for event in shared)

    for index, (first, last) in model.flush_offsets(result).items():
        assert (first, last) == (83, 67 + 16 * (2 * frames[index].width + 2))


def test_overrun_case_at_three_engines():
    width = 32
    for engines, overruns in ((2, {(4, 13)}), (3, set(model.OVERRUN_GAPS))):
        case = made(model.case_overrun, engines)
        result = model.run(case.pixels, case.config, case.stream_writes, engines)
        extra = 1 + 2 * model.MEETING_WIDTH + 2 if engines == 3 else 0
        assert result.overruns == len(overruns) + extra
        outputs = {(o.row, o.column): o for o in result.outputs if o.frame == 0}
        events = {(e.row, e.column): e for e in result.events if not e.flush and e.frame.index == 0}
        gaps = {(4, 13): 23}
        if engines == 3:
            gaps.update(model.OVERRUN_GAPS)
        cycles = [pixel.cycle for pixel in case.pixels]
        for (row, column), gap in gaps.items():
            index = cycles.index(events[(row, column)].cycle)
            assert case.pixels[index].cycle - case.pixels[index - 1].cycle == gap
            output = outputs[completed_center(row, column, width)]
            overrun = (row, column) in overruns
            assert events[(row, column)].overrun == overrun
            assert (output.engine is None) == overrun
            if overrun:
                assert output.code == model.NO_FIT


def test_overrun_case_meets_pass_1_of_engine_2_with_pass_0_of_engine_1():
    case = made(model.case_overrun, 3)
    result = model.run(case.pixels, case.config, case.stream_writes, 3)
    assert [(frame.width, frame.height) for frame in result.frames] == [(32, 6), (8, 6), (8, 6)]
    eof = result.frames[1].eof_cycle

    # slots of flush events 1 and 2 and of the next frame's pixel (2, 2)
    slots = [(o.event_cycle - eof, o.engine, o.flush) for o in result.outputs
             if o.engine is not None and eof < o.event_cycle <= eof + 36]
    assert slots == [(16, 2, True), (32, 0, True), (36, 1, False)]

    # engine 2's request after pass 1 goes first and engine 1's waits a cycle
    solver = result.solver
    assert solver.pair_orders == {(1, 0, 2, 1): 6, (2, 1, 2, 1): 6}
    assert solver.largest_wait == 1 and solver.meetings == {2: 12, 3: 0}
    requests = []
    for output in result.outputs:
        if output.engine is not None:
            requests += model.slot_requests(output.event_cycle + model.SLOT_START, output.engine)
    taken = model.serve_requests(requests, 3)[1]
    meeting = eof + 16 + model.SLOT_START + model.REQUEST_CYCLES[1]
    waits = {(request.engine, request.fit): cycle - request.cycle - model.TRANSPORT
             for cycle, request in taken if request.cycle == meeting}
    assert waits == {(2, 1): 0, (1, 0): 1}

    # A fit of engine 2 that ends with the plane before its final one, as
    # when its request after pass 1 is lost, changes the first window's output
    windows = model.form_windows(result.events, model.line_buffer_reads(result.events))
    window = next(w for w in windows if w.event.flush and w.event.cycle == eof + 16)
    registers = model.Registers()
    model.apply_writes(registers, [(model.LINE_WIDTH, model.MEETING_WIDTH)])
    planes = model.fit_window(window.points, registers)
    output = next(o for o in result.outputs if o.event_cycle == eof + 16)
    assert (output.code, output.depth) == model.outcome(window.points, planes, registers)
    assert model.outcome(window.points, planes[:2], registers) != (output.code, output.depth)


def test_cases_keep_their_function_at_three_engines():
    def function(case):
        result = model.run(case.pixels, case.config, case.stream_writes, case.engines)
        return [(o.frame, o.row, o.column, o.code, o.depth, o.sof, o.sol, o.eol, o.eof) for o in result.outputs]

    for make in model.CASES:
        if make is model.case_overrun or make in model.RULE_CASES:
            continue
        assert function(made(make, 2)) == function(made(make, 3)), make.__name__


def test_case_text_gives_the_figures_at_three_engines():
    two = model.case_files(made(model.case_extremes, 2))["extremes.txt"]
    three = model.case_files(made(model.case_extremes, 3))["extremes.txt"]
    assert not any(line.startswith(("Solver", "Flush")) for line in two)
    assert "Solver requests 1917, cycles with two requests 234 and with three 0, largest wait 1 cycle." in three
    assert "Flush outputs after each eof: first at eof + 83, last at eof + 1379 (W = 40)." in three
    assert model.cases_for(2) == model.CASES
    assert [make(3).engines for make in model.THREE_ENGINE_CASES] == [3, 3, 3]
