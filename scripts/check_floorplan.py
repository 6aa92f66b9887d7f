#!/usr/bin/env python3
# ------------------------------------------------------------
# check_floorplan.py
# Floorplan and scan targets of a placed level
# ------------------------------------------------------------

"""Hold a placed DEF and the flow's settings to the floorplan targets.

Usage: check_floorplan.py [--units] [--self-test] LEVEL DEF LEF...

--units adds the top's link stages (crossbar and resolver response
registers) and its longest routed link; --self-test moves them and must miss.
"""

import re
import sys
from pathlib import Path

# ------------------------------------------------------------
# Targets
# ------------------------------------------------------------

TARGETS = {
    "fpi_slice": {
        "top_layer": "M6",
        "supply_pin_layer": "M6",
        "utilization_pct": (55.0, 70.0),
        "macro": "fakeram_256x64",
        "macro_count": 16,
        "orientations": {"R0", "MY"},
        "halo_um": 1.0,
        "north": ["req_*", "kick_*", "rsp_*"],
        "south_middle": ["clk"],
        "scan_chains": 2,
    },
    "fpi_top": {
        "top_layer": "M7",
        "supply_pin_layer": "M7",
        "macro": "fpi_slice",
        "macro_count": 8,
        "max_channel_um": 12.0,
        "west": ["s_axis_*", "m_axis_*"],
        "south": ["apb_*"],
        "south_west_corner": ["clk"],
        "scan_chains": 17,
        # Synthesis flattens the top, so only the registers keep their unit's
        # name, and the boxes are those of the registers
        "link_units": {
            "crossbar": "u_crossbar.",
            "resolver responses": "u_resolver.response",
        },
        "link_pins": ["req_*", "kick_*", "rsp_*"],
        "link_pin_x_um": (198.0, 783.0),
        "longest_link_um": 650.0,
        # One repeater gap of the straight links on top_route_18 (median 28
        # to 38 um), so a register this far out adds about one stage
        "link_place_tolerance_um": 40.0,
        # Straight links of the north row on top_route_18 route within 12% of
        # their Manhattan length on 90% of their bits, so 15% is allowed
        "link_route_tolerance": 0.15,
    },
}

# Buffers and inverters of the kit, clock inverters (CKINVDC) and hold
# buffers (HB) among them: the repeaters that a channel may hold
REPEATER = re.compile(r"(BUF|INV|HB|CKINVDC)")

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
TOLERANCE = 0.3
misses = []


def report(name, value, passed, target=""):
    mark = "ok" if passed else "MISS"
    print(f"{name:<34} {value:<24} {target:<22} {mark}")
    if not passed:
        misses.append(name)


# ------------------------------------------------------------
# Readers
# ------------------------------------------------------------

def read_lef(paths):
    sizes = {}
    classes = {}
    directions = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pin = None
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[(macro, pin)] = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS" and macro not in classes:
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, classes, directions


def section_of(pattern, text, name):
    match = re.search(pattern, text, re.M | re.S)
    if match is None:
        raise ValueError(f"no {name} in the DEF")
    return match


