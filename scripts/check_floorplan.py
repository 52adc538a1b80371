# ============================================================================
# check_floorplan.py
# Floorplan and scan targets on a placed database
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

import odb

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

CHAINS = 16
CHAIN_SPREAD = 0.10          # longest over shortest chain, less one
HALO_UM = 2.0
PLACED_UTILISATION = (59.0, 67.0)   # first placement at 63%, four points either side
ROUTED_UTILISATION = 56.0
ASPECT = (1.25, 1.35)
TOP_SIGNAL_LAYER = "M7"
BOTTOM_SIGNAL_LAYER = "M2"
EAST_COLUMN_UM = 5.0         # cells between every macro and the east edge
BANK_AT_SOUTH_UM = 6.0       # mesh bank to the south end of its strip
STRIP_TOLERANCE_UM = 2.16    # legalisation may move a cell this far past its strip
STRIP_DENSITY = 70.0         # densest lane strip after the clock tree and repair
SYNCHRONISER = re.compile(r"^u_(axil_)?rst_sync\.")

failures = []


def check(condition, what):
    print(("pass  " if condition else "FAIL  ") + what)
    if not condition:
        failures.append(what)


def plain(name):
    return name.replace("\\", "")


def read_settings(path, overrides):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    for item in overrides:
        name, _, value = item.partition("=")
        settings[name] = value
    return settings


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

def check_settings(settings, tech):
    layers = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    top = settings.get("MAX_ROUTING_LAYER", "")
    bottom = settings.get("MIN_ROUTING_LAYER", "")
    check(top == TOP_SIGNAL_LAYER, f"MAX_ROUTING_LAYER is {top or 'unset'} ({TOP_SIGNAL_LAYER} wanted)")
    check(bottom == BOTTOM_SIGNAL_LAYER, f"MIN_ROUTING_LAYER is {bottom or 'unset'} ({BOTTOM_SIGNAL_LAYER} wanted)")
    return layers.index(TOP_SIGNAL_LAYER) if TOP_SIGNAL_LAYER in layers else len(layers)


def check_signal_layers(block, layers_below):
    tech_layers = [layer.getName() for layer in block.getDb().getTech().getLayers() if layer.getType() == "ROUTING"]
    allowed = set(tech_layers[: layers_below + 1])
    high_pins = [term.getName() for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")
                 for pin in term.getBPins() for box in pin.getBoxes()
                 if box.getTechLayer() is not None and box.getTechLayer().getName() not in allowed]
    check(not high_pins, f"signal pins on {TOP_SIGNAL_LAYER} or below ({len(high_pins)} above)")
    high_wires = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getType() == "ROUTING" and layer.getName() not in allowed:
                high_wires += 1
                break
    check(high_wires == 0, f"signal wiring on {TOP_SIGNAL_LAYER} or below ({high_wires} nets above)")


# ----------------------------------------------------------------------------
# Utilisation and keep-outs
# ----------------------------------------------------------------------------

def check_area(block, routed):
    to_um = 1.0 / block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * to_um * core.dy() * to_um
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER",) or re.match(r"(FILLER|DECAP)", master.getName()):
            continue
        used += master.getWidth() * to_um * master.getHeight() * to_um
    utilisation = 100.0 * used / core_area
    if routed:
        check(utilisation >= ROUTED_UTILISATION, f"utilisation {utilisation:.1f}% (at least {ROUTED_UTILISATION}% routed)")
    else:
        low, high = PLACED_UTILISATION
        check(low <= utilisation <= high, f"utilisation {utilisation:.1f}% ({low}% to {high}% placed)")
    aspect = core.dx() / core.dy()
    check(ASPECT[0] <= aspect <= ASPECT[1], f"core {core.dx() * to_um:.1f} x {core.dy() * to_um:.1f} um, aspect {aspect:.3f}")


def legalised(block):
    """Whether every standard cell sits on a row and a site, as after detailed placement."""
    rows = {row.getOrigin()[1]: row for row in block.getRows()}
    site = block.getRows()[0].getSite().getWidth() if rows else 1
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        x, y = inst.getLocation()
        row = rows.get(y)
        if row is None or (x - row.getOrigin()[0]) % site:
            return False
    return True


