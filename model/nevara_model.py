CAM_WIDTH = 1536
CAM_LAST_COLUMN = CAM_WIDTH - 1
SPAN_WIDTH = 64
REGION_LINES = 16
MAX_ROW_SPREAD = 30
NEAR_WEIGHT = 65535
CASE_MAGIC = 0x4E575243

COEFFICIENT_NAMES = ("a_x", "b_x", "c_x", "a_y", "b_y", "c_y", "a_d", "b_d", "c_d")

# Scale of one LSB as a power of two, in coefficient order
COEFFICIENT_FRACTION_BITS = (24, 24, 12, 24, 24, 12, 36, 36, 30)

SUM_BITS = 48


# INTEGER HELPERS

def to_signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def to_unsigned32(value):
    return value & 0xFFFFFFFF


def check_signed(value, bits, what):
    limit = 1 << (bits - 1)
    if not -limit <= value < limit:
        raise OverflowError("%s = %d does not fit in %d signed bits" % (what, value, bits))
    return value


def clamp(value, low, high):
    return max(low, min(value, high))


# CONFIGURATION

class Config:
    def __init__(self, active_width, active_lines, total_width, total_lines, cam_rows, fill):
        if active_width % SPAN_WIDTH or not 64 <= active_width <= 1920:
            raise ValueError("ACTIVE_WIDTH %d is not a multiple of 64 in 64 to 1,920" % active_width)
        if active_lines % REGION_LINES or not 16 <= active_lines <= 2032:
            raise ValueError("ACTIVE_LINES %d is not a multiple of 16 in 16 to 2,032" % active_lines)
        if total_width % 2 or total_width < active_width + 16:
            raise ValueError("TOTAL_WIDTH %d is odd or too small" % total_width)
        if not active_lines + 2 <= total_lines <= 2047:
            raise ValueError("TOTAL_LINES %d out of range" % total_lines)
        if not 2 <= cam_rows <= 2047:
            raise ValueError("CAM_ROWS %d out of range" % cam_rows)
        self.active_width = active_width
        self.active_lines = active_lines
        self.total_width = total_width
        self.total_lines = total_lines
        self.cam_rows = cam_rows
        self.fill = fill & 0xFFFFFF

    @property
    def active_register(self):
        return (self.active_lines << 16) | self.active_width

    @property
    def total_register(self):
        return (self.total_lines << 16) | self.total_width

    @property
    def spans(self):
        return self.active_width // SPAN_WIDTH

    @property
    def region_rows(self):
        return self.active_lines // REGION_LINES

    def fill_pixel(self, x):
        luma = self.fill & 0xFF
        chroma = (self.fill >> 16) & 0xFF if x & 1 else (self.fill >> 8) & 0xFF
        return luma, chroma


# CAMERA PATTERN

def camera_luma(frame, row, column):
    return (3 * column + 7 * row + 11 * frame + ((column >> 4) ^ (row << 2))) % 256


def camera_chroma(frame, row, column):
    if column & 1:
        return (2 * column + 9 * row + 17 * frame + 64) % 256
    return (4 * column + row + 5 * frame) % 256


def camera_pixel(frame, row, column):
    return (camera_chroma(frame, row, column) << 8) | camera_luma(frame, row, column)


def camera_beat(frame, row, beat):
    word = 0
    for i in range(4):
        word |= camera_pixel(frame, row, 4 * beat + i) << (16 * i)
    return word


# BLEND

def blend(far, near, weight):
    if not 0 <= weight <= NEAR_WEIGHT:
        raise ValueError("weight %d is not 16 bits" % weight)
    blended = []
    for f, n in zip(far, near):
        h = f + (((n - f) * weight) >> 16)
        blended.append(check_signed(h, 34, "blended coefficient"))
    return tuple(blended)


def center_weight(w_a, w_b):
    return (w_a + w_b) >> 1


def split_depth(word):
    return word & 0xFFFF, (word >> 16) & 0xFFFF


def depth_word(w_a, w_b):
    return ((w_b & 0xFFFF) << 16) | (w_a & 0xFFFF)


# EVALUATION

def evaluate(h, x, y):
    a_x, b_x, c_x, a_y, b_y, c_y, a_d, b_d, c_d = h
    n_u = a_x * x + b_x * y + (c_x << 12)
    n_v = a_y * x + b_y * y + (c_y << 12)
    d = a_d * x + b_d * y + (c_d << 6)
    check_signed(n_u, SUM_BITS, "N_u")
    check_signed(n_v, SUM_BITS, "N_v")
    check_signed(d, SUM_BITS, "D")
    return n_u, n_v, d


