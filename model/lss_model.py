# ============================================================================
# lss_model.py
# Bit-exact reference model of Tulameen-LSS
# ============================================================================

from dataclasses import dataclass, field

TILE = 64
CELLS = 32
ITERATIONS = 16
LEGAL_LANES = (2, 4)
UNDISPLACED_AREA = 1024
AMP_MAX = 4095


# ----------------------------------------------------------------------------
# Rounding and saturation
# ----------------------------------------------------------------------------

def rne_shift(x, s):
    if s == 0:
        return x
    kept = x >> s
    dropped = x - (kept << s)
    half = 1 << (s - 1)
    if dropped > half or (dropped == half and kept & 1):
        kept += 1
    return kept


def rne_div(numerator, denominator):
    kept, dropped = divmod(numerator, denominator)
    twice = 2 * dropped
    if twice > denominator or (twice == denominator and kept & 1):
        kept += 1
    return kept


def sat_s(x, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, x))


def sat_u(x, bits):
    return max(0, min((1 << bits) - 1, x))


def clamp(x, low, high):
    return max(low, min(high, x))


# ----------------------------------------------------------------------------
# Width monitor
# ----------------------------------------------------------------------------

# Width each quantity is built with, whether it is signed, and the width that
# the plan states (None where it states none). A value beyond the first is an
# error, and values beyond the second are counted for the width report.
WIDTHS = {
    "pixel_sum":     (18, False, 18),
    "flux":          (16, False, 16),
    "flux_sum":      (26, False, 26),
    "recip_n":       (5,  False, None),
    "recip_m":       (18, False, 18),
    "share":         (21, False, 21),
    "diagonal":      (18, True,  18),
    "cross":         (36, True,  36),
    "area":          (22, True,  22),
    "error_raw":     (23, True,  None),
    "error":         (16, True,  16),
    "force":         (18, True,  18),
    "force_product": (26, True,  26),
    "force_term":    (16, True,  16),
    "numerator":     (24, True,  24),
    "partial":       (16, True,  16),
    "loop_sum":      (17, True,  17),
    "displacement":  (16, True,  16),
    "splat_centre":  (19, True,  None),
    "splat_weight":  (17, False, None),
    "splat_add":     (18, False, None),
    "field":         (16, False, 16),
    "blur_sum":      (31, False, None),
    "amplitude":     (12, False, 12),
}


def signed_range(bits):
    return -(1 << (bits - 1)), (1 << (bits - 1)) - 1


def width_range(bits, signed):
    return signed_range(bits) if signed else (0, (1 << bits) - 1)


class WidthMonitor:
    def __init__(self):
        self.reset()

    def reset(self):
        self.low = {}
        self.high = {}
        self.over_stated = {}

    def fit(self, name, value):
        bits, signed, stated = WIDTHS[name]
        if value < self.low.get(name, value + 1):
            self.low[name] = value
        if value > self.high.get(name, value - 1):
            self.high[name] = value
        low, high = width_range(bits, signed)
        if not low <= value <= high:
            raise AssertionError(f"{name} = {value} does not fit {bits} bits")
        if stated is not None and stated < bits:
            low, high = width_range(stated, signed)
            if not low <= value <= high:
                self.over_stated[name] = self.over_stated.get(name, 0) + 1
        return value

    def table(self):
        rows = []
        for name, (bits, signed, stated) in WIDTHS.items():
            if name in self.low:
                rows.append((name, bits, signed, stated, self.low[name], self.high[name],
                             self.over_stated.get(name, 0)))
        return rows


widths = WidthMonitor()


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Config:
    relax_gain: int = 0x40
    phase_gain: int = 0x800
    blur_c0: int = 0x600
    blur_c1: int = 0x400
    blur_c2: int = 0x100

    def register_values(self):
        return [self.relax_gain, self.phase_gain, self.blur_c0, self.blur_c1, self.blur_c2]

    def check(self):
        assert 0 <= self.relax_gain < 1 << 8
        assert 0 <= self.phase_gain < 1 << 16
        for coefficient in (self.blur_c0, self.blur_c1, self.blur_c2):
            assert 0 <= coefficient < 1 << 12


