# ============================================================================
# test_model.py
# Tests of the reference model
# ============================================================================

import random
import sys
from fractions import Fraction
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import gen_cases
import lss_model as model

CASE_IMAGES = {name: (image, config) for name, image, config in gen_cases.CASES}

# Rounding of m gives at most 16 x 1/2 and rounding of 1024 shares at most
# 1024 x 1/2, in Q8 square pixels (about 2 square pixels).
SHARE_SUM_TOLERANCE = 520


def case_result(name, lanes):
    image, config = CASE_IMAGES[name]
    return model.run_tile(image(), config, lanes)


# ----------------------------------------------------------------------------
# Rounding
# ----------------------------------------------------------------------------

def exact_rne(numerator, denominator):
    # Fraction rounds halves to even.
    return round(Fraction(numerator, denominator))


def test_rne_shift_matches_exact():
    rng = random.Random(11)
    for s in range(1, 25):
        half = 1 << (s - 1)
        values = [1, -1, (1 << s) - 1, -(1 << s) + 1]
        for k in range(-6, 7):
            values += [(k << s) + half, (k << s) - half, (k << s) + half + 1,
                       (k << s) + half - 1, k << s]
        values += [rng.randrange(-(1 << 40), 1 << 40) for _ in range(200)]
        for x in values:
            assert model.rne_shift(x, s) == exact_rne(x, 1 << s), (x, s)
    assert model.rne_shift(-3, 1) == -2
    assert model.rne_shift(-5, 1) == -2
    assert model.rne_shift(12345, 0) == 12345


