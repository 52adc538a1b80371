#!/usr/bin/env python3
# ============================================================================
# views_fault.py
# Views check run on a model with one arc moved
# ============================================================================

import argparse
import re
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="The views check must reject an edited setup arc")
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--pin", default="target_tlast")
    parser.add_argument("--shift", type=float, default=20.0, help="ps added to the arc")
    parser.add_argument("check", nargs=argparse.REMAINDER, help="-- the views_check_ports.py arguments but --views")
    arguments = parser.parse_args()
    check = [word for word in arguments.check if word != "--"]

    # Copy of the views with the SS model edited
    arguments.out.mkdir(parents=True, exist_ok=True)
    for view in arguments.views.glob("tulameen_lss*"):
        link = arguments.out / view.name
        if link.is_symlink() or link.exists():
            link.unlink()
        if view.name != "tulameen_lss_ss.lib":
            link.symlink_to(view.resolve())

    # Rise setup constraint of the pin to clk
    text = (arguments.views / "tulameen_lss_ss.lib").read_text()
    pattern = re.compile(
        r'(pin\("%s"\) \{.*?related_pin : "clk";\s*timing_type : setup_rising;\s*'
        r'rise_constraint\(scalar\) \{\s*values\(")([-0-9.]+)' % re.escape(arguments.pin), re.S)
    found = pattern.search(text)
    if not found:
        print(f"views_fault: no rise setup arc of {arguments.pin} to clk in the SS model")
        return 1
    before = float(found.group(2))
    after = before + arguments.shift
    text = text[:found.start(2)] + f"{after:.5f}" + text[found.end(2):]
    (arguments.out / "tulameen_lss_ss.lib").write_text(text)
    print(f"views_fault: SS setup of {arguments.pin} to clk rise, data rise, moved from {before:.3f} to {after:.3f} ps")

    # The check must fail on that arc and on no other
    result = subprocess.run([sys.executable, str(Path(__file__).with_name("views_check_ports.py")),
                             "--views", str(arguments.out), *check], capture_output=True, text=True)
    print(result.stdout, end="")
    print(result.stderr, end="", file=sys.stderr)
    expected = f"views-check: {arguments.pin} setup to clk rise, data rise: model"
    messages = [line for line in result.stdout.splitlines() if line.startswith("views-check: ")
                and "FAILED" not in line]
    if result.returncode == 1 and len(messages) == 1 and messages[0].startswith(expected) \
            and "outside the tolerance" in messages[0]:
        print("views_fault: the check rejected the edited arc, and only that arc")
        return 0
    print(f"views_fault: the check did not reject exactly the edited arc (exit {result.returncode})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
