#!/usr/bin/env python3
import os
import random
import sys
from fractions import Fraction

import make_cases
import nevara_model as model

IDENTITY = (1 << 24, 0, 0, 0, 1 << 24, 0, 0, 0, 1 << 30)

failures = []


def expect(name, actual, wanted):
    if actual != wanted:
        failures.append("%s: got %r, expected %r" % (name, actual, wanted))


# RECIPROCAL

def test_reciprocal():
    expect("r for m = 2^23", model.reciprocal(1 << 23), 1 << 24)

    # The smallest r is 2^23, reached only at m = 2^24 - 1
    expect("r for m = 2^24 - 1", model.reciprocal((1 << 24) - 1), 1 << 23)
    expect("r for m = 2^24 - 2", model.reciprocal((1 << 24) - 2), (1 << 23) + 1)

    for d, p in ((1, 0), (64, 6), ((1 << 24) - 1, 23), (1 << 36, 36), ((1 << 47) - 1, 46)):
        m, got_p = model.normalize(d)
        expect("leading one of %d" % d, got_p, p)
        expect("m in range for %d" % d, (1 << 23) <= m < (1 << 24), True)


# EVALUATION

def test_identity():
    for y in (0, 1, 17, 1079, 2031):
        for x in (0, 1, 63, 64, 1535, 1919):
            u_fx, v_fx, d = model.source_position(IDENTITY, x, y)
            expect("identity u_fx at (%d, %d)" % (x, y), u_fx, 256 * x)
            expect("identity v_fx at (%d, %d)" % (x, y), v_fx, 256 * y)


def test_against_exact_division():
    generator = random.Random(7)
    worst = 0
    checked = 0
    wrong_side = 0
    for _ in range(4000):
        matrix = [[generator.uniform(0.5, 1.2), generator.uniform(-0.05, 0.05), generator.uniform(0, 1000)],
                  [generator.uniform(-0.05, 0.05), generator.uniform(0.5, 1.2), generator.uniform(0, 1000)],
                  [generator.uniform(-2e-5, 2e-5), generator.uniform(-2e-5, 2e-5), generator.uniform(0.02, 1.9)]]
        raw = model.coefficients_from_homography(matrix)
        h = raw[:8] + (generator.randint(1, (1 << 31) - 1),)
        x, y = generator.randint(0, 1919), generator.randint(0, 2031)
        n_u, n_v, d = model.evaluate(h, x, y)
        if d <= 0:
            continue
        u_fx, v_fx, _ = model.source_position(h, x, y)
        exact_u = Fraction(n_u * (1 << 20), d)
        exact_v = Fraction(n_v * (1 << 20), d)

        # Positions below 0 or beyond 4,096 pixels saturate on their own side
        saturated = False
        for value, exact in ((u_fx, exact_u), (v_fx, exact_v)):
            if exact < 0:
                saturated = True
                wrong_side += value >= 0
            elif exact >= 1 << 20:
                saturated = True
                wrong_side += value < (1 << 20) - 2
        if saturated:
            continue
        checked += 1
        worst = max(worst, abs(u_fx - exact_u), abs(v_fx - exact_v))
    expect("points checked against exact division", checked > 1000, True)
    expect("largest error against exact division is below 2 LSB", worst < 2, True)
    expect("saturated positions on the side of the exact one", wrong_side, 0)


def test_float_conversion():
    matrix = [[0.8, 0.01, 212.5], [-0.02, 0.75, 14.25], [1e-6, -2e-6, 1.0]]
    raw = model.coefficients_from_homography(matrix)
    expect("a_x raw", raw[0], round(0.8 * (1 << 24)))
    expect("c_x raw", raw[2], round(212.5 * (1 << 12)))
    expect("c_d raw", raw[8], 1 << 30)
    x, y = 100, 20
    u_float = (0.8 * x + 0.01 * y + 212.5) / (1e-6 * x - 2e-6 * y + 1.0)
    u_fx, _, _ = model.source_position(raw, x, y)
    expect("float and integer u agree within 1/128", abs(u_fx / 256.0 - u_float) < 1 / 128.0, True)


# BLEND