# RECIPROCAL AND SOURCE POSITION

def normalize(d):
    if d <= 0:
        raise ValueError("D must be positive")
    p = d.bit_length() - 1
    m = d >> (p - 23) if p >= 23 else d << (23 - p)
    return m, p


def reciprocal(m):
    if not 1 << 23 <= m < 1 << 24:
        raise ValueError("m = %d is not normalized" % m)
    return (1 << 47) // m


def project(n, d):
    m, p = normalize(d)
    scaled = n >> (p - 23) if p >= 23 else n << (23 - p)
    scaled = clamp(scaled, -1, 1 << 24)
    return (scaled * reciprocal(m)) >> 27


def source_position(h, x, y):
    """Return (u_fx, v_fx, d), with u_fx and v_fx None when D <= 0."""
    n_u, n_v, d = evaluate(h, x, y)
    if d <= 0:
        return None, None, d
    return project(n_u, d), project(n_v, d), d


def is_inside(u_fx, v_fx, d, cam_rows):
    if d <= 0:
        return False
    return 0 <= (u_fx >> 8) <= CAM_LAST_COLUMN and 0 <= (v_fx >> 8) <= cam_rows - 1


# SPAN BOUNDS

def span_bounds(far, near, w_a, w_b, span, y, cam_rows):
    """Return (first, last) rows of a span, or None for a fill span."""
    x0 = SPAN_WIDTH * span
    x1 = x0 + SPAN_WIDTH - 1
    rows = []
    for weight in (w_a, w_b):
        h = blend(far, near, weight)
        for x in (x0, x1):
            _, v_fx, d = source_position(h, x, y)
            if d <= 0:
                return None
            rows.append(v_fx)
    first = clamp(min(rows) >> 8, 0, cam_rows - 1)
    last = clamp((max(rows) >> 8) + 1, 0, cam_rows - 1)
    return first, last


def release_rows(bounds):
    """Rows a released span may read, after the scheduler's spread clamp."""
    if bounds is None:
        return None
    first, last = bounds
    return max(first, last - MAX_ROW_SPREAD), last


def line_floor(far, near, y, active_width, cam_rows):
    """Least first row over both ends of line y at weights 0 and 65,535.

    A point with D <= 0 is skipped, and None means that every point had D <= 0.
    """
    floor = None
    for weight in (0, NEAR_WEIGHT):
        h = blend(far, near, weight)
        for x in (0, active_width - 1):
            _, v_fx, d = source_position(h, x, y)
            if d <= 0:
                continue
            first = clamp(v_fx >> 8, 0, cam_rows - 1)
            floor = first if floor is None else min(floor, first)
    return floor


# BILINEAR FILTER

def interpolate(top, bottom, fraction):
    return (top * (256 - fraction) + bottom * fraction + 32768) >> 16


def filter_luma(frame, u_fx, fv, row0, row1):
    fu = u_fx & 255
    c0 = u_fx >> 8
    c1 = min(c0 + 1, CAM_LAST_COLUMN)
    top = camera_luma(frame, row0, c0) * (256 - fu) + camera_luma(frame, row0, c1) * fu
    bottom = camera_luma(frame, row1, c0) * (256 - fu) + camera_luma(frame, row1, c1) * fu
    return interpolate(top, bottom, fv)


def filter_chroma(frame, u_fx, fv, row0, row1, component):
    t = u_fx - 256 * component
    j = t >> 9
    fc = (t & 511) >> 1
    c0 = clamp(2 * j + component, component, CAM_LAST_COLUMN - 1 + component)
    c1 = clamp(2 * j + 2 + component, component, CAM_LAST_COLUMN - 1 + component)
    top = camera_chroma(frame, row0, c0) * (256 - fc) + camera_chroma(frame, row0, c1) * fc
    bottom = camera_chroma(frame, row1, c0) * (256 - fc) + camera_chroma(frame, row1, c1) * fc
    return interpolate(top, bottom, fv)


# PIXEL

