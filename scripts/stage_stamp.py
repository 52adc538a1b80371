# ============================================================================
# stage_stamp.py
# Content stamp of a flow stage's inputs and outputs
# ============================================================================

import argparse
import hashlib
import os
import sys


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stamp_lines(kind, paths):
    lines = []
    for path in paths:
        if not os.path.isfile(path):
            return None, f"{kind} {path} is missing"
        lines.append(f"{kind} {file_digest(path)} {path}")
    return lines, ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["check", "write"])
    parser.add_argument("stamp")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--values", nargs="*", default=[],
                        help="settings that the stage reads from make, as NAME=VALUE")
    args = parser.parse_args()

    inputs, problem = stamp_lines("input", args.inputs)
    if inputs is None:
        print(f"stage_stamp: {problem}")
        sys.exit(1)
    values = [f"value {value}" for value in args.values]

    # Check: the stage is up to date only when every input, setting and
    # output equals what the stamp recorded when the stage last ended.
    if args.action == "check":
        if not os.path.isfile(args.stamp):
            print(f"stage_stamp: no stamp {args.stamp}")
            sys.exit(1)
        outputs, problem = stamp_lines("output", args.outputs)
        if outputs is None:
            print(f"stage_stamp: {problem}")
            sys.exit(1)
        with open(args.stamp) as handle:
            recorded = handle.read().splitlines()
        current = inputs + values + outputs
        changed = sorted(set(recorded).symmetric_difference(current))
        if changed:
            for line in changed[:10]:
                print(f"stage_stamp: differs: {line}")
            sys.exit(1)
        print(f"stage_stamp: {args.stamp} matches {len(args.inputs)} inputs, "
              f"{len(args.values)} settings and {len(args.outputs)} outputs")
        return

    # Write, once the stage has ended
    outputs, problem = stamp_lines("output", args.outputs)
    if outputs is None:
        print(f"stage_stamp: {problem}")
        sys.exit(1)
    with open(args.stamp + ".part", "w") as handle:
        handle.write("\n".join(inputs + values + outputs) + "\n")
    os.replace(args.stamp + ".part", args.stamp)


if __name__ == "__main__":
    main()