def test_rne_div_matches_exact():
    rng = random.Random(12)
    for _ in range(20000):
        denominator = rng.randrange(1, 1 << 20)
        numerator = rng.randrange(-(1 << 32), 1 << 32)
        assert model.rne_div(numerator, denominator) == exact_rne(numerator, denominator)
    for denominator in range(2, 200, 2):
        for k in range(-5, 6):
            numerator = (2 * k + 1) * (denominator // 2)
            assert model.rne_div(numerator, denominator) == exact_rne(numerator, denominator)


# ----------------------------------------------------------------------------
# Reciprocal and target shares
# ----------------------------------------------------------------------------

def test_reciprocal_matches_exact():
    totals = list(range(1, 40)) + [1024 * 65535]
    for k in range(1, 26):
        totals += [(1 << k) - 1, 1 << k, (1 << k) + 1]
    rng = random.Random(13)
    totals += [rng.randrange(1, 1024 * 65535 + 1) for _ in range(2000)]
    for total in totals:
        if total >= 1 << 26:
            continue
        n, m = model.reciprocal(total)
        assert 1 << n <= total < 1 << (n + 1)
        assert 0 <= n <= 25
        assert 1 << 16 <= m <= 1 << 17
        assert m == exact_rne(1 << (n + 17), total)
    assert model.reciprocal(0) is None


def random_flux(rng, density, peak):
    return [[rng.randrange(peak + 1) if rng.random() < density else 0 for _ in range(32)]
            for _ in range(32)]


def test_target_shares_sum_to_tile_area():
    rng = random.Random(14)
    tables = [random_flux(rng, density, peak)
              for density in (1.0, 0.5, 0.05, 0.003)
              for peak in (3, 255, 65535)
              for _ in range(12)]
    for name in CASE_IMAGES:
        image, _ = CASE_IMAGES[name]
        tables.append(model.cell_flux(image())[0])
    checked = 0
    for flux in tables:
        total = sum(map(sum, flux))
        shares = model.target_shares(flux, total)
        if total == 0:
            assert all(t == model.UNDISPLACED_AREA for row in shares for t in row)
            continue
        assert abs(sum(map(sum, shares)) - (1 << 20)) <= SHARE_SUM_TOLERANCE, total
        checked += 1
    assert checked > 100


# ----------------------------------------------------------------------------
# Lockstep lanes
# ----------------------------------------------------------------------------

class Lane:
    def __init__(self, index, lanes):
        self.index = index
        self.lanes = lanes
        self.rows = 32 // lanes
        self.bank = [0] * (16 * self.rows)
        self.fill_stale(0x5A5A)

    def fill_stale(self, value):
        # What a previous tile left in the flip-flops
        self.row = ([value] * 32, [-value] * 32)
        self.ahead = ([value] * 32, [value] * 32)
        self.above = ([-value] * 32, [value] * 32)
        self.above_errors = [value] * 32
        self.link_up = None
        self.link_down = None

    def read_row(self, i):
        return model.mesh_row_from_words(self.bank[16 * i:16 * i + 16])

    def write_row(self, i, row):
        for w in range(16):
            self.bank[16 * i + w] = model.mesh_word(row[0], row[1], w)

    def load(self):
        self.bank = [0] * (16 * self.rows)

    def start(self, shares):
        zero = [0] * 32
        self.row = self.read_row(0)
        self.ahead = (list(zero), list(zero))
        self.above = (list(zero), list(zero))
        self.above_errors = list(zero)
        self.link_up = None
        self.link_down = None
        if self.index < self.lanes - 1:
            last = self.rows * (self.index + 1) - 1
            self.above_errors = model.prologue_errors(shares[last])

    def read_ahead(self, p):
        self.ahead = self.read_row(p + 1 if p < self.rows - 1 else 0)

    def update(self, p, shares, gain):
        zero = [0] * 32
        r = self.rows * self.index + p
        if p > 0:
            above_x, above_y = self.above
            errors_above = self.above_errors
        elif self.link_up is not None:
            above_x, above_y, errors_above = self.link_up
        else:
            above_x, above_y, errors_above = zero, zero, zero
        if p < self.rows - 1:
            below_x, below_y = self.ahead
        elif self.link_down is not None:
            below_x, below_y = self.link_down
        else:
            below_x, below_y = zero, zero

        errors_row = model.error_row(self.row[0], self.row[1], below_x, below_y, shares[r])
        new_row = model.update_row(r, self.row[0], self.row[1], above_x, above_y,
                                   below_x, below_y, errors_above, errors_row, gain)
        return new_row, errors_row

    def write_slot(self, p, first_iteration):
        if p > 0:
            self.write_row(p - 1, self.above)
        elif not first_iteration:
            self.write_row(self.rows - 1, self.above)

    def finish_pass(self, new_row, errors_row):
        self.above = new_row
        self.above_errors = errors_row
        self.row = self.ahead

    def mesh_rows(self):
        rows = [self.read_row(i) for i in range(self.rows)]
        rows[-1] = self.above
        return rows


def lockstep_relax(lane_units, shares, gain, iterations=model.ITERATIONS):
    rows = lane_units[0].rows
    history = []
    for unit in lane_units:
        unit.start(shares)

    for iteration in range(iterations):
        for p in range(rows):
            for unit in lane_units:
                unit.read_ahead(p)

            # Links, from the state at the start of the pass
            for k, unit in enumerate(lane_units):
                if p == 0 and k > 0:
                    upper = lane_units[k - 1]
                    unit.link_up = (list(upper.above[0]), list(upper.above[1]),
                                    list(upper.above_errors))
                if p == rows - 1 and k < len(lane_units) - 1:
                    unit.link_down = lane_units[k + 1].ahead

            results = [unit.update(p, shares, gain) for unit in lane_units]
            for unit, (new_row, errors_row) in zip(lane_units, results):
                unit.write_slot(p, iteration == 0)
                unit.finish_pass(new_row, errors_row)

        mesh = [row for unit in lane_units for row in unit.mesh_rows()]
        history.append(([row[0] for row in mesh], [row[1] for row in mesh]))

    # Drain
    for unit in lane_units:
        unit.write_row(rows - 1, unit.above)
    return history


LOCKSTEP_TILES = ["smooth1", "noise", "spot", "straddle", "gains1", "gains2"]


@pytest.mark.parametrize("lanes", model.LEGAL_LANES)
def test_lockstep_lanes_match_serial_model(lanes):
    lane_units = [Lane(k, lanes) for k in range(lanes)]
    for name in LOCKSTEP_TILES:
        image, config = CASE_IMAGES[name]
        expected = model.run_tile(image(), config, lanes)

        # Back to back through the same lanes, so that stale buffers would show
        for unit in lane_units:
            unit.load()
        history = lockstep_relax(lane_units, expected.shares, config.relax_gain)

        for iteration, (mesh, reference) in enumerate(zip(history, expected.relaxation.mesh_history)):
            assert mesh == reference, (name, lanes, iteration)
        banks = [word for unit in lane_units for word in unit.bank]
        assert banks == model.mesh_words(expected.dx, expected.dy), (name, lanes)


def test_update_order_is_not_raster(monkeypatch):
    # Guards the lockstep test against an order that makes no difference.
    image, config = CASE_IMAGES["gains1"]
    lockstep = model.run_tile(image(), config, 4)
    monkeypatch.setattr(model, "update_order", lambda lanes: list(range(32)))
    raster = model.run_tile(image(), config, 4)
    assert raster.dx != lockstep.dx or raster.dy != lockstep.dy


# ----------------------------------------------------------------------------
# Relaxation at the reset gain
# ----------------------------------------------------------------------------

def checker(size, dark, bright):
    return [[bright if (x // size + y // size) % 2 else dark for x in range(64)] for y in range(64)]


def diagonal_edge(dark, bright):
    return [[bright if x > y + 9 else dark for x in range(64)] for y in range(64)]


CONTRAST_TILES = {
    "highlight": gen_cases.highlight,
    "dim":       gen_cases.dim,
    "smooth3":   CASE_IMAGES["smooth3"][0],
    "mixed":     CASE_IMAGES["mixed"][0],
    "spot":      gen_cases.spot,
    "stripes":   lambda: gen_cases.stripes(8, {6, 7, 0, 1}, 0, 65535),
    "checker":   lambda: checker(4, 0, 65535),
    "edge":      lambda: diagonal_edge(300, 65535),
}


def folds(dx, dy):
    full_x, full_y = model.padded_mesh(dx, dy)
    columns = sum(2048 + full_x[r][c + 1] - full_x[r][c] <= 0 for r in range(33) for c in range(32))
    rows = sum(2048 + full_y[r + 1][c] - full_y[r][c] <= 0 for r in range(32) for c in range(33))
    cells = sum(area <= 0 for row in model.cell_areas(dx, dy) for area in row)
    return columns, rows, cells


def area_error(shares, dx, dy):
    areas = model.cell_areas(dx, dy)
    return sum(abs(t - a) for share_row, area_row in zip(shares, areas)
               for t, a in zip(share_row, area_row))


@pytest.mark.parametrize("lanes", model.LEGAL_LANES)
@pytest.mark.parametrize("name", CONTRAST_TILES)
def test_relaxation_stays_unfolded(name, lanes):
    flux, total = model.cell_flux(CONTRAST_TILES[name]())
    shares = model.target_shares(flux, total)
    relaxation = model.relax(shares, model.DEFAULT_CONFIG.relax_gain, lanes)

    for iteration, (dx, dy) in enumerate(relaxation.mesh_history):
        assert folds(dx, dy) == (0, 0, 0), (name, lanes, iteration)

    rest = [[0] * 32 for _ in range(32)]
    start = area_error(shares, rest, rest)
    end = area_error(shares, relaxation.dx, relaxation.dy)
    assert start > 0 and end < start, (name, lanes, start, end)


# ----------------------------------------------------------------------------
# Forward model at rest
# ----------------------------------------------------------------------------

def own_pixel_field(flux):
    # Light 4 f of each cell spread evenly over its own four pixels
    field = [[0] * 64 for _ in range(64)]
    for r in range(32):
        for c in range(32):
            for y in (2 * r, 2 * r + 1):
                for x in (2 * c, 2 * c + 1):
                    field[y][x] = 4 * flux[r][c] // 4
    return field


@pytest.mark.parametrize("value", [30000, 1, 2, 12345, 65535])
def test_uniform_tile_field_equals_target(value):
    pixels = [[value] * 64 for _ in range(64)]
    result = model.run_tile(pixels, model.DEFAULT_CONFIG, 4)
    assert all(v == 0 for row in result.dx + result.dy for v in row)
    mean = (value + value + value + value) // 4
    assert result.field_splat == own_pixel_field([[mean] * 32 for _ in range(32)])
    assert result.field_splat == pixels
    assert result.field_vertical == pixels
    assert all(a == model.AMP_MAX for row in result.amp for a in row)


def test_rest_mesh_splats_onto_own_pixels():
    rng = random.Random(15)
    flux = [[rng.randrange(65536) for _ in range(32)] for _ in range(32)]
    rest = [[0] * 32 for _ in range(32)]
    field = model.splat(flux, model.footprints(rest, rest))
    assert field == own_pixel_field(flux)


# ----------------------------------------------------------------------------
# Black tile
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("lanes", model.LEGAL_LANES)
def test_black_tile_stays_at_rest(lanes):
    result = case_result("black", lanes)
    assert result.flux_sum == 0 and result.reciprocal is None
    assert all(t == model.UNDISPLACED_AREA for row in result.shares for t in row)
    for dx, dy in result.relaxation.mesh_history:
        assert all(v == 0 for row in dx + dy for v in row)
    assert all(v == 0 for row in result.field_vertical for v in row)
    assert all(a == model.AMP_MAX for row in result.amp for a in row)


# ----------------------------------------------------------------------------
# Widths
# ----------------------------------------------------------------------------

def test_widths_hold_on_all_cases():
    model.widths.reset()
    for lanes in model.LEGAL_LANES:
        for name in CASE_IMAGES:
            case_result(name, lanes)
    table = {row[0]: row for row in model.widths.table()}
    assert set(model.WIDTHS) == set(table)
    assert not [name for name, row in table.items() if row[6]]
    assert 0 <= table["recip_n"][4] and table["recip_n"][5] <= 25
    assert table["recip_m"][4] >= 1 << 16 and table["recip_m"][5] <= 1 << 17


# ----------------------------------------------------------------------------
# Committed vectors
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("lanes", model.LEGAL_LANES)
def test_committed_vectors_match_model(lanes):
    folder = gen_cases.VECTOR_FOLDERS[lanes]
    for name in CASE_IMAGES:
        expected = gen_cases.vector_files(case_result(name, lanes))
        for file_name, text in expected.items():
            path = folder / name / file_name
            assert path.is_file(), path
            assert path.read_text() == text, f"{path} is stale, run model/gen_cases.py"
