#!/usr/bin/env python3
# ------------------------------------------------------------
# compare_parasitics.py
# Two SPEF files of one layout, net by net
# ------------------------------------------------------------

import argparse
import math
import re
import sys
import zlib

LENGTH_CLASSES = [(0.0, 10.0), (10.0, 50.0), (50.0, 200.0), (200.0, math.inf)]

CAP_UNITS = {"PF": 1e3, "FF": 1.0, "NF": 1e6}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3}


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# ------------------------------------------------------------
# Routed lengths from the DEF
# ------------------------------------------------------------

def via_layer(name, via_cuts):
    if name in via_cuts:
        return via_cuts[name]
    match = re.search(r"VIA(\d)(\d)", name, re.IGNORECASE)
    return f"V{match.group(1)}" if match else None


def read_def(path):
    """Per net: total length (um), length by metal, via count by cut layer."""
    nets = {}
    via_cuts = {}
    dbu = None
    section = None
    net = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                dbu = float(words[3])
            elif words[0] in ("VIAS", "NETS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "VIAS":
                if words[0] == "-":
                    current_via = words[1]
                for word in words:
                    if re.fullmatch(r"V\d", word):
                        via_cuts[current_via] = word
            elif section == "NETS":
                net = parse_def_net_line(words, net, nets, via_cuts)
    if dbu is None:
        raise InputError(f"{path}: no UNITS DISTANCE line, not a DEF")
    if not nets:
        raise InputError(f"{path}: no routed net in a NETS section")
    for record in nets.values():
        record["layers"] = {layer: length / dbu for layer, length in record["layers"].items()}
        record["length"] = sum(record["layers"].values())
    return nets


def parse_def_net_line(words, net, nets, via_cuts):
    if words[0] == "-":
        net = {"layers": {}, "vias": {}, "clock": False, "ndr": False}
        nets[plain(words[1])] = net
    if net is None:
        return None
    if "CLOCK" in words and "USE" in words:
        net["clock"] = True
    if "NONDEFAULTRULE" in words:
        net["ndr"] = True
    for start in [i for i, word in enumerate(words) if word in ("ROUTED", "NEW", "FIXED", "COVER")]:
        layer = words[start + 1]
        points = []
        i = start + 2
        while i < len(words) and words[i] not in ("NEW", ";", "+"):
            if words[i] == "(":
                x, y = words[i + 1], words[i + 2]
                last = points[-1] if points else (None, None)
                points.append((float(last[0] if x == "*" else x), float(last[1] if y == "*" else y)))
                i = words.index(")", i) + 1
            elif words[i] in ("RECT", "VIRTUAL"):
                i = words.index(")", i) + 1
            elif words[i] in ("MASK", "TAPERRULE", "STYLE"):
                i += 2
            elif words[i] == "TAPER":
                i += 1
            else:
                cut = via_layer(words[i], via_cuts)
                if cut:
                    net["vias"][cut] = net["vias"].get(cut, 0) + 1
                i += 1
        length = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))
        if length:
            net["layers"][layer] = net["layers"].get(layer, 0.0) + length
    return net


# ------------------------------------------------------------
# SPEF
# ------------------------------------------------------------