def test_blend():
    far = (100,) * 9
    near = (-100,) * 9
    expect("blend at 0", model.blend(far, near, 0)[0], 100)
    expect("blend at 32,768", model.blend(far, near, 32768)[0], 0)
    expect("blend at 65,535 rounds toward minus infinity", model.blend(far, near, 65535)[0], -100)
    expect("blend upward at 65,535", model.blend(near, far, 65535)[0], 99)
    expect("w_c", model.center_weight(65535, 0), 32767)


# CLAMPS

def test_right_edge():
    frame, row = 3, 5
    u_fx = 1535 * 256 + 128
    expect("luma at column 1,535", model.filter_luma(frame, u_fx, 0, row, row),
           model.camera_luma(frame, row, 1535))
    expect("Cr at column 1,535", model.filter_chroma(frame, u_fx, 0, row, row, 1),
           model.camera_chroma(frame, row, 1535))
    expect("Cb at column 1,534", model.filter_chroma(frame, u_fx, 0, row, row, 0),
           model.camera_chroma(frame, row, 1534))
    expect("column 1,536 is outside", model.is_inside(1536 * 256, 0, 1, 40), False)
    expect("column 1,535 is inside", model.is_inside(1536 * 256 - 1, 0, 1, 40), True)


def test_rows():
    config = model.Config(128, 16, 1000, 20, 40, 0x808010)
    shifted_rows = IDENTITY[:5] + (30 << 12,) + IDENTITY[6:]
    expect("span bounds of y + 30 on line 5", model.span_bounds(IDENTITY, IDENTITY, 0, 0, 0, 5, 40), (5, 6))
    expect("last clamps to CAM_ROWS - 1", model.span_bounds(shifted_rows, shifted_rows, 0, 0, 1, 9, 40), (39, 39))
    expect("spread clamp", model.release_rows((2, 40)), (10, 40))

    # Row 39 is the last row, so r1 repeats it
    (luma, _), filled = model.warp_pixel(config, shifted_rows, (39, 39), 0, 4, 9)
    expect("bottom row pixel is inside", filled, False)
    expect("bottom row luma", luma, model.camera_luma(0, 39, 4))

    # A lane row outside [first, last] reads the bound row instead
    half_row = IDENTITY[:5] + (128,) + IDENTITY[6:]
    (luma, _), _ = model.warp_pixel(config, half_row, (3, 3), 0, 8, 3)
    expect("r1 clamped to last", luma, model.camera_luma(0, 3, 8))


def test_fill_span():
    negative = tuple(-c for c in IDENTITY)
    expect("D <= 0 at w_b gives a fill span", model.span_bounds(IDENTITY, negative, 0, 65535, 0, 3, 40), None)
    config = model.Config(64, 16, 1000, 20, 40, 0x302010)
    depth = [model.depth_word(0, 65535)]
    result = model.display_frame(config, IDENTITY, negative, depth, 0)
    expect("fill span pixels", result.fill_pixels, 64 * 16)
    expect("fill word", result.words[0], 0x30102010)


def test_line_floor():
    tilted = IDENTITY[:3] + (1 << 22, 1 << 24, 0) + IDENTITY[6:]
    expect("line floor of a tilted line", model.line_floor(tilted, tilted, 10, 256, 2047), 10)
    expect("line floor with a near plane above", model.line_floor(tilted, IDENTITY[:5] + (-4 << 12,) + IDENTITY[6:],
                                                                  10, 256, 2047), 6)


# BILINEAR

def test_bilinear_by_hand():
    # Y(0,2,10..11) = 52, 55 and Y(0,3,10..11) = 63, 66, weights 3/4 and 1/4 across, 1/4 and 3/4 down
    u_fx = 10 * 256 + 64
    expect("luma by hand", model.filter_luma(0, u_fx, 192, 2, 3), 61)

    # Cb columns 10 and 12 at fc = 32, Cr columns 9 and 11 at fc = 160
    expect("Cb by hand", model.filter_chroma(0, u_fx, 192, 2, 3, 0), 44)
    expect("Cr by hand", model.filter_chroma(0, u_fx, 192, 2, 3, 1), 109)