DEFAULT_CONFIG = Config()


# ----------------------------------------------------------------------------
# Loader and cell flux
# ----------------------------------------------------------------------------

def cell_flux(pixels):
    flux = [[0] * CELLS for _ in range(CELLS)]
    total = 0
    for r in range(CELLS):
        upper = pixels[2 * r]
        lower = pixels[2 * r + 1]
        for c in range(CELLS):
            quad = upper[2 * c] + upper[2 * c + 1] + lower[2 * c] + lower[2 * c + 1]
            widths.fit("pixel_sum", quad)
            flux[r][c] = widths.fit("flux", rne_shift(quad, 2))
            total = widths.fit("flux_sum", total + flux[r][c])
    return flux, total


# ----------------------------------------------------------------------------
# Reciprocal and target share
# ----------------------------------------------------------------------------

def reciprocal(total):
    if total == 0:
        return None
    n = total.bit_length() - 1
    m = rne_div(1 << (n + 17), total)
    widths.fit("recip_n", n)
    widths.fit("recip_m", m)
    assert n <= 25 and 1 << 16 <= m <= 1 << 17
    return n, m


def target_share(flux_value, n, m):
    if n >= 3:
        raw = rne_shift(flux_value * m, n - 3)
    else:
        raw = (flux_value * m) << (3 - n)
    widths.fit("share", raw)
    return sat_u(raw, 21)


def target_shares(flux, total):
    recip = reciprocal(total)
    if recip is None:
        return [[UNDISPLACED_AREA] * CELLS for _ in range(CELLS)]
    n, m = recip
    return [[target_share(f, n, m) for f in row] for row in flux]


# ----------------------------------------------------------------------------
# Cell error
# ----------------------------------------------------------------------------

def cell_area(a, b, d, e):
    d1x = widths.fit("diagonal", 2048 + e[0] - a[0])
    d1y = widths.fit("diagonal", 2048 + e[1] - a[1])
    d2x = widths.fit("diagonal", -2048 + d[0] - b[0])
    d2y = widths.fit("diagonal", 2048 + d[1] - b[1])
    cross = widths.fit("cross", d1x * d2y - d1y * d2x)
    return widths.fit("area", rne_shift(cross, 13))


def error_row(row_x, row_y, below_x, below_y, shares):
    # Column 32 is the fixed right edge.
    errors = []
    for c in range(CELLS):
        a = (row_x[c], row_y[c])
        d = (below_x[c], below_y[c])
        if c < CELLS - 1:
            b = (row_x[c + 1], row_y[c + 1])
            e = (below_x[c + 1], below_y[c + 1])
        else:
            b = (0, 0)
            e = (0, 0)
        area = cell_area(a, b, d, e)
        difference = widths.fit("error_raw", shares[c] - area)
        errors.append(widths.fit("error", sat_s(difference, 16)))
    return errors


def prologue_errors(shares_row):
    return [sat_s(t - UNDISPLACED_AREA, 16) for t in shares_row]


# ----------------------------------------------------------------------------
# Vertex update and lane loop
# ----------------------------------------------------------------------------

def bounds(index):
    if index == 0:
        return 0, 0
    return max(-32768, -2048 * index), min(32767, 2048 * (CELLS - index))


def partial_sum(right, below, above, force, gain):
    product = widths.fit("force_product", gain * force)
    force_term = widths.fit("force_term", sat_s(product, 16))
    numerator = widths.fit("numerator", 64 * (right + below + above) + force_term)
    return widths.fit("partial", rne_shift(numerator, 8))


def loop_step(partial, left, low, high):
    total = widths.fit("loop_sum", partial + (left >> 2))
    return widths.fit("displacement", clamp(total, low, high))