def read_spef(path, detailed):
    """Per net: total, coupling and grounded capacitance (fF), total resistance
    (ohm); the RC tree as well for the nets in detailed."""
    names = {}
    nets = {}
    cap_scale = None
    res_scale = None
    net = None
    part = None
    with open(path) as spef:
        first = spef.readline()
        if not first.startswith("*SPEF"):
            raise InputError(f"{path}: first line is not *SPEF")
        for number, line in enumerate(spef, 2):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            key = words[0]
            if key in ("*C_UNIT", "*R_UNIT"):
                units = CAP_UNITS if key == "*C_UNIT" else RES_UNITS
                if len(words) != 3 or words[2].upper() not in units:
                    raise InputError(f"{path}:{number}: unknown unit: {line.strip()}")
                scale = float(words[1]) * units[words[2].upper()]
                if key == "*C_UNIT":
                    cap_scale = scale
                else:
                    res_scale = scale
            elif key == "*NAME_MAP":
                part = "names"
            elif key in ("*PORTS", "*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE"):
                part = "header"
            elif key == "*D_NET":
                if cap_scale is None or res_scale is None:
                    raise InputError(f"{path}:{number}: *D_NET before *C_UNIT and *R_UNIT")
                if net is not None:
                    raise InputError(f"{path}:{number}: *D_NET inside a net, without its *END")
                name = expand(words[1], names)
                net = {"total": float(words[2]) * cap_scale, "ground": 0.0, "coupling": 0.0,
                       "resistance": 0.0, "keep": name in detailed}
                if net["keep"]:
                    net.update(pins=[], caps={}, edges=[])
                nets[name] = net
                part = None
            elif key in ("*CONN", "*CAP", "*RES"):
                part = key
            elif key == "*END":
                net = None
                part = None
            elif part == "names" and key.startswith("*") and len(words) == 2:
                names[key] = plain(words[1])
            elif net is not None and part == "*CONN" and key in ("*I", "*P") and len(words) >= 3:
                if net["keep"]:
                    pin = expand(words[1], names)
                    driver = (key == "*I" and words[2] == "O") or (key == "*P" and words[2] == "I")
                    net["pins"].append((pin, driver))
            elif net is not None and part == "*CONN" and key in ("*C", "*L", "*S", "*D"):
                continue
            elif net is not None and part == "*CAP" and len(words) in (3, 4):
                value = float(words[-1]) * cap_scale
                if len(words) == 3:
                    net["ground"] += value
                else:
                    net["coupling"] += value
                if net["keep"]:
                    # A coupling may name the other net's node first
                    node = expand(words[1], names)
                    if len(words) == 4 and not owned(node, name, net):
                        node = expand(words[2], names)
                    net["caps"][node] = net["caps"].get(node, 0.0) + value
            elif net is not None and part == "*RES" and len(words) == 4:
                value = float(words[3]) * res_scale
                net["resistance"] += value
                if net["keep"]:
                    net["edges"].append((expand(words[1], names), expand(words[2], names), value))
            elif part in ("names", "header") or net is None:
                continue
            else:
                raise InputError(f"{path}:{number}: unparsed line in a net: {line.strip()}")
    if net is not None:
        raise InputError(f"{path}: ends inside a net, without its *END")
    if not nets:
        raise InputError(f"{path}: no *D_NET section")
    return nets


def expand(token, names):
    if not token.startswith("*"):
        return plain(token)
    head, colon, tail = token.partition(":")
    if head not in names:
        raise InputError(f"name {head} is not in the name map")
    return names[head] + colon + tail


def owned(node, name, net):
    return node.startswith(name + ":") or node in (pin for pin, _ in net["pins"])


def elmore(net):
    """Largest Elmore delay (ps) from the driver to any other pin, with
    couplings taken to ground; None where the net has no driver or a pin is
    not reached."""
    drivers = [pin for pin, driver in net["pins"] if driver]
    loads = [pin for pin, driver in net["pins"] if not driver]
    if len(drivers) != 1 or not loads:
        return None
    neighbours = {}
    for a, b, ohms in net["edges"]:
        neighbours.setdefault(a, []).append((b, ohms))
        neighbours.setdefault(b, []).append((a, ohms))
    # A spanning tree from the driver; a mesh loses its extra resistors
    parent = {drivers[0]: (None, 0.0)}
    order = [drivers[0]]
    for node in order:
        for other, ohms in neighbours.get(node, []):
            if other not in parent:
                parent[other] = (node, ohms)
                order.append(other)
    if any(load not in parent for load in loads):
        return None
    downstream = {node: net["caps"].get(node, 0.0) for node in order}
    for node in reversed(order[1:]):
        downstream[parent[node][0]] += downstream[node]
    delay = {drivers[0]: 0.0}
    for node in order[1:]:
        above, ohms = parent[node]
        delay[node] = delay[above] + ohms * downstream[node]
    return max(delay[load] for load in loads) * 1e-3