def check_keepouts(block, macros):
    halo = int(HALO_UM * block.getDbUnitsPerMicron())
    grown = [(inst.getBBox().xMin() - halo, inst.getBBox().yMin() - halo,
              inst.getBBox().xMax() + halo, inst.getBBox().yMax() + halo) for inst in macros]

    def near(box):
        return any(box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0 for x0, y0, x1, y1 in grown)

    rows = [row.getName() for row in block.getRows() if near(row.getBBox())]
    check(not rows, f"no row within {HALO_UM} um of a macro ({len(rows)} found)")
    if not legalised(block):
        print(f"note  cells are not legalised yet, so only the rows are held to the keep-outs")
        return
    intruders = [plain(inst.getName()) for inst in block.getInsts() if not inst.getMaster().isBlock() and near(inst.getBBox())]
    check(not intruders, f"no cell within {HALO_UM} um of a macro ({len(intruders)} found"
          + (f", first {intruders[0]})" if intruders else ")"))


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

def check_pins(block):
    die = block.getDieArea()
    sides = defaultdict(list)
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        pins = list(term.getBPins())
        if not pins:
            sides["unplaced"].append(term.getName())
            continue
        box = pins[0].getBBox()
        x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        if box.xMin() <= die.xMin():
            side = "west"
        elif box.xMax() >= die.xMax():
            side = "east"
        elif box.yMax() >= die.yMax():
            side = "north"
        else:
            side = "south"
        sides[side].append(term.getName())
        position = ((x - die.xMin()) / die.dx(), (y - die.yMin()) / die.dy())
        name = term.getName()
        if name.startswith("target_"):
            wanted = side == "west"
        elif name.startswith("phase_"):
            wanted = side == "east" and 0.2 <= position[1] <= 0.8
        elif name.startswith("amp_"):
            wanted = side == "east" and position[1] < 0.5
        elif name in ("clk", "axil_clk", "rst_n", "axil_rst_n"):
            wanted = side == "north" and abs(position[0] - 0.5) <= 0.1
        else:
            wanted = side == "north"
        if not wanted:
            sides["misplaced"].append(f"{name} ({side}, {position[0]:.2f}, {position[1]:.2f})")
    check(not sides["unplaced"], f"every port placed ({len(sides['unplaced'])} not)")
    check(not sides["misplaced"], "ports on their edges: target west, phase east middle, amp east lower, "
          f"others north, clocks and resets at the centre ({len(sides['misplaced'])} off"
          + (f", first {sides['misplaced'][0]})" if sides["misplaced"] else ")"))


# ----------------------------------------------------------------------------
# Macros and bands
# ----------------------------------------------------------------------------

def check_macros(block, macros):
    to_um = 1.0 / block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    by_name = {plain(inst.getName()): inst for inst in macros}
    tallest = max(inst.getBBox().getDY() for inst in macros)
    south_top = core.yMin() + tallest + int(HALO_UM / to_um)

    def facing(inst):
        return "west" if inst.getOrient() == "R0" else "east" if inst.getOrient() == "MY" else inst.getOrient()

    for name, inst in sorted(by_name.items()):
        box = inst.getBBox()
        check(inst.getOrient() in ("R0", "MY"), f"{name} orientation {inst.getOrient()}, pins on the west or east edge")
        check(core.xMax() - box.xMax() >= EAST_COLUMN_UM / to_um,
              f"{name} leaves {(core.xMax() - box.xMax()) * to_um:.1f} um of cells to the east edge")
        if "u_mesh_bank" in name:
            continue
        check(box.yMax() <= south_top, f"{name} inside the south band (top {box.yMax() * to_um:.1f} um)")

    for pair in ("field", "target"):
        even, odd = by_name.get(f"u_{pair}_ram_even.u_macro"), by_name.get(f"u_{pair}_ram_odd.u_macro")
        check(even is not None and odd is not None, f"both {pair} memories present")
        if even is not None and odd is not None:
            west, east = sorted((even, odd), key=lambda inst: inst.getBBox().xMin())
            check(facing(west) == "east" and facing(east) == "west", f"{pair} memories face each other across a channel")
    order = [by_name.get(name) for name in ("u_flux_ram.u_macro", "u_field_ram_even.u_macro",
                                            "u_target_ram_even.u_macro", "u_phase_ram.u_macro")]
    if None not in order:
        xs = [inst.getBBox().xMin() for inst in order]
        check(xs == sorted(xs), "south band west to east: flux, field pair, target pair, phase")

    strips = region_boxes(block)
    banks = {int(m.group(1)): name for m, name in ((re.match(r"g_lane\[(\d+)\]\.(g_bank\.)?u_mesh_bank\.u_macro$", name), name)
                                                  for name in by_name) if m}
    lanes = sorted(banks)
    check(len(lanes) in (2, 4), f"{len(lanes)} mesh banks")
    previous = None
    for lane in lanes:
        bank = by_name[banks[lane]].getBBox()
        strip = strips.get(f"lane_{lane}")
        check(strip is not None, f"lane {lane} has a placement region")
        if strip is None:
            continue
        x0, y0, x1, y1 = strip
        inside = x0 <= bank.xMin() and bank.xMax() <= x1 and bank.yMin() >= y0
        check(inside and bank.yMin() - y0 <= BANK_AT_SOUTH_UM / to_um, f"lane {lane} mesh bank at the south end of its strip")
        check(y0 >= south_top - int(0.5 / to_um), f"lane {lane} strip in the north band")
        if previous is not None:
            check(x0 >= previous[2] - 1, f"lane {lane} strip east of lane {lane - 1}")
        previous = strip
    check_strips(block, strips, to_um)


