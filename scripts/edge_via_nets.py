#!/usr/bin/env python3
# ------------------------------------------------------------
# edge_via_nets.py
# Nets whose routed vias crowd a hardened block's edge
# ------------------------------------------------------------

import argparse
import re
import sys

COMPONENT = re.compile(r"\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
NET = re.compile(r"\s*- (\S+)")
VIA = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def block_size(lef_paths, master):
    for path in lef_paths:
        with open(path) as lef:
            inside = False
            for line in lef:
                words = line.split()
                if words[:2] == ["MACRO", master]:
                    inside = True
                elif inside and words[:1] == ["SIZE"]:
                    return float(words[1]), float(words[3])
    raise ValueError(f"no SIZE for {master} in the LEF files")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("--master", required=True)
    parser.add_argument("--band", type=float, required=True, help="um outside the block's edge")
    parser.add_argument("--vias", required=True, help="via names, comma separated")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    width, height = block_size(args.lef, args.master)
    vias = set(args.vias.split(","))
    units = None
    edges = []
    nets = set()
    section = None
    current = None
    with open(args.def_path) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith(("COMPONENTS", "NETS")):
                section = line.split()[0]
                continue
            elif line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match and match.group(2) == args.master:
                    x, y = int(match.group(3)), int(match.group(4))
                    w = round(width * units)
                    h = round(height * units)
                    if match.group(5) in ("E", "W", "FE", "FW"):
                        w, h = h, w
                    band = round(args.band * units)
                    edges.append((x, x + w, y - band, y))
                    edges.append((x, x + w, y + h, y + h + band))
            elif section == "NETS":
                match = NET.match(line)
                if match:
                    current = match.group(1)
                for x, y, name in VIA.findall(line):
                    if name not in vias:
                        continue
                    x, y = int(x), int(y)
                    if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, x1, y0, y1 in edges):
                        nets.add(current)
    if units is None or not edges:
        print(f"no {args.master} instance or units in {args.def_path}", file=sys.stderr)
        return 2
    for name in sorted(nets):
        print(name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