def update_row(r, row_x, row_y, above_x, above_y, below_x, below_y,
               errors_above, errors_row, gain):
    new_x = [0] * CELLS
    new_y = [0] * CELLS
    left_x = 0
    left_y = 0
    low_y, high_y = bounds(r)
    for c in range(CELLS):
        upper_left = errors_above[c - 1] if c > 0 else 0
        upper_right = errors_above[c]
        lower_left = errors_row[c - 1] if c > 0 else 0
        lower_right = errors_row[c]
        force_x = widths.fit("force", upper_left + lower_left - upper_right - lower_right)
        force_y = widths.fit("force", upper_left + upper_right - lower_left - lower_right)

        right_x = row_x[c + 1] if c < CELLS - 1 else 0
        right_y = row_y[c + 1] if c < CELLS - 1 else 0
        partial_x = partial_sum(right_x, below_x[c], above_x[c], force_x, gain)
        partial_y = partial_sum(right_y, below_y[c], above_y[c], force_y, gain)

        low_x, high_x = bounds(c)
        left_x = loop_step(partial_x, left_x, low_x, high_x)
        left_y = loop_step(partial_y, left_y, low_y, high_y)
        new_x[c] = left_x
        new_y[c] = left_y
    return new_x, new_y


# ----------------------------------------------------------------------------
# Relaxation
# ----------------------------------------------------------------------------

def rows_per_lane(lanes):
    assert lanes in LEGAL_LANES
    return CELLS // lanes


def update_order(lanes):
    rows = rows_per_lane(lanes)
    return [rows * k + p for p in range(rows) for k in range(lanes)]


@dataclass
class Relaxation:
    dx: list
    dy: list
    mesh_history: list = field(default_factory=list)
    error_history: list = field(default_factory=list)
    prologue: dict = field(default_factory=dict)


def relax(shares, gain, lanes, iterations=ITERATIONS):
    rows = rows_per_lane(lanes)
    zero = [0] * CELLS
    dx = [list(zero) for _ in range(CELLS)]
    dy = [list(zero) for _ in range(CELLS)]
    errors = [list(zero) for _ in range(CELLS)]
    result = Relaxation(dx, dy)

    # Prologue for the upper links
    for k in range(1, lanes):
        r = rows * k - 1
        errors[r] = prologue_errors(shares[r])
        result.prologue[r] = list(errors[r])

    # Serial sweep in lockstep order, in place
    for _ in range(iterations):
        for r in update_order(lanes):
            above_x = dx[r - 1] if r > 0 else zero
            above_y = dy[r - 1] if r > 0 else zero
            below_x = dx[r + 1] if r < CELLS - 1 else zero
            below_y = dy[r + 1] if r < CELLS - 1 else zero
            errors_above = errors[r - 1] if r > 0 else zero
            errors_row = error_row(dx[r], dy[r], below_x, below_y, shares[r])
            dx[r], dy[r] = update_row(r, dx[r], dy[r], above_x, above_y, below_x, below_y,
                                      errors_above, errors_row, gain)
            errors[r] = errors_row
        result.mesh_history.append(([list(row) for row in dx], [list(row) for row in dy]))
        result.error_history.append([list(row) for row in errors])
    return result


def padded_mesh(dx, dy):
    # Row 32 and column 32 are the fixed bottom and right edges.
    full_x = [list(row) + [0] for row in dx] + [[0] * (CELLS + 1)]
    full_y = [list(row) + [0] for row in dy] + [[0] * (CELLS + 1)]
    return full_x, full_y


def cell_areas(dx, dy):
    full_x, full_y = padded_mesh(dx, dy)
    areas = [[0] * CELLS for _ in range(CELLS)]
    for r in range(CELLS):
        for c in range(CELLS):
            a = (full_x[r][c], full_y[r][c])
            b = (full_x[r][c + 1], full_y[r][c + 1])
            d = (full_x[r + 1][c], full_y[r + 1][c])
            e = (full_x[r + 1][c + 1], full_y[r + 1][c + 1])
            areas[r][c] = cell_area(a, b, d, e)
    return areas


# ----------------------------------------------------------------------------
# Phase integration
# ----------------------------------------------------------------------------