def test_camera_beat():
    beat = model.camera_beat(2, 7, 5)
    expect("pixel 1 of beat 5", (beat >> 16) & 0xFFFF, model.camera_pixel(2, 7, 21))
    expect("camera Y(2, 7, 21)", model.camera_luma(2, 7, 21), (63 + 49 + 22 + (1 ^ 28)) % 256)


# CASE FILES

def test_case_files():
    directory = make_cases.CASE_DIRECTORY
    for name, _ in make_cases.CASES:
        path = os.path.join(directory, name + ".hex")
        if not os.path.exists(path):
            failures.append("case file %s is missing" % path)
            continue
        with open(path) as handle:
            expect("%s header" % name, handle.readline(), make_cases.HEADER)
        config, far, near, frame, depth, expected = model.read_case(path)
        result = model.display_frame(config, far, near, depth, frame)
        expect("%s matches the model" % name, result.words == expected, True)


def test_edges_case():
    config, far, near, depth, frame = make_cases.warp_edges()
    far = make_cases.raw_coefficients(far)
    near = make_cases.raw_coefficients(near)
    right_edge = bottom_row = lane_inside_fill_span = False
    for y in range(config.active_lines):
        for span in range(config.spans):
            w_a, w_b = model.split_depth(depth[(y // 16) * config.spans + span])
            h = model.blend(far, near, model.center_weight(w_a, w_b))
            bounds = model.span_bounds(far, near, w_a, w_b, span, y, config.cam_rows)
            for x in range(64 * span, 64 * span + 64):
                u_fx, v_fx, d = model.source_position(h, x, y)
                if not model.is_inside(u_fx, v_fx, d, config.cam_rows):
                    continue
                right_edge |= bounds is not None and u_fx >> 8 == 1535
                bottom_row |= bounds is not None and v_fx >> 8 == config.cam_rows - 1
                lane_inside_fill_span |= bounds is None
    expect("warp_edges reads column 1,535", right_edge, True)
    expect("warp_edges reads row CAM_ROWS - 1", bottom_row, True)
    expect("warp_edges has a fill span whose lanes would be inside", lane_inside_fill_span, True)


def test_near_under_far_case():
    config, far, near, depth, frame = make_cases.warp_near_under_far()
    far = make_cases.raw_coefficients(far)
    near = make_cases.raw_coefficients(near)
    spans = config.spans
    near_depth = model.depth_word(model.NEAR_WEIGHT, model.NEAR_WEIGHT)
    expect("warp_near_under_far region row 0 is far", depth[:spans], [0] * spans)
    expect("warp_near_under_far region row 1 is near", depth[spans:], [near_depth] * spans)

    # Region row 0's line floors come from the far plane alone
    ends = [(x, y) for y in range(16) for x in (0, config.active_width - 1)]
    expect("near plane behind the line ends of region row 0",
           all(model.evaluate(near, x, y)[2] <= 0 for x, y in ends), True)
    expect("far plane in front of the line ends of region row 0",
           all(model.evaluate(far, x, y)[2] > 0 for x, y in ends), True)

    result = model.display_frame(config, far, near, depth, frame)
    upper_floor = min(model.line_floor(far, near, y, config.active_width, config.cam_rows) for y in range(16))
    lower = [rows for y, _, rows in result.span_rows if y >= 16]
    lowest = min(first for first, _ in lower)
    expect("warp_near_under_far has no fill span", all(rows is not None for _, _, rows in result.span_rows), True)
    expect("region row 1 needs rows below every floor of region row 0", lowest < upper_floor, True)
    expect("region row 1 needs no row 31 or more below the frame's last", lowest >= config.cam_rows - 31, True)
    bounded = [rows for _, _, rows in result.span_rows if rows is not None]
    expect("warp_near_under_far spans within the 30-row limit", max(last - first for first, last in bounded) <= 30, True)


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        before = len(failures)
        try:
            test()
        except Exception as error:
            failures.append("%s raised %s: %s" % (test.__name__, type(error).__name__, error))
        print("%-32s %s" % (test.__name__, "pass" if len(failures) == before else "FAIL"))
    for failure in failures:
        print("FAIL " + failure)
    if failures:
        sys.exit(1)
    print("all %d model tests passed" % len(tests))


if __name__ == "__main__":
    main()