def region_boxes(block):
    """{region: its bounding box}, from the regions or, once released, from the block's properties."""
    boxes = {}
    for region in block.getRegions():
        parts = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in region.getBoundaries()]
        boxes[region.getName()] = parts
    for name in [f"lane_{lane}" for lane in range(4)] + ["axil_regs"]:
        found = odb.dbStringProperty.find(block, f"region {name}")
        if found is not None and name not in boxes:
            values = [int(value) for value in found.getValue().split()]
            boxes[name] = [tuple(values[index:index + 4]) for index in range(0, len(values), 4)]
    return {name: (min(part[0] for part in parts), min(part[1] for part in parts),
                   max(part[2] for part in parts), max(part[3] for part in parts)) for name, parts in boxes.items() if parts}


def check_strips(block, strips, to_um):
    """Every register, clock gate and macro named for a lane or the register file lies in its strip."""
    slack = int(STRIP_TOLERANCE_UM / to_um)
    outside, counted = defaultdict(int), defaultdict(int)
    for inst in block.getInsts():
        name = plain(inst.getName())
        lane = re.match(r"g_lane\[(\d+)\]\.", name)
        region = f"lane_{lane.group(1)}" if lane else "axil_regs" if name.startswith("u_axil_regs.") else None
        if region is None or region not in strips:
            continue
        if not (inst.getMaster().isBlock() or re.match(r"(SDF|DFF|ICG)", inst.getMaster().getName())):
            continue
        x0, y0, x1, y1 = strips[region]
        box = inst.getBBox()
        counted[region] += 1
        if box.xMin() < x0 - slack or box.xMax() > x1 + slack or box.yMin() < y0 - slack or box.yMax() > y1 + slack:
            outside[region] += 1
    for region in sorted(strips):
        check(counted[region] > 0 and outside[region] == 0,
              f"{region}: {counted[region]} named cells, {outside[region]} outside the strip by over {STRIP_TOLERANCE_UM} um")
    check_strip_density(block, {name: box for name, box in strips.items() if name.startswith("lane_")}, to_um)


def check_strip_density(block, strips, to_um):
    """Standard-cell area over the free area of each lane strip, fill left out."""
    halo = int(STRIP_TOLERANCE_UM / to_um)
    used, blocked = defaultdict(float), defaultdict(float)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER" or re.match(r"(FILLER|DECAP)", master.getName()):
            continue
        box = inst.getBBox()
        for name, (x0, y0, x1, y1) in strips.items():
            if master.isBlock():
                dx = min(box.xMax() + halo, x1) - max(box.xMin() - halo, x0)
                dy = min(box.yMax() + halo, y1) - max(box.yMin() - halo, y0)
                if dx > 0 and dy > 0:
                    blocked[name] += dx * dy
            elif x0 <= (box.xMin() + box.xMax()) // 2 < x1 and y0 <= (box.yMin() + box.yMax()) // 2 < y1:
                used[name] += box.getDX() * box.getDY()
    for name, (x0, y0, x1, y1) in sorted(strips.items()):
        free = (x1 - x0) * (y1 - y0) - blocked[name]
        density = 100.0 * used[name] / free if free > 0 else 100.0
        check(density <= STRIP_DENSITY, f"{name}: cell density {density:.1f}% (at most {STRIP_DENSITY}%)")


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