def phase_step(displacement, gain):
    return rne_shift(displacement * gain, 10) & 0xFFFF


def phase_tile(dx, dy, gain):
    phase = [[0] * CELLS for _ in range(CELLS)]
    column = 0
    for r in range(CELLS):
        column = (column + phase_step(dy[r][0], gain)) & 0xFFFF
        running = column
        phase[r][0] = running
        for c in range(1, CELLS):
            running = (running + phase_step(dx[r][c], gain)) & 0xFFFF
            phase[r][c] = running
    return phase


# ----------------------------------------------------------------------------
# Forward model
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Footprint:
    x0: int
    y0: int
    fx: int
    fy: int

    def straddles(self):
        return 0 <= self.x0 <= TILE - 2 and self.x0 % 8 == 7


def footprints(dx, dy):
    full_x, full_y = padded_mesh(dx, dy)
    result = [[None] * CELLS for _ in range(CELLS)]
    for r in range(CELLS):
        for c in range(CELLS):
            corners = ((r, c), (r, c + 1), (r + 1, c), (r + 1, c + 1))
            u = sum(2048 * cc + full_x[rr][cc] for rr, cc in corners) - 2048
            v = sum(2048 * rr + full_y[rr][cc] for rr, cc in corners) - 2048
            widths.fit("splat_centre", u)
            widths.fit("splat_centre", v)
            result[r][c] = Footprint(u >> 12, v >> 12, (u & 4095) >> 4, (v & 4095) >> 4)
            assert -1 <= result[r][c].x0 <= 63 and -1 <= result[r][c].y0 <= 63
    return result


def splat_weights(fx, fy):
    weights = ((256 - fy) * (256 - fx), (256 - fy) * fx, fy * (256 - fx), fy * fx)
    for weight in weights:
        widths.fit("splat_weight", weight)
    return weights


def splat(flux, cell_footprints):
    field_pixels = [[0] * TILE for _ in range(TILE)]
    for r in range(CELLS):
        for c in range(CELLS):
            footprint = cell_footprints[r][c]
            weights = splat_weights(footprint.fx, footprint.fy)
            for index, (i, j) in enumerate(((0, 0), (0, 1), (1, 0), (1, 1))):
                contribution = widths.fit("splat_add", rne_shift(flux[r][c] * weights[index], 14))
                y = footprint.y0 + i
                x = footprint.x0 + j
                if 0 <= y < TILE and 0 <= x < TILE:
                    field_pixels[y][x] = min(65535, field_pixels[y][x] + contribution)
    return field_pixels


def blur_taps(line, k0, k1, k2):
    last = len(line) - 1
    result = []
    for x in range(len(line)):
        tap = [line[clamp(x + offset, 0, last)] for offset in (-2, -1, 0, 1, 2)]
        total = widths.fit("blur_sum", k0 * tap[2] + k1 * (tap[1] + tap[3]) + k2 * (tap[0] + tap[4]))
        result.append(widths.fit("field", sat_u(rne_shift(total, 12), 16)))
    return result


def blur_horizontal(field_pixels, config):
    return [blur_taps(row, config.blur_c0, config.blur_c1, config.blur_c2) for row in field_pixels]


def blur_vertical(field_pixels, config):
    columns = [blur_taps([row[x] for row in field_pixels],
                         config.blur_c0, config.blur_c1, config.blur_c2) for x in range(TILE)]
    return [[columns[x][y] for x in range(TILE)] for y in range(TILE)]


# ----------------------------------------------------------------------------
# Division
# ----------------------------------------------------------------------------

def amplitude(target, field_value):
    if target >= field_value:
        return AMP_MAX
    return widths.fit("amplitude", rne_div(AMP_MAX * target, field_value))


def amplitudes(pixels, field_pixels):
    return [[amplitude(pixels[y][x], field_pixels[y][x]) for x in range(TILE)] for y in range(TILE)]


# ----------------------------------------------------------------------------
# Memory words and stream beats
# ----------------------------------------------------------------------------

