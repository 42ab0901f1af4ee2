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
