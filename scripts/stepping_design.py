#!/usr/bin/env python3
# ------------------------------------------------------------
# stepping_design.py
# B stepping design description from the A one
# ------------------------------------------------------------
"""Writes the design description of the B stepping: the A description with
the patched copy of the changed RTL file, and the bench told the stepping."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design_a")
    parser.add_argument("--patched", required=True, nargs="+",
                        help="RTL files of the A description that the patch changes")
    parser.add_argument("--tree", required=True, help="folder that holds the patched copy")
    parser.add_argument("--define", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        design = json.load(open(args.design_a))
    except (OSError, ValueError) as error:
        sys.exit(f"stepping_design: cannot read {args.design_a}: {error}")

    for key in ("files",):
        missing = [name for name in args.patched if name not in design[key]]
        if missing:
            sys.exit(f"stepping_design: {args.design_a} lists no {' '.join(missing)}")
        design[key] = [f"{args.tree}/{name}" if name in args.patched else name
                       for name in design[key]]
    bench = design.get("bench")
    if not bench:
        sys.exit(f"stepping_design: {args.design_a} has no bench")
    bench["files"] = [f"{args.tree}/{name}" if name in args.patched else name
                      for name in bench["files"]]
    bench["defines"] = sorted(set(bench.get("defines", []) + [args.define]))

    with open(args.output, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


if __name__ == "__main__":
    main()
