# ============================================================================
# floorplan.py
# Core size, macro, pin and region scripts
# ============================================================================

import argparse
import math
import re
import sys
from pathlib import Path

import odb

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

ASPECT = 1.3              # core width over height
FIRST_PLACEMENT = 0.630   # utilisation of the scan netlist at first placement
LANE_DENSITY = 0.55       # cell density of a lane strip at first placement
SOUTH_DENSITY = 0.60      # cell density of the south band at first placement
HALO = 2.16               # keep-out around every macro, eight sites
CORE_MARGIN = 1.08        # die edge to core, room for the pins
STRIP_DENSITY = 0.50      # register strip under the north pins
CHANNEL = 12.0            # between two memories that face each other
EAST_COLUMN = 14.0        # cells between the east macros and the east edge
WEST_COLUMN = 14.0        # loader port registers at the west edge
PIN_PITCH = 0.48          # ten M5 tracks or ten M4 tracks
FANOUT_CLUSTER = 16       # nets above this fanout join no logic cluster

SITE_X, SITE_Y = 0.054, 0.270
TAP_SHARE = 0.012         # taps and end caps over the core, measured on ASAP7 rows

SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3", "DFFLQNx1": "SDFLx1",
             "DFFLQNx2": "SDFLx2", "DFFLQNx3": "SDFLx3"}


def snap(value, step):
    return round(value / step) * step


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


# ----------------------------------------------------------------------------
# Netlist query
# ----------------------------------------------------------------------------

def read_netlist(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock()
    to_um = 1.0 / block.getDbUnitsPerMicron()
    return db, block, to_um


def master_area(master, to_um):
    return master.getWidth() * to_um * master.getHeight() * to_um


def owner_by_name(name):
    lane = re.match(r"g_lane\[(\d+)\]\.", name)
    if lane:
        return f"lane_{lane.group(1)}"
    if name.startswith("u_axil_regs."):
        return "axil_regs"
    return None


def owners(block):
    """{instance: region} for every cell that belongs to a lane or the register file.

    Flattening keeps the unit's name on registers, macros and clock gates
    only. Each cluster of logic that joins them through nets of small fanout
    goes to the region that owns most of the registers around it.
    """
    sequential = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|ASYNC)")
    parent = {}

    def find(inst):
        while parent[inst] != inst:
            parent[inst] = parent[parent[inst]]
            inst = parent[inst]
        return inst

    owned, logic = {}, []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or sequential.match(master.getName()):
            owned[inst.getName()] = owner_by_name(plain(inst)) or "south"
        else:
            parent[inst.getName()] = inst.getName()
            logic.append(inst.getName())

    votes = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        names = [iterm.getInst().getName() for iterm in net.getITerms()]
        if len(names) > FANOUT_CLUSTER:
            continue
        cells = [name for name in names if name in parent]
        ends = [owned[name] for name in names if name in owned]
        for name in cells[1:]:
            first, other = find(cells[0]), find(name)
            if first != other:
                parent[other] = first
        if cells and ends:
            votes.setdefault(cells[0], []).extend(ends)

    tally = {}
    for name, ends in votes.items():
        root = find(name)
        for end in ends:
            tally.setdefault(root, {}).setdefault(end, 0)
            tally[root][end] += 1
    found = {name: region for name, region in owned.items() if region != "south"}
    for name in logic:
        counts = tally.get(find(name), {})
        if counts:
            region, count = max(counts.items(), key=lambda item: item[1])
            if region != "south" and 2 * count > sum(counts.values()):
                found[name] = region
    return found