def read_def(path):
    text = Path(path).read_text()
    design = {}
    units = int(section_of(r"UNITS DISTANCE MICRONS (\d+)", text, "units").group(1))

    def um(value):
        return int(value) / units

    die = section_of(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, "die area")
    design["die"] = tuple(um(v) for v in die.groups())

    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                      text, re.M)
    if not rows:
        raise ValueError("no rows")
    x_low = min(um(r[1]) for r in rows)
    y_low = min(um(r[2]) for r in rows)
    x_high = max(um(r[1]) + int(r[3]) * um(r[5]) for r in rows)
    y_high = max(um(r[2]) for r in rows)
    row_height = min(abs(um(a[2]) - um(b[2])) for a, b in zip(rows, rows[1:])
                     if a[2] != b[2])
    design["core"] = (x_low, y_low, x_high, y_high + row_height)
    design["row_height"] = row_height

    section = section_of(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, "components").group(1)
    components = []
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);\s*$", section, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place is None:
            raise ValueError(f"component {name} is not placed")
        components.append({
            "name": name, "master": master, "status": place.group(1),
            "x": um(place.group(2)), "y": um(place.group(3)),
            "orient": DEF_ORIENT[place.group(4)],
        })
    design["components"] = components

    section = section_of(r"^PINS \d+ ;(.*?)^END PINS", text, "pins").group(1)
    pins = {}
    for block in re.split(r"\n\s*- ", section)[1:]:
        name = block.split()[0]
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", block)
        special = "+ SPECIAL" in block or "USE POWER" in block or "USE GROUND" in block
        if layer is None or place is None:
            raise ValueError(f"pin {name} has no shape or place")
        pins[name] = {"layer": layer.group(1), "x": um(place.group(1)),
                      "y": um(place.group(2)), "supply": special}
    design["pins"] = pins

    section = section_of(r"^NETS \d+ ;(.*?)^END NETS", text, "nets")
    nets = {}
    routes = {}
    for block in re.split(r"\n\s*- ", section.group(1))[1:]:
        name = block.split()[0]
        head, _, route = block.partition("+ ROUTED")
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", head.split("+", 1)[0])
        if route:
            routes[name] = route
    design["nets"] = nets
    design["routes"] = routes
    design["units"] = units

    design["soft_blockages"] = [tuple(um(v) for v in box) for box in re.findall(
        r"- PLACEMENT \+ SOFT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
    return design


def read_settings(level):
    settings = {}
    text = Path(f"flow/{level}/setup.tcl").read_text()
    for name in ("signal_layers", "clock_layers", "grid_pin_layer", "macro_halo_x",
                 "scan_chains"):
        match = re.search(rf"^set {name}\s+(\S+)", text, re.M)
        if match is None:
            raise ValueError(f"flow/{level}/setup.tcl sets no {name}")
        settings[name] = match.group(1)
    return settings


DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
              "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def core_box(design, sizes):
    """Rows, widened by the macros that stand flush with the core edge."""
    x0, y0, x1, y1 = design["core"]
    for component in design["components"]:
        if sizes[component["master"]][1] > 10 * design["row_height"]:
            bx0, by0, bx1, by1 = box(component, sizes)
            x0, y0, x1, y1 = min(x0, bx0), min(y0, by0), max(x1, bx1), max(y1, by1)
    return x0, y0, x1, y1


def box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def matches(name, patterns):
    return any(re.fullmatch(p.replace("*", ".*"), re.sub(r"\[\d+\]$", "", name))
               for p in patterns)


def wire_length(design, net):
    """Routed length of a net in um, vias and patches left out."""
    if net not in design["routes"]:
        raise ValueError(f"net {net} is not routed")
    total = 0
    for part in design["routes"][net].split(" NEW "):
        previous = None
        for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", part):
            if previous is None:
                if "*" in (x, y):
                    raise ValueError(f"net {net} has a route starting at ( {x} {y} )")
                previous = (int(x), int(y))
                continue
            point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            total += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
    return total / design["units"]


# ------------------------------------------------------------
# Checks
# ------------------------------------------------------------

def check_layers(level, target, settings, design):
    top = target["top_layer"]
    for key in ("signal_layers", "clock_layers"):
        highest = settings[key].split("-")[-1]
        report(f"{key} top", highest,
               LAYERS.index(highest) <= LAYERS.index(top), f"<= {top}")
    report("supply pin layer", settings["grid_pin_layer"],
           settings["grid_pin_layer"] == target["supply_pin_layer"], target["supply_pin_layer"])
    signal_pins = [p for p in design["pins"].values() if not p["supply"]]
    highest = max((p["layer"] for p in signal_pins), key=LAYERS.index)
    report("highest signal pin layer", highest,
           LAYERS.index(highest) <= LAYERS.index(top), f"<= {top}")


def check_utilization(target, design, sizes, classes):
    core = core_box(design, sizes)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    macro_area = 0.0
    for component in design["components"]:
        width, height = sizes[component["master"]]
        kind = classes.get(component["master"], "")
        if kind.startswith("BLOCK"):
            macro_area += width * height
        elif kind != "CORE SPACER":
            # Fillers of the routed level hold no logic
            cell_area += width * height
    utilization = 100.0 * cell_area / (core_area - macro_area)
    low, high = target["utilization_pct"]
    report("utilization", f"{utilization:.1f}%", low <= utilization <= high,
           f"{low:.0f} to {high:.0f}%")


def check_slice_macros(target, design, sizes, settings):
    core = core_box(design, sizes)
    macros = [c for c in design["components"] if c["master"] == target["macro"]]
    report("SRAM count", len(macros), len(macros) == target["macro_count"],
           str(target["macro_count"]))
    boxes = {m["name"]: box(m, sizes) for m in macros}
    wrong = [m["name"] for m in macros if m["orient"] not in target["orientations"]]
    report("SRAM orientation R0 or MY", f"{len(wrong)} wrong", not wrong, "0 wrong")

    # The pin edge faces a channel; the back edge abuts a macro or the core edge
    facing = 0
    flush = 0
    for macro in macros:
        x0, y0, x1, y1 = boxes[macro["name"]]
        pin_x, back_x = (x0, x1) if macro["orient"] in ("R0", "MX") else (x1, x0)
        neighbours = [b for n, b in boxes.items() if n != macro["name"]
                      and b[1] < y1 - TOLERANCE and b[3] > y0 + TOLERANCE]
        if all(abs(b[0] - pin_x) > TOLERANCE and abs(b[2] - pin_x) > TOLERANCE
               for b in neighbours) and abs(pin_x - core[0]) > TOLERANCE \
                and abs(pin_x - core[2]) > TOLERANCE:
            facing += 1
        # A back edge with no macro behind it (beside the slice control) is free
        behind = [b for b in neighbours
                  if (b[0] >= x1 - TOLERANCE if back_x == x1 else b[2] <= x0 + TOLERANCE)]
        back_ok = abs(back_x - core[0]) <= TOLERANCE or abs(back_x - core[2]) <= TOLERANCE \
            or not behind \
            or any(abs(b[0] - back_x) <= TOLERANCE or abs(b[2] - back_x) <= TOLERANCE
                   for b in behind)
        vertical_ok = (abs(y0 - core[1]) <= design["row_height"]
                       or abs(y1 - core[3]) <= design["row_height"]
                       or any(abs(b[3] - y0) <= TOLERANCE or abs(b[1] - y1) <= TOLERANCE
                              for n, b in boxes.items() if n != macro["name"]))
        if back_ok and vertical_ok:
            flush += 1
    report("SRAM pin edges facing a channel", f"{facing} of {len(macros)}",
           facing == len(macros), "all")
    report("SRAMs abutting or flush", f"{flush} of {len(macros)}", flush == len(macros), "all")

    # Channel widths between facing pin edges
    edges = sorted({round(b[0], 3) for b in boxes.values()} | {round(b[2], 3) for b in boxes.values()})
    gaps = [b - a for a, b in zip(edges, edges[1:]) if b - a > TOLERANCE]
    gaps = [g for g in gaps if g < sizes[target["macro"]][0] - TOLERANCE or g > sizes[target["macro"]][0] + TOLERANCE]
    report("bank channels", " ".join(f"{g:.2f}" for g in gaps) + " um", len(gaps) == 3, "3 channels")

    # Keep-out beside each pin edge
    halo = float(settings["macro_halo_x"])
    intruders = 0
    for component in design["components"]:
        if component["master"] == target["macro"]:
            continue
        x0, y0, x1, y1 = box(component, sizes)
        for macro in macros:
            mx0, my0, mx1, my1 = boxes[macro["name"]]
            if y0 >= my1 or y1 <= my0:
                continue
            if x0 < mx1 + halo - 1e-6 and x1 > mx0 - halo + 1e-6:
                intruders += 1
                break
    report("cells inside SRAM keep-outs", intruders, intruders == 0, f"0 within {halo} um")


def check_top_macros(target, design, sizes, classes):
    die = design["die"]
    middle = (die[1] + die[3]) / 2
    slices = [c for c in design["components"] if c["master"] == target["macro"]]
    report("slice count", len(slices), len(slices) == target["macro_count"],
           str(target["macro_count"]))
    wrong = []
    for component in slices:
        north = component["y"] > middle
        expected = "R0" if north else "MX"
        if component["orient"] != expected:
            wrong.append(component["name"])
    report("slice orientation N R0, S MX", f"{len(wrong)} wrong", not wrong, "0 wrong")

    boxes = sorted((box(c, sizes) for c in slices), key=lambda b: (b[1], b[0]))
    channels = []
    for row in (boxes[:4], boxes[4:]):
        row = sorted(row)
        channels += [b[0] - a[2] for a, b in zip(row, row[1:])]
    central = boxes[4][1] - boxes[0][3]
    widest = max(channels + [central])
    report("channels between slices", f"max {widest:.2f} um", widest <= target["max_channel_um"] + 1e-6,
           f"<= {target['max_channel_um']} um")

    # Only buffers, inverters, taps, fillers and decoupling cells inside the
    # soft blockages; the last three by their LEF class
    intruders = 0
    for component in design["components"]:
        if component["master"] == target["macro"]:
            continue
        if REPEATER.match(component["master"]):
            continue
        if classes.get(component["master"], "") in ("CORE SPACER", "CORE WELLTAP"):
            continue
        x0, y0, x1, y1 = box(component, sizes)
        for bx0, by0, bx1, by1 in design["soft_blockages"]:
            if x0 < bx1 and x1 > bx0 and y0 < by1 and y1 > by0:
                intruders += 1
                if intruders <= 10:
                    print(f"  in a keep-out: {component['name']} ({component['master']}) "
                          f"at {x0:.2f} {y0:.2f}")
                break
    report("logic inside channel keep-outs", intruders, intruders == 0, "0")


def link_stage_region(target, design, sizes):
    """The band under the south row, narrowed to the x range from which a
    register at the band's upper edge reaches every link pin within the
    longest link."""
    slices = [box(c, sizes) for c in design["components"] if c["master"] == target["macro"]]
    middle = (design["die"][1] + design["die"][3]) / 2
    band_top = min(b[1] for b in slices if b[1] < middle)
    north_pins = max(b[3] for b in slices)
    reach = target["longest_link_um"] - (north_pins - band_top)
    west, east = target["link_pin_x_um"]
    return east - reach, design["die"][1], west + reach, band_top


def check_link_stages(target, design, sizes, self_test):
    x0, y0, x1, y1 = link_stage_region(target, design, sizes)
    tolerance = target["link_place_tolerance_um"]
    print(f"{'link stage region':<34} x {x0 - tolerance:.1f} to {x1 + tolerance:.1f} um, "
          f"y {y0:.1f} to {y1:.1f} um ({x0:.1f} to {x1:.1f} um +- {tolerance:.0f} um)")
    for unit, prefix in target["link_units"].items():
        cells = [c for c in design["components"] if c["name"].startswith(prefix)]
        if not cells:
            raise ValueError(f"no cells of the {unit} ({prefix}*)")
        boxes = {c["name"]: box(c, sizes) for c in cells}

        # Self-test: the unit moves into the west column
        if self_test:
            boxes = {n: (b[0] - 300.0, b[1], b[2] - 300.0, b[3]) for n, b in boxes.items()}
        beyond = {n: max(x0 - tolerance - b[0], b[2] - x1 - tolerance, y0 - b[1], b[3] - y1)
                  for n, b in boxes.items()}
        outside = {n: boxes[n] for n, excess in beyond.items() if excess > 0.0}
        bx0 = min(b[0] for b in boxes.values())
        by0 = min(b[1] for b in boxes.values())
        bx1 = max(b[2] for b in boxes.values())
        by1 = max(b[3] for b in boxes.values())
        report(f"{unit} box", f"x {bx0:.1f} to {bx1:.1f} y {by0:.1f} to {by1:.1f}", not outside,
               "inside the region")
        print(f"  {len(outside)} of {len(cells)} cells outside")
        for name in sorted(outside, key=beyond.get, reverse=True)[:5]:
            print(f"  outside: {name.replace(chr(92), '')} at {outside[name][0]:.2f} "
                  f"{outside[name][1]:.2f}, {beyond[name]:.1f} um out")


def check_longest_link(target, design, directions, self_test):
    masters = {c["name"]: c["master"] for c in design["components"]}
    net_of = {}
    for net, pins in design["nets"].items():
        for pin in pins:
            net_of[pin] = net

    def is_repeater(instance):
        return instance != "PIN" and REPEATER.match(masters[instance]) is not None

    def driven(net, depth=0):
        """Nets from a slice output through repeaters to each logic load."""
        if depth > 100:
            raise ValueError(f"repeater chain through {net} does not end")
        paths = []
        for instance, pin in design["nets"][net]:
            if instance == "PIN" or masters.get(instance) == target["macro"] or pin in OUTPUT_PINS:
                continue
            if is_repeater(instance) and pin == "A":
                paths += [[net] + rest for rest in driven(net_of[(instance, "Y")], depth + 1)]
            else:
                paths.append([net])
        return paths

    def driving(net, depth=0):
        """Nets from the logic that drives a slice input, through repeaters."""
        if depth > 100:
            raise ValueError(f"repeater chain through {net} does not end")
        drivers = [(i, p) for i, p in design["nets"][net]
                   if i != "PIN" and masters.get(i) != target["macro"] and p in OUTPUT_PINS]
        if len(drivers) != 1:
            raise ValueError(f"net {net} has {len(drivers)} drivers")
        instance = drivers[0][0]
        if is_repeater(instance):
            return [net] + driving(net_of[(instance, "A")], depth + 1)
        return [net]

    # A link runs from the slice pin through repeaters to the first logic cell.
    # A net that fans out is counted whole, so a branched link reads long.
    lengths = {}
    unloaded = 0
    for component in design["components"]:
        if component["master"] != target["macro"]:
            continue
        for (macro, pin), direction in directions.items():
            if macro != target["macro"] or not matches(pin, target["link_pins"]):
                continue
            net = net_of.get((component["name"], pin))
            if net is None:
                raise ValueError(f"{component['name']}/{pin} is on no net")
            if direction == "OUTPUT":
                paths = driven(net)
                if not paths:
                    unloaded += 1
                    continue
            else:
                paths = [driving(net)]
            lengths[f"{component['name']}/{pin}"] = max(
                sum(wire_length(design, n) for n in path) for path in paths)
    if not lengths:
        raise ValueError("no slice link pins")

    bound = target["longest_link_um"] * (1.0 + target["link_route_tolerance"])
    if self_test:
        bound /= 4.0
    longest = max(lengths, key=lengths.get)
    print(f"{'link pins measured':<34} {len(lengths)}, {unloaded} with no load")
    report("longest link, routed", f"{lengths[longest]:.1f} um", lengths[longest] <= bound,
           f"<= {bound:.1f} um")
    print(f"  longest: {longest}")
    over = sorted((n for n in lengths if lengths[n] > bound), key=lengths.get, reverse=True)
    by_slice = {}
    for name in over:
        by_slice[name.split("/")[0]] = by_slice.get(name.split("/")[0], 0) + 1
    print(f"  {len(over)} links over the bound: "
          + (", ".join(f"{n} {c}" for n, c in sorted(by_slice.items())) or "none"))
    for name in over[:5]:
        print(f"  over: {name} {lengths[name]:.1f} um")


def check_pins(target, design):
    die = design["die"]
    sides = {
        "north": lambda p: abs(p["y"] - die[3]) <= TOLERANCE,
        "south": lambda p: abs(p["y"] - die[1]) <= TOLERANCE,
        "west": lambda p: abs(p["x"] - die[0]) <= TOLERANCE,
    }
    for side in ("north", "south", "west"):
        if side not in target:
            continue
        chosen = {n: p for n, p in design["pins"].items() if matches(n, target[side])}
        wrong = [n for n, p in chosen.items() if not sides[side](p)]
        report(f"pins on {side} edge", f"{len(chosen) - len(wrong)} of {len(chosen)}",
               chosen and not wrong, "all")
    for name in target.get("south_middle", []):
        pin = design["pins"][name]
        centre = (die[0] + die[2]) / 2
        report(f"{name} in middle of south edge", f"x {pin['x']:.2f} y {pin['y']:.2f}",
               sides["south"](pin) and abs(pin["x"] - centre) <= 2.0, f"x {centre:.2f} +- 2")
    for name in target.get("south_west_corner", []):
        pin = design["pins"][name]
        report(f"{name} at south-west corner", f"x {pin['x']:.2f} y {pin['y']:.2f}",
               (sides["south"](pin) and pin["x"] <= 10.0) or (sides["west"](pin) and pin["y"] <= 10.0),
               "within 10 um")


def check_scan(target, design):
    flops = [c for c in design["components"] if c["master"].startswith(("DFFHQN", "SDFH"))]
    scan = [c for c in flops if c["master"].startswith("SDFH")]
    plain = [c["name"] for c in flops if not c["master"].startswith("SDFH")]
    print(f"{'scan flops':<34} {len(scan)} of {len(flops)}")
    for name in plain:
        print(f"  not on a chain: {name}")
    report("plain flops outside reset stages", len([n for n in plain if "reset_sync" not in n]),
           all("reset_sync" in n for n in plain), "0")

    # Each scan output is driven by a scan flop, through buffers at most
    masters = {c["name"]: c["master"] for c in design["components"]}
    net_of = {}
    for net, pins in design["nets"].items():
        for pin in pins:
            net_of[pin] = net
    stitched = 0
    for chain in range(target["scan_chains"]):
        net = net_of.get(("PIN", f"scan_out[{chain}]"))
        for _ in range(20):
            if net is None:
                break
            drivers = [(i, p) for i, p in design["nets"][net]
                       if p in ("QN", "Y") and i != "PIN"]
            if any(p == "QN" and masters.get(i, "").startswith("SDFH") for i, p in drivers):
                stitched += 1
                break
            buffers = [i for i, p in drivers if REPEATER.match(masters.get(i, ""))]
            net = net_of.get((buffers[0], "A")) if buffers else None
    report("scan_out ports on a chain", f"{stitched} of {target['scan_chains']}",
           stitched == target["scan_chains"], "all")


def main():
    arguments = sys.argv[1:]
    self_test = "--self-test" in arguments
    if self_test:
        arguments.remove("--self-test")
    units = self_test or "--units" in arguments
    if "--units" in arguments:
        arguments.remove("--units")
    if len(arguments) < 3 or arguments[0] not in TARGETS:
        print(__doc__)
        return 2
    level, def_path, lef_paths = arguments[0], arguments[1], arguments[2:]
    target = TARGETS[level]
    if self_test and "link_units" not in target:
        print(f"no self-test for {level}")
        return 2
    try:
        sizes, classes, directions = read_lef(lef_paths)
        design = read_def(def_path)
        settings = read_settings(level)
        missing = {c["master"] for c in design["components"]} - sizes.keys()
        if missing:
            raise ValueError(f"no LEF size for {sorted(missing)[:5]}")
    except (OSError, ValueError, AttributeError, KeyError) as error:
        print(f"cannot read the design: {error}")
        return 2

    print(f"{level}: {def_path}")
    if self_test:
        print(f"{'self-test':<34} link stages moved 300 um west, link bound cut to a quarter")
    check_layers(level, target, settings, design)
    if level == "fpi_slice":
        check_utilization(target, design, sizes, classes)
        check_slice_macros(target, design, sizes, settings)
    else:
        check_top_macros(target, design, sizes, classes)
    if level != "fpi_slice" and units:
        try:
            check_link_stages(target, design, sizes, self_test)
            check_longest_link(target, design, directions, self_test)
        except (ValueError, KeyError) as error:
            print(f"cannot read the link stages: {error}")
            return 2
    check_pins(target, design)
    check_scan(target, design)

    if misses:
        print(f"{len(misses)} missed: {', '.join(misses)}")
        return 1
    print("all targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
