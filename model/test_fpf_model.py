# ----------------------------------------------------------------------------
# test_fpf_model.py  Hand-computed checks of the reference model
# ----------------------------------------------------------------------------

import os
import sys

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
# Limits and extremes cases
# ----------------------------------------------------------------------------


def fitted_windows(case):
    result = model.run(case.pixels, case.config, case.stream_writes)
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