def measure(db, block, to_um, membership):
    cells = {"total": 0.0, "axil": 0.0, "lanes": {}}
    macros = []
    flavour = re.compile(r"_ASAP7_75t_\w+$")
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros.append(inst)
            continue
        area = master_area(master, to_um)
        base = flavour.sub("", master.getName())
        if base in SCAN_TWIN:
            twin = db.findMaster(master.getName().replace(base, SCAN_TWIN[base]))
            if twin is None:
                sys.exit(f"floorplan: no scan twin for {master.getName()}")
            area = master_area(twin, to_um)
        cells["total"] += area
        region = membership.get(inst.getName(), "")
        if region.startswith("lane_"):
            lane = int(region[5:])
            cells["lanes"][lane] = cells["lanes"].get(lane, 0.0) + area
        elif region == "axil_regs":
            cells["axil"] += area
    return cells, macros


def plain(inst):
    """The instance name without the escapes that flattening leaves in it."""
    return inst.getName().replace("\\", "")


def find_macro(macros, pattern):
    found = [inst for inst in macros if re.fullmatch(pattern, plain(inst))]
    if len(found) != 1:
        sys.exit(f"floorplan: {len(found)} macros match {pattern}")
    return found[0]


def size_of(inst, to_um):
    master = inst.getMaster()
    return master.getWidth() * to_um, master.getHeight() * to_um


# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------

def core_size(cells, macros, to_um, lanes):
    macro_area = sum(w * h for w, h in (size_of(inst, to_um) for inst in macros))
    total = (cells["total"]) / (1 - TAP_SHARE) + macro_area
    area_by_total = total / FIRST_PLACEMENT

    # The core follows the first-placement utilisation. At two lanes the lane
    # strips take only part of the north band, so the south band's logic may
    # spread into the rest of it.
    south_height = max(size_of(inst, to_um)[1] for inst in macros) + HALO
    bank_w, bank_h = size_of(find_macro(macros, r"g_lane\[0\]\.(?:g_bank\.)?u_mesh_bank\.u_macro"), to_um)
    largest_lane = max(cells["lanes"].values())
    bank_keepout = (bank_w + 2 * HALO) * (bank_h + 2 * HALO)
    south_cells = cells["total"] - sum(cells["lanes"].values()) - cells["axil"]
    south_keepout = sum((size_of(inst, to_um)[0] + 2 * HALO) * (size_of(inst, to_um)[1] + 2 * HALO)
                        for inst in macros if not plain(inst).startswith("g_lane"))

    height = math.sqrt(area_by_total / ASPECT)
    width = snap_up(ASPECT * height, SITE_X * 20)
    height = snap_up(height, SITE_Y * 2)
    strip_height = snap_up(max(8 * SITE_Y, cells["axil"] / (width * STRIP_DENSITY)), SITE_Y)
    strip = lane_strip_width(cells, height, south_height, strip_height, macros, to_um)
    north = height - south_height - strip_height
    lane_density = largest_lane / (strip * north - bank_keepout)
    open_north = (width - lanes * strip) * north
    south_density = south_cells / (width * south_height - south_keepout + open_north)
    return width, height, south_height, strip_height, macro_area, area_by_total, lane_density, south_density


# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------

def lane_strip_width(cells, height, south_height, strip_height, macros, to_um):
    # A strip holds its lane at LANE_DENSITY beside its mesh bank. The rest of
    # the north band, east of the strips, is open to the south band's logic.
    bank = find_macro(macros, r"g_lane\[0\]\.(?:g_bank\.)?u_mesh_bank\.u_macro")
    bank_w, bank_h = size_of(bank, to_um)
    north = height - south_height - strip_height
    largest = max(cells["lanes"].values())
    return snap_up((largest / LANE_DENSITY + (bank_w + 2 * HALO) * (bank_h + 2 * HALO)) / north, SITE_X * 20)