# ------------------------------------------------------------
# Per-layer fit
# ------------------------------------------------------------

def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        if abs(rows[pivot][column]) < 1e-12:
            return None
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                rows[row] = [a - factor * b for a, b in zip(rows[row], rows[column])]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def layer_fit(lengths, spefs, names):
    """Least-squares ohms and fF per um of each metal and per via of each cut,
    over signal nets of default width."""
    columns = sorted({layer for name in names for layer in lengths[name]["layers"]})
    cuts = sorted({cut for name in names for cut in lengths[name]["vias"]})
    fits = []
    for spef in spefs:
        result = {}
        for quantity, terms in (("resistance", columns + cuts), ("total", columns)):
            size = len(terms)
            normal = [[0.0] * size for _ in range(size)]
            right = [0.0] * size
            for name in names:
                record = lengths[name]
                row = [record["layers"].get(term, 0.0) if term in columns else
                       float(record["vias"].get(term, 0)) for term in terms]
                value = spef[name][quantity]
                for i in range(size):
                    right[i] += row[i] * value
                    for j in range(size):
                        normal[i][j] += row[i] * row[j]
            solution = solve(normal, right)
            result[quantity] = dict(zip(terms, solution)) if solution else {}
        fits.append(result)
    return columns, cuts, fits


# ------------------------------------------------------------
# Report
# ------------------------------------------------------------

def ratio(candidate, reference):
    return candidate / reference if reference > 0 else None


def spread(values):
    values = sorted(value for value in values if value is not None)
    if not values:
        return "        -"
    mean = sum(values) / len(values)
    deviation = math.sqrt(sum((value - mean) ** 2 for value in values) / len(values))
    low = values[int(0.05 * (len(values) - 1))]
    high = values[int(0.95 * (len(values) - 1))]
    return f"{mean:6.3f} {deviation:6.3f} {low:6.3f}-{high:6.3f}"


def length_class(length):
    for low, high in LENGTH_CLASSES:
        if low <= length < high:
            return f"{low:.0f}-{high:.0f} um" if high < math.inf else f">{low:.0f} um"
    return "?"