def warp_pixel(config, h, rows, frame, x, y, bad_rows=frozenset()):
    """Return (Y, C) of display pixel (x, y), and whether it took the fill colour."""
    if rows is None:
        return config.fill_pixel(x), True
    u_fx, v_fx, d = source_position(h, x, y)
    if not is_inside(u_fx, v_fx, d, config.cam_rows):
        return config.fill_pixel(x), True

    first, last = rows
    v_i = v_fx >> 8
    row0 = clamp(v_i, first, last)
    row1 = clamp(min(v_i + 1, config.cam_rows - 1), first, last)
    if row0 in bad_rows or row1 in bad_rows:
        return config.fill_pixel(x), True

    fv = v_fx & 255
    luma = filter_luma(frame, u_fx, fv, row0, row1)
    chroma = filter_chroma(frame, u_fx, fv, row0, row1, x & 1)
    return (luma, chroma), False


# DISPLAY FRAME

class FrameResult:
    def __init__(self):
        self.words = []
        self.fill_pixels = 0
        self.span_rows = []   # (y, span, first, last), or None bounds for a fill span


def display_frame(config, far, near, depth, frame, bad_rows=frozenset()):
    """Expected display words, line major, for one frame bound to camera frame `frame`."""
    if len(depth) != config.region_rows * config.spans:
        raise ValueError("expected %d depth words" % (config.region_rows * config.spans))
    result = FrameResult()

    for y in range(config.active_lines):
        region_row = y // REGION_LINES
        for span in range(config.spans):
            w_a, w_b = split_depth(depth[region_row * config.spans + span])
            bounds = span_bounds(far, near, w_a, w_b, span, y, config.cam_rows)
            rows = release_rows(bounds)
            result.span_rows.append((y, span, rows))
            h = blend(far, near, center_weight(w_a, w_b))

            for x in range(SPAN_WIDTH * span, SPAN_WIDTH * (span + 1), 2):
                (y_even, cb), fill_even = warp_pixel(config, h, rows, frame, x, y, bad_rows)
                (y_odd, cr), fill_odd = warp_pixel(config, h, rows, frame, x + 1, y, bad_rows)
                result.fill_pixels += fill_even + fill_odd
                result.words.append(y_even | (cb << 8) | (y_odd << 16) | (cr << 24))
    return result


# FLOAT HOMOGRAPHIES

def coefficients_from_homography(matrix):
    """Raw signed coefficients of a 3x3 display-to-camera homography, scaled to c_d = 1.0."""
    norm = matrix[2][2]
    if norm == 0:
        raise ValueError("homography has a zero in its last element")
    values = (matrix[0][0], matrix[0][1], matrix[0][2],
              matrix[1][0], matrix[1][1], matrix[1][2],
              matrix[2][0], matrix[2][1], matrix[2][2])
    raw = []
    for name, value, bits in zip(COEFFICIENT_NAMES, values, COEFFICIENT_FRACTION_BITS):
        raw.append(check_signed(round(value / norm * (1 << bits)), 32, name))
    return tuple(raw)


def homography_from_coefficients(raw):
    values = [value / float(1 << bits) for value, bits in zip(raw, COEFFICIENT_FRACTION_BITS)]
    return [values[0:3], values[3:6], values[6:9]]


# CASE FILES

def case_words(config, far, near, frame, depth, expected):
    words = [CASE_MAGIC, config.active_register, config.total_register, config.cam_rows, config.fill]
    words += [to_unsigned32(c) for c in far]
    words += [to_unsigned32(c) for c in near]
    words += [frame, config.region_rows, config.spans]
    words += [to_unsigned32(d) for d in depth]
    words += expected
    return words


def read_case(path):
    """Parse a case file back into its fields."""
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    if words[0] != CASE_MAGIC:
        raise ValueError("%s does not start with the case magic" % path)
    active, total = words[1], words[2]
    config = Config(active & 0xFFFF, active >> 16, total & 0xFFFF, total >> 16, words[3], words[4])
    far = tuple(to_signed32(w) for w in words[5:14])
    near = tuple(to_signed32(w) for w in words[14:23])
    frame, region_rows, spans = words[23], words[24], words[25]
    if region_rows != config.region_rows or spans != config.spans:
        raise ValueError("%s has region rows or spans that disagree with ACTIVE" % path)
    depth = words[26:26 + region_rows * spans]
    expected = words[26 + region_rows * spans:]
    if len(expected) != config.active_lines * config.active_width // 2:
        raise ValueError("%s has %d display words" % (path, len(expected)))
    return config, far, near, frame, depth, expected