def plan_macros(macros, to_um, width, height, south_height, lanes, core_x, core_y, cells, strip_height):
    """{instance name: (x, y, orientation)} in die coordinates, lower-left corner."""
    placed = {}

    def put(inst, x, y, facing):
        # R0 has the pins on the west edge and MY on the east edge.
        placed[inst.getName()] = (core_x + snap(x, SITE_X), core_y + y, "R0" if facing == "west" else "MY")

    flux = find_macro(macros, r"u_flux_ram\.u_macro")
    phase = find_macro(macros, r"u_phase_ram\.u_macro")
    field = [find_macro(macros, rf"u_field_ram_{side}\.u_macro") for side in ("even", "odd")]
    target = [find_macro(macros, rf"u_target_ram_{side}\.u_macro") for side in ("even", "odd")]
    ram_w = size_of(field[0], to_um)[0]
    ram_h = size_of(field[0], to_um)[1]

    # South band, west to east: loader column, flux memory, forward model,
    # field pair, target pair, phase memory over the divider, east column.
    pair = 2 * ram_w + CHANNEL
    fixed = WEST_COLUMN + ram_w + 2 * pair + ram_w + EAST_COLUMN
    spare = width - fixed
    if spare < 4 * CHANNEL:
        sys.exit(f"floorplan: the south band needs {fixed + 4 * CHANNEL:.1f} um, the core is {width:.1f} um wide")
    forward = 0.45 * spare
    between = 0.25 * spare
    divider = spare - forward - between

    x = WEST_COLUMN
    flux_h = size_of(flux, to_um)[1]
    put(flux, x, ram_h - flux_h, "east")
    x += ram_w + forward
    put(field[0], x, 0, "east")
    put(field[1], x + ram_w + CHANNEL, 0, "west")
    x += pair + between
    put(target[0], x, 0, "east")
    put(target[1], x + ram_w + CHANNEL, 0, "west")
    x += pair + divider
    phase_h = size_of(phase, to_um)[1]
    put(phase, x, ram_h - phase_h, "east")

    # North band: one strip a lane from the west edge, its mesh bank at the
    # south end with the pins facing west into the lane logic.
    strip = lane_strip_width(cells, height, south_height, strip_height, macros, to_um)
    for lane in range(lanes):
        bank = find_macro(macros, rf"g_lane\[{lane}\]\.(?:g_bank\.)?u_mesh_bank\.u_macro")
        bank_w = size_of(bank, to_um)[0]
        put(bank, lane * strip + 0.55 * strip - 0.5 * bank_w, south_height + HALO, "west")
    return placed


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

def bus_order(names):
    def key(name):
        match = re.match(r"(.*?)(?:\[(\d+)\])?$", name)
        return match.group(1), int(match.group(2) or 0)
    return sorted(names, key=key)


def spread(names, start, end):
    if len(names) == 1:
        return {names[0]: 0.5 * (start + end)}
    step = (end - start) / (len(names) - 1)
    return {name: start + index * step for index, name in enumerate(names)}


def legalise(wanted, low, high, pitch):
    """Keep the order of the wanted positions, at least pitch apart, within low and high."""
    order = sorted(wanted, key=lambda name: wanted[name])
    if (len(order) - 1) * pitch > high - low:
        sys.exit(f"floorplan: {len(order)} pins do not fit in {high - low:.1f} um")
    placed, last = {}, low - pitch
    for name in order:
        last = max(wanted[name], last + pitch)
        placed[name] = last
    following = high + pitch
    for name in reversed(order):
        placed[name] = min(placed[name], following - pitch)
        following = placed[name]
    return placed