def main():
    parser = argparse.ArgumentParser(description="Compare two SPEF files of one routed layout.")
    parser.add_argument("reference", help="SPEF taken as the reference (sign-off's)")
    parser.add_argument("candidate", help="SPEF compared with it (the flow's)")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for net lengths")
    parser.add_argument("--sample", type=int, default=2000, help="nets in the sample")
    parser.add_argument("--rows", type=int, default=12, help="sample nets printed")
    parser.add_argument("--long", type=int, default=8, help="longest nets timed by Elmore delay")
    args = parser.parse_args()

    try:
        lengths = read_def(args.def_file)
        routed = [name for name, record in lengths.items() if record["length"] > 0]
        longest = sorted(routed, key=lambda name: -lengths[name]["length"])[:args.long]
        reference = read_spef(args.reference, set(longest))
        candidate = read_spef(args.candidate, set(longest))
    except (OSError, InputError, ValueError, KeyError, IndexError) as error:
        print(f"compare_parasitics: error: {error}", file=sys.stderr)
        return 2

    common = [name for name in routed if name in reference and name in candidate]
    if not common:
        print("compare_parasitics: error: the two files and the DEF share no routed net", file=sys.stderr)
        return 2
    missing = len(routed) - len(common)

    # Sample by a hash of the name, so that both files and reruns agree
    ranked = sorted(common, key=lambda name: zlib.crc32(name.encode()))
    sample = ranked[:args.sample]

    print(f"reference  {args.reference}")
    print(f"candidate  {args.candidate}")
    print(f"routed nets {len(routed)}, in both files {len(common)}, missing from one {missing}, "
          f"sample {len(sample)}")
    print()

    # Sample table
    print("Sample nets (capacitance in fF, resistance in ohm; ref/cand)")
    print(f"{'net':40s} {'um':>7s} {'C ref':>7s} {'C cand':>7s} {'Cc ref':>7s} {'Cc cand':>7s} "
          f"{'R ref':>8s} {'R cand':>8s}")
    # Rows from each length class in turn
    shown = []
    for low, high in LENGTH_CLASSES:
        members = [name for name in sample if low <= lengths[name]["length"] < high]
        shown += members[:max(1, args.rows // len(LENGTH_CLASSES))]
    shown = sorted(shown[:args.rows], key=lambda name: lengths[name]["length"])
    for name in shown:
        r, c = reference[name], candidate[name]
        print(f"{name[-40:]:40s} {lengths[name]['length']:7.1f} {r['total']:7.3f} {c['total']:7.3f} "
              f"{r['coupling']:7.3f} {c['coupling']:7.3f} {r['resistance']:8.1f} {c['resistance']:8.1f}")
    print()

    # Ratios by length class
    print("Candidate over reference by length class: mean, deviation, 5th-95th percentile")
    print(f"{'class':12s} {'nets':>5s}  {'total capacitance':29s}  {'resistance':29s}  coupling share ref/cand")
    for low, high in LENGTH_CLASSES:
        members = [name for name in sample if low <= lengths[name]["length"] < high]
        if not members:
            continue
        cap = [ratio(candidate[n]["total"], reference[n]["total"]) for n in members]
        res = [ratio(candidate[n]["resistance"], reference[n]["resistance"]) for n in members]
        share_ref = sum(reference[n]["coupling"] for n in members) / max(sum(reference[n]["total"] for n in members), 1e-12)
        share_cand = sum(candidate[n]["coupling"] for n in members) / max(sum(candidate[n]["total"] for n in members), 1e-12)
        print(f"{length_class(low):12s} {len(members):5d}  {spread(cap):29s}  {spread(res):29s}  "
              f"{share_ref:5.2f} / {share_cand:5.2f}")
    cap_all = [ratio(candidate[n]["total"], reference[n]["total"]) for n in sample]
    res_all = [ratio(candidate[n]["resistance"], reference[n]["resistance"]) for n in sample]
    print(f"{'all':12s} {len(sample):5d}  {spread(cap_all):29s}  {spread(res_all):29s}")
    print()

    # Elmore delay of the longest nets
    print("Longest nets, Elmore delay from the driver to the farthest pin (ps)")
    print(f"{'net':40s} {'um':>7s} {'ref':>8s} {'cand':>8s} {'ratio':>6s}")
    for name in longest:
        if name not in reference or name not in candidate:
            print(f"{name[-40:]:40s} missing from one file")
            continue
        delay_ref, delay_cand = elmore(reference[name]), elmore(candidate[name])
        if delay_ref is None or delay_cand is None:
            print(f"{name[-40:]:40s} {lengths[name]['length']:7.1f}  no single driver or an open pin")
            continue
        print(f"{name[-40:]:40s} {lengths[name]['length']:7.1f} {delay_ref:8.2f} {delay_cand:8.2f} "
              f"{delay_cand / delay_ref if delay_ref else float('nan'):6.3f}")
    print()

    # Fitted values per metal and per via, over plain signal nets
    plain_nets = [n for n in common if not lengths[n]["clock"] and not lengths[n]["ndr"]]
    columns, cuts, fits = layer_fit(lengths, [reference, candidate], plain_nets)
    print(f"Least-squares fit over {len(plain_nets)} signal nets: ohm/um and fF/um by metal, ohm by via")
    print(f"{'layer':6s} {'R ref':>9s} {'R cand':>9s} {'C ref':>9s} {'C cand':>9s}")
    for term in columns + cuts:
        values = []
        for fit in fits:
            values.append(fit["resistance"].get(term))
        for fit in fits:
            values.append(fit["total"].get(term))
        print(f"{term:6s} " + " ".join(f"{value:9.4f}" if value is not None else f"{'-':>9s}" for value in values))
    return 0


if __name__ == "__main__":
    sys.exit(main())