def pack(values, bits):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << bits) - 1)) << (bits * index)
    return word


def unpack(word, bits, count, signed=False):
    values = []
    for index in range(count):
        value = (word >> (bits * index)) & ((1 << bits) - 1)
        if signed and value >> (bits - 1):
            value -= 1 << bits
        values.append(value)
    return values


def target_words(pixels):
    return [pack(pixels[b // 8][8 * (b % 8):8 * (b % 8) + 8], 16) for b in range(512)]


def pixels_from_words(words):
    pixels = [[0] * TILE for _ in range(TILE)]
    for b, word in enumerate(words):
        pixels[b // 8][8 * (b % 8):8 * (b % 8) + 8] = unpack(word, 16, 8)
    return pixels


def field_words(field_pixels):
    return target_words(field_pixels)


def flux_words(flux):
    return [pack(flux[a // 8][4 * (a % 8):4 * (a % 8) + 4], 16) for a in range(256)]


def mesh_word(dx_row, dy_row, w):
    return pack([dx_row[2 * w], dy_row[2 * w], dx_row[2 * w + 1], dy_row[2 * w + 1]], 16)


def mesh_words(dx, dy):
    # Global address 16 r + w, so bank k is the slice [16 R k, 16 R (k + 1)).
    return [mesh_word(dx[a // 16], dy[a // 16], a % 16) for a in range(512)]


def bank_words(dx, dy, lanes, k):
    rows = rows_per_lane(lanes)
    return mesh_words(dx, dy)[16 * rows * k:16 * rows * (k + 1)]


def mesh_row_from_words(words):
    row_x = []
    row_y = []
    for word in words:
        dx0, dy0, dx1, dy1 = unpack(word, 16, 4, signed=True)
        row_x += [dx0, dx1]
        row_y += [dy0, dy1]
    return row_x, row_y


def phase_words(phase):
    return flux_words(phase)


def amp_words(amp):
    return [pack(amp[b // 16][4 * (b % 16):4 * (b % 16) + 4], 16) for b in range(1024)]


def stream_beats(words, tile):
    # (tdata, tuser, tlast), tuser = tile number above the first-beat flag
    last = len(words) - 1
    return [(word, (tile & 0xFF) << 1 | (b == 0), b == last) for b, word in enumerate(words)]


# ----------------------------------------------------------------------------
# Whole tile
# ----------------------------------------------------------------------------

@dataclass
class TileResult:
    lanes: int
    config: Config
    pixels: list
    flux: list
    flux_sum: int
    reciprocal: tuple
    shares: list
    relaxation: Relaxation
    phase: list
    footprints: list
    field_splat: list
    field_horizontal: list
    field_vertical: list
    amp: list

    @property
    def dx(self):
        return self.relaxation.dx

    @property
    def dy(self):
        return self.relaxation.dy

    def target_beats(self, tile):
        return stream_beats(target_words(self.pixels), tile)

    def phase_beats(self, tile):
        return stream_beats(phase_words(self.phase), tile)

    def amp_beats(self, tile):
        return stream_beats(amp_words(self.amp), tile)


def run_tile(pixels, config=DEFAULT_CONFIG, lanes=4):
    config.check()
    assert len(pixels) == TILE and all(len(row) == TILE for row in pixels)
    assert all(0 <= p <= 65535 for row in pixels for p in row)

    flux, total = cell_flux(pixels)
    shares = target_shares(flux, total)
    relaxation = relax(shares, config.relax_gain, lanes)
    phase = phase_tile(relaxation.dx, relaxation.dy, config.phase_gain)
    cell_footprints = footprints(relaxation.dx, relaxation.dy)
    field_splat = splat(flux, cell_footprints)
    field_horizontal = blur_horizontal(field_splat, config)
    field_vertical = blur_vertical(field_horizontal, config)
    amp = amplitudes(pixels, field_vertical)

    return TileResult(lanes, config, pixels, flux, total, reciprocal(total), shares, relaxation,
                      phase, cell_footprints, field_splat, field_horizontal, field_vertical, amp)