def plan_pins(block, width, height, south_height, core_x, core_y, die_w, die_h, ram_h):
    ports = [term.getName() for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")]
    group = {}
    for name in ports:
        prefix = re.match(r"[a-z]+", name).group(0)
        group.setdefault(prefix, []).append(name)

    def take(*prefixes):
        found = []
        for prefix in prefixes:
            found += group.pop(prefix, [])
        return bus_order(found)

    west = spread(take("target"), core_y + 2.0, core_y + south_height - 2.0)
    east = spread(take("amp"), core_y + 2.0, core_y + 0.5 * ram_h - 1.0)
    east.update(spread(take("phase"), core_y + 0.5 * ram_h + 1.0, core_y + south_height + 12.0))

    centre = core_x + 0.5 * width
    clocks = {"clk": centre - 1.5, "rst_n": centre - 0.5, "axil_rst_n": centre + 0.5, "axil_clk": centre + 1.5}
    for name in clocks:
        if name not in ports:
            sys.exit(f"floorplan: no port {name}")
    north = dict(clocks)
    for name in clocks:
        group[re.match(r"[a-z]+", name).group(0)].remove(name)
    for name in ("clk", "rst", "axil_rst"):
        if name in group and not group[name]:
            group.pop(name)
    north.update(spread(take("axil", "irq"), core_x + 0.12 * width, centre - 6.0))

    # scan_in[i] and scan_out[i] stand over the i-th sixteenth of the core,
    # where chain i runs down and back up.
    scan = take("scan")
    chains = len([name for name in scan if name.startswith("scan_in")])
    for name in scan:
        index = re.search(r"\[(\d+)\]", name)
        if name == "scan_en":
            north[name] = centre + 4.0
        elif name.startswith("scan_in"):
            north[name] = core_x + (int(index.group(1)) + 0.25) * width / chains
        else:
            north[name] = core_x + (int(index.group(1)) + 0.75) * width / chains
    if group:
        sys.exit(f"floorplan: ports without an edge: {sorted(sum(group.values(), []))}")

    north = legalise(north, core_x + 1.0, core_x + width - 1.0, PIN_PITCH)
    west = legalise(west, core_y + 1.0, core_y + height - 1.0, PIN_PITCH)
    east = legalise(east, core_y + 1.0, core_y + height - 1.0, PIN_PITCH)

    lines = []
    for name, y in west.items():
        lines.append(pin_line(name, "M4", 0.0, snap(y - 0.012, 0.048) + 0.012, (0.192, 0.024)))
    for name, y in east.items():
        lines.append(pin_line(name, "M4", die_w, snap(y - 0.012, 0.048) + 0.012, (0.192, 0.024)))
    for name, x in north.items():
        lines.append(pin_line(name, "M5", snap(x - 0.012, 0.048) + 0.012, die_h, (0.024, 0.192)))
    return lines, {"west": west, "east": east, "north": north}


def pin_line(name, layer, x, y, size):
    return (f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
            f"-pin_size {{{size[0]:.3f} {size[1]:.3f}}} -force_to_die_boundary")


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def strip_boxes(strip, placed, macros, to_um):
    """The strip less the keep-out of every macro in it, as rectangles.

    The placer takes a region's boxes as all placeable, rows or not, so the
    mesh bank and its halo are cut out of the lane strip.
    """
    x0, y0, x1, y1 = strip
    boxes = [strip]
    for inst in macros:
        if inst.getName() not in placed:
            continue
        mx, my, _ = placed[inst.getName()]
        w, h = size_of(inst, to_um)
        kx0, ky0 = snap(mx - HALO, SITE_X), my - HALO
        kx1, ky1 = snap_up(mx + w + HALO, SITE_X), y0 + snap_up(my + h + HALO - y0, SITE_Y)
        cut = []
        for bx0, by0, bx1, by1 in boxes:
            if kx1 <= bx0 or kx0 >= bx1 or ky1 <= by0 or ky0 >= by1:
                cut.append((bx0, by0, bx1, by1))
                continue
            if ky0 - by0 >= SITE_Y:
                cut.append((bx0, by0, bx1, by0 + snap(ky0 - by0 - SITE_Y / 2, SITE_Y)))
            low = max(by0, by0 + snap(ky0 - by0 - SITE_Y / 2, SITE_Y)) if ky0 - by0 >= SITE_Y else by0
            if kx0 > bx0:
                cut.append((bx0, low, kx0, min(ky1, by1)))
            if kx1 < bx1:
                cut.append((kx1, low, bx1, min(ky1, by1)))
            if ky1 < by1:
                cut.append((bx0, ky1, bx1, by1))
        boxes = cut
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    db, block, to_um = read_netlist(args.odb)
    membership = owners(block)
    cells, macros = measure(db, block, to_um, membership)
    lanes = len(cells["lanes"])
    if lanes not in (2, 4) or len(macros) != 6 + lanes:
        sys.exit(f"floorplan: {lanes} lanes and {len(macros)} macros found")

    (width, height, south_height, strip_height, macro_area, area_by_total,
     lane_density, south_density) = core_size(cells, macros, to_um, lanes)
    core_x = core_y = CORE_MARGIN
    die_w, die_h = width + 2 * CORE_MARGIN, height + 2 * CORE_MARGIN
    ram_h = max(size_of(inst, to_um)[1] for inst in macros)

    print(f"cells, scan netlist    {cells['total']:10.1f} um2")
    print(f"macros                 {macro_area:10.1f} um2")
    print(f"lanes                  " + "  ".join(f"{area:.1f}" for _, area in sorted(cells["lanes"].items())) + " um2")
    print(f"register strip cells   {cells['axil']:10.1f} um2, {strip_height:.2f} um tall")
    print(f"core by utilisation    {area_by_total:10.1f} um2")
    print(f"core                   {width:.2f} x {height:.2f} um = {width * height:.1f} um2")
    print(f"densest lane strip     {100 * lane_density:10.1f} %")
    print(f"south logic, open area {100 * south_density:10.1f} %")
    print(f"first placement        {100 * (cells['total'] / (1 - TAP_SHARE) + macro_area) / (width * height):.1f} %")

    (out / "floorplan.mk").write_text(
        "# " + "=" * 76 + "\n# floorplan.mk\n# Die and core written by floorplan.py\n# " + "=" * 76 + "\n\n"
        f"export DIE_AREA  = 0 0 {die_w:.3f} {die_h:.3f}\n"
        f"export CORE_AREA = {core_x:.3f} {core_y:.3f} {core_x + width:.3f} {core_y + height:.3f}\n")

    placed = plan_macros(macros, to_um, width, height, south_height, lanes, core_x, core_y, cells, strip_height)
    lines = [f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation {orient}"
             for name, (x, y, orient) in sorted(placed.items())]
    (out / "macros.tcl").write_text("\n".join(lines) + "\n")

    pin_lines, _ = plan_pins(block, width, height, south_height, core_x, core_y, die_w, die_h, ram_h)
    (out / "pins.tcl").write_text("\n".join(pin_lines) + "\n")

    # One placement region a lane strip, and one for the register strip,
    # each with its member list.
    top = core_y + height
    north_low = core_y + snap_up(south_height, SITE_Y)
    strip = lane_strip_width(cells, height, south_height, strip_height, macros, to_um)
    edges = [core_x + snap(lane * strip, SITE_X) for lane in range(lanes + 1)]
    regions = [(f"lane_{lane}", edges[lane], north_low, edges[lane + 1], top - strip_height)
               for lane in range(lanes)]
    regions.append(("axil_regs", core_x, top - strip_height, core_x + width, top))
    lines = ["source flow/regions.tcl"]
    for name, x0, y0, x1, y1 in regions:
        members = sorted(inst for inst, region in membership.items() if region == name)
        (out / f"{name}.members").write_text("\n".join(members) + "\n")
        boxes = " ".join(f"{{{a:.3f} {b:.3f} {c:.3f} {d:.3f}}}" for a, b, c, d in strip_boxes(
            (x0, y0, x1, y1), placed, macros, to_um))
        lines.append(f"lss_region {name} {{{boxes}}} {out / (name + '.members')}")
    lines.append("lss_adopt_drivers")
    (out / "regions.tcl").write_text("\n".join(lines) + "\n")


main()