def clock_root(net):
    for _ in range(64):
        if net is None:
            return None
        terms = list(net.getBTerms())
        if terms:
            return terms[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()
                  and (not inst.getMaster().getName().startswith("ICG") or iterm.getMTerm().getName() == "CLK")]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


def next_stops(net):
    """SI pins and ports that net reaches through buffers, inverters and lockup latches."""
    stops, latched, queue, visited = [], False, [net], set()
    while queue:
        net = queue.pop()
        if net is None or net.getId() in visited:
            continue
        visited.add(net.getId())
        stops += [("port", term.getName()) for term in net.getBTerms() if term.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst, pin = iterm.getInst(), iterm.getMTerm().getName()
            master = inst.getMaster().getName()
            if master.startswith("SDF") and pin == "SI":
                stops.append(("flop", inst))
            elif re.match(r"(BUF|INV|HB|DLL)", master) and pin in ("A", "D"):
                latched = latched or master.startswith("DLL")
                queue += [out.getNet() for out in inst.getITerms() if out.isOutputSignal()]
    return stops, latched


def check_chains(block):
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
    seen, lengths, problems = set(), [], []
    for index in range(CHAINS):
        port = block.findBTerm(f"scan_in[{index}]")
        if port is None or port.getNet() is None:
            problems.append(f"scan_in[{index}] missing or open")
            continue
        net, length, previous_clock, last = port.getNet(), 0, None, None
        while True:
            stops, latched = next_stops(net)
            flops = [inst for kind, inst in stops if kind == "flop"]
            ports = [name for kind, name in stops if kind == "port" and name.startswith("scan_out")]
            if ports:
                if ports != [f"scan_out[{index}]"] or flops:
                    problems.append(f"chain {index} reaches {ports} after {length} flops")
                break
            if len(flops) != 1:
                problems.append(f"chain {index} reaches {len(flops)} scan inputs after {length} flops")
                break
            inst = flops[0]
            clock = clock_root(inst.findITerm("CLK").getNet())
            if previous_clock and clock != previous_clock and not latched:
                problems.append(f"chain {index} changes clock at {plain(inst.getName())} without a lockup latch")
            if inst.getName() in seen:
                problems.append(f"{plain(inst.getName())} is in two chains")
                break
            seen.add(inst.getName())
            previous_clock, last = clock, inst
            length += 1
            net = inst.findITerm("QN").getNet()
        lengths.append(length)
        if last is not None and SYNCHRONISER.match(plain(last.getName())):
            problems.append(f"chain {index} ends on synchroniser flop {plain(last.getName())}")
    check(len(lengths) == CHAINS and block.findBTerm(f"scan_in[{CHAINS}]") is None, f"{CHAINS} scan chains")
    check(not problems, "chains are straight, latched across clocks and end on no synchroniser"
          + (f" ({len(problems)} faults, first: {problems[0]})" if problems else ""))
    check(seen == scan_flops, f"every scan flop in a chain ({len(scan_flops - seen)} left out)")
    if lengths and min(lengths) > 0:
        spread = max(lengths) / min(lengths) - 1
        check(spread <= CHAIN_SPREAD, f"chain lengths {min(lengths)} to {max(lengths)} flops, within {100 * CHAIN_SPREAD:.0f}%")
    else:
        check(False, "every chain holds flops")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="replace a flow setting, to see the check fail on a bad one")
    parser.add_argument("--routed", action="store_true", help="hold utilisation to the routed target")
    parser.add_argument("--strip-density", type=float, help="densest lane strip allowed, in percent")
    args = parser.parse_args()
    if args.strip_density is not None:
        global STRIP_DENSITY
        STRIP_DENSITY = args.strip_density

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    settings = read_settings(args.config, args.set)
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    print(f"check_floorplan: {args.odb}, {len(macros)} macros")

    top_index = check_settings(settings, db.getTech())
    check_signal_layers(block, top_index)
    check_area(block, args.routed)
    check_keepouts(block, macros)
    check_pins(block)
    check_macros(block, macros)
    check_chains(block)

    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        sys.exit(1)
    print("check_floorplan: pass")


main()
