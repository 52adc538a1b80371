#!/usr/bin/env python3
# ============================================================================
# loop_slack.py
# Worst setup slack into each lane's loop registers
# ============================================================================

# python3 scripts/loop_slack.py --odb DB [--sdc constraints/func.sdc] [--spef CORNER=FILE ...]
# Without parasitics files the wires are estimated from placement. --tree
# times a database with a built clock tree on propagated clocks.

import argparse
import glob
import os
import re
import subprocess
import sys
import tempfile

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
CORNERS = {"slow": "SS", "fast": "FF"}
RAMS = ("fakeram7_128x64", "fakeram_256x64", "fakeram_256x128")
LEFS = ("asap7_tech_1x_201209", "asap7sc7p5t_28_L_1x_220121a", "asap7sc7p5t_28_SL_1x_220121a",
        "asap7sc7p5t_28_R_1x_220121a") + RAMS


def corner_libs(stem):
    libs = []
    for flavour in ("LVT", "SLVT", "RVT"):
        libs += sorted(glob.glob(f"{PLATFORM}/lib/NLDM/asap7sc7p5t_*_{flavour}_{stem}_nldm_2*.lib*"))
    return libs + [f"{PLATFORM}/lib/NLDM/{ram}.lib" for ram in RAMS]


def script(odb, sdc, spef, corner, tree):
    lines = [f"read_lef {PLATFORM}/lef/{name}.lef" for name in LEFS]
    lines += [f"read_liberty {lib}" for lib in corner_libs(CORNERS[corner])]
    lines += [f"read_db {odb}", "set ::env(SIGNOFF_MODE) func"]

    # With the tree built, the SDC measures the port budgets from it.
    if tree:
        lines.append("set ::clock_tree_built 1")
    lines += [f"read_sdc {sdc}", "set_case_analysis 0 [get_ports scan_en]", f"source {PLATFORM}/setRC.tcl"]
    if tree:
        lines.append("set_propagated_clock [all_clocks]")
    lines.append(f"read_spef {spef}" if spef else "estimate_parasitics -placement")

    # Flattening escapes the brackets of g_lane[k], so lanes are found by glob.
    lines.append("""
# The mesh banks give the lane count, so a lane without loop registers fails.
set lanes [llength [get_cells -quiet "g_lane*u_mesh_bank.u_macro"]]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set cells [get_cells -quiet "g_lane?${lane}?.u_lane.u_update.loop_*"]
    if {[llength $cells] == 0} {
        puts "LOOP lane $lane registers 0 slack none"
        continue
    }
    set path [lindex [find_timing_paths -to $cells -path_delay max -group_path_count 1] 0]
    set worst [get_property $path slack]
    puts "LOOP lane $lane registers [llength $cells] slack $worst"
}
puts "LOOP lanes $lanes"
""")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tree", action="store_true", help="propagated clocks on a built tree")
    parser.add_argument("--report", help="also write the lines printed here to this file")
    args = parser.parse_args()
    spefs = dict(item.split("=", 1) for item in args.spef)

    failed = False
    lines = []
    for corner in CORNERS:
        with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as file:
            file.write(script(args.odb, args.sdc, spefs.get(corner), corner, args.tree))
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
                              file.name], capture_output=True, text=True)
        os.unlink(file.name)
        found = re.findall(r"^LOOP lane (\d+) registers (\d+) slack (\S+)$", run.stdout, re.M)
        lanes = re.search(r"^LOOP lanes (\d+)$", run.stdout, re.M)
        if run.returncode != 0 or lanes is None or int(lanes.group(1)) == 0:
            lines.append(f"loop_slack: {corner}: no lane loop registers read (openroad exit {run.returncode})")
            print(run.stdout[-2000:] + run.stderr[-2000:])
            failed = True
            continue
        for lane, registers, slack in found:
            if slack == "none":
                lines.append(f"{corner:5s} lane {lane}  no loop registers found")
                failed = True
                continue
            value = float(slack)
            state = "met" if value >= 0 else "VIOLATED"
            lines.append(f"{corner:5s} lane {lane}  {registers:>3s} loop registers  worst setup slack {value:8.2f} ps  {state}")
            failed |= value < 0
    lines.append("loop slack: " + ("FAIL" if failed else "pass") + f" ({args.odb})")
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as file:
            file.write("\n".join(lines) + "\n")
    sys.exit(1 if failed else 0)


main()
