# ============================================================================
# unit_attribution.py
# Unit of every placed cell of a flat database
# ============================================================================

import collections
import re

UNITS = [
    ("lane 0", r"g_lane\[0\]", (66, 133, 244)),
    ("lane 1", r"g_lane\[1\]", (52, 168, 83)),
    ("lane 2", r"g_lane\[2\]", (0, 172, 193)),
    ("lane 3", r"g_lane\[3\]", (124, 179, 66)),
    ("forward model", r"u_forward", (251, 140, 0)),
    ("divider", r"u_divider", (229, 57, 53)),
    ("integrator", r"u_integrator", (142, 36, 170)),
    ("loader", r"u_loader", (121, 85, 72)),
    ("control", r"u_(sequencer|axil_regs|rst_sync|axil_rst_sync)", (255, 214, 0)),
]

NOT_ATTRIBUTED = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP_PRE", "ENDCAP_POST")


def unit_of(name):
    for index, (_, pattern, _) in enumerate(UNITS):
        if re.match(pattern, name):
            return index
    return None


# Flat synthesis keeps the unit name only on registers. Every other cell
# takes the majority unit of its nearest labelled neighbours on signal and
# clock nets, in passes outward from the registers, so a clock buffer takes
# the unit of its loads. Returns the cells, their unit indices (None for no
# unit), the count of named cells and the number of passes.
def attribute(block, placed_only=True):
    cells = []
    nets_of_cell = []
    cells_of_net = collections.defaultdict(list)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in NOT_ATTRIBUTED:
            continue
        if placed_only and not inst.isPlaced():
            continue
        index = len(cells)
        cells.append(inst)
        nets = set()
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and net.getSigType() not in ("POWER", "GROUND"):
                nets.add(net.getId())
        for net in nets:
            cells_of_net[net].append(index)
        nets_of_cell.append(list(nets))

    label = [unit_of(inst.getName().replace("\\", "")) for inst in cells]
    named = sum(unit is not None for unit in label)
    active = {net for index, unit in enumerate(label) if unit is not None for net in nets_of_cell[index]}
    passes = 0
    while active:
        votes = collections.defaultdict(collections.Counter)
        for net in active:
            members = cells_of_net[net]
            counts = collections.Counter(label[index] for index in members if label[index] is not None)
            for index in members:
                if label[index] is None:
                    votes[index].update(counts)
        for index, counts in votes.items():
            label[index] = counts.most_common(1)[0][0]
        active = {net for index in votes for net in nets_of_cell[index]}
        passes += 1
    return cells, label, named, passes
