#!/usr/bin/env python3
# ------------------------------------------------------------
# eco_cone.py
# Fan-in cones of changed registers, as a patch
# ------------------------------------------------------------
"""Writes the fan-in cones of the named registers and kept nets of a flat
netlist as Tcl lists, for the ECO stage to build into a routed database.

A cone stops at register outputs, ports and kept nets, which the database
already holds under the same names."""

import argparse
import fnmatch
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
CLOCK_PINS = {"CLK"}

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", re.M)
KEYWORDS = {"module", "input", "output", "wire", "assign", "endmodule"}


def fail(message):
    print(f"eco_cone: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def register_name(cell_name):
    return re.sub(r"\$_\w+_$", "", cell_name)


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if "endmodule" not in text:
        fail(f"{path} holds no complete module")

    ports = set()
    for _, bus, names in PORT.findall(text):
        for name in names.split(","):
            name = plain(name.strip())
            if bus:
                high, low = (int(v) for v in re.findall(r"\d+", bus))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{name}[{bit}]")
            else:
                ports.add(name)

    cells = {}
    for master, name, body in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        pins = {pin: plain(net) for pin, net in PIN.findall(body)}
        if not pins:
            fail(f"cell {name} has no pins that could be read")
        cells[plain(name)] = (master, pins)
    if not cells:
        fail(f"no cells found in {path}")
    if re.search(r"^\s*assign\s", text, re.M):
        fail(f"{path} holds assign statements, which this reader does not follow")
    return ports, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--registers", required=True,
                        help="pattern of the changed registers' cell names")
    parser.add_argument("--nets", default="",
                        help="pattern of kept nets whose drivers change")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    ports, cells = read_netlist(args.netlist)

    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                if net in driver:
                    fail(f"net {net} has two drivers")
                driver[net] = (name, pin)

    registers = sorted(name for name, (master, pins) in cells.items()
                       if fnmatch.fnmatchcase(name, args.registers) and "D" in pins)
    if not registers:
        fail(f"no register fits {args.registers}")
    kept = sorted(net for net in driver
                  if args.nets and fnmatch.fnmatchcase(net, args.nets))
    if args.nets and not kept:
        fail(f"no net fits {args.nets}")
    kept_set = set(kept)

    # Each net of a cone is named by where the database finds it
    def reference(net):
        if net in kept_set:
            return f"net {net}"
        if net in ports:
            return f"port {net}"
        if net not in driver:
            fail(f"net {net} has no driver")
        cell, pin = driver[net]
        master, pins = cells[cell]
        if "CLK" in pins and pin in ("QN", "Q"):
            return f"register {register_name(cell)} {pin}"
        return None

    cone = []
    seen = set()
    internal = {}

    def visit(net):
        if reference(net) is not None or net in internal:
            return
        cell, _ = driver[net]
        internal[net] = f"{args.prefix}net_{len(internal)}"
        if cell in seen:
            return
        seen.add(cell)
        master, pins = cells[cell]
        for pin, source in pins.items():
            if pin not in OUTPUT_PINS and pin not in CLOCK_PINS:
                visit(source)
        cone.append(cell)

    starts = [cells[name][1]["D"] for name in registers] + kept
    for net in starts:
        if net in kept_set:
            cell, _ = driver[net]
            if cell not in seen:
                seen.add(cell)
                for pin, source in cells[cell][1].items():
                    if pin not in OUTPUT_PINS and pin not in CLOCK_PINS:
                        visit(source)
                cone.append(cell)
        else:
            visit(net)

    def name_of(net):
        ref = reference(net)
        if ref is not None:
            return "{" + ref + "}"
        if net not in internal:
            internal[net] = f"{args.prefix}net_{len(internal)}"
        return "{internal " + internal[net] + "}"

    lines = [f"# generated by scripts/eco_cone.py from {args.netlist}",
             f"# registers {args.registers}, kept nets {args.nets or 'none'}",
             "set eco_registers {"]
    for name in registers:
        master, pins = cells[name]
        lines.append(f"  {{{{{register_name(name)}}} {{{name}}} {master} {name_of(pins['D'])}}}")
    lines.append("}")
    lines.append("set eco_cells {")
    for index, cell in enumerate(cone):
        master, pins = cells[cell]
        pairs = " ".join(f"{pin} {name_of(net)}" for pin, net in sorted(pins.items()))
        lines.append(f"  {{{args.prefix}cell_{index} {master} {{{pairs}}}}}")
    lines.append("}")
    lines.append("set eco_kept_nets {")
    for net in kept:
        lines.append(f"  {{{net}}}")
    lines.append("}")
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"eco_cone: {len(registers)} registers, {len(cone)} cells, "
          f"{len(kept)} kept nets, {len(internal)} internal nets")


if __name__ == "__main__":
    main()
