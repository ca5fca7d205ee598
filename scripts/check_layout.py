#!/usr/bin/env python3
"""Hold the placed design and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

# Targets of the specification
START_UTILIZATION = 46.0
UTILIZATION_TOLERANCE = 1.0
SCAN_CHAINS = 8
CHAIN_BALANCE = 0.05
SIGNAL_LAYERS = ("met1", "met5")
SUPPLY_STRAP_LAYERS = {"met4", "met5"}
SUPPLY_RAIL_LAYER = "met1"

WINDOW_MASTER = "sky130_sram_1kbyte_1rw1r_32x256_8"
VECTOR_MASTER = "sky130_sram_2kbyte_1rw1r_32x512_8"
FRAMES = ("prev", "cur", "next")
PIN_SIDES = (
    (r"fill_", "north"),
    (r"vec_", "west"),
    (r"rec_", "east"),
    (r"csr_|core_clk$|cfg_clk$|core_rst_n$|cfg_rst_n$|scan_", "south"),
)
DEF_ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                    "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}
BUFFER = re.compile(r"__(buf|clkbuf|dlygate\w*|dlymetal\w*)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv)_\d+$")
AND2 = re.compile(r"__and2_\d+$")
# Spare clusters (doc floorplan, "Spare cells"): the mix of one cluster,
# and the share of the logic cells that the spares may take
SPARE = re.compile(r"^spare_(\d+)_(\d+)_(\w+)$")
SPARE_TIE = re.compile(r"^spare_(\d+)_tie$")
SPARE_MIX = sorted("inv_2 inv_2 buf_4 nand2_2 nor2_2 and2_2 or2_2 mux2_2 xor2_2 a21oi_2 o21ai_2 sdfxtp_1 sdfrtp_1".split())
SPARE_SHARE = (0.005, 0.02)


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "CLASS":
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, classes


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "special": defaultdict(set),
              "blockages": [], "rows": []}
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    units = design["units"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / units for value in die.groups())

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][unescape(name)] = {
                "master": master, "status": status, "x": int(x) / units, "y": int(y) / units,
                "orient": DEF_ORIENTATIONS[orient]}
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            design["components"][unescape(name.group(1))] = {"master": name.group(2), "status": "UNPLACED"}

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not name:
            continue
        pin = {"net": unescape(name.group(2)), "layers": re.findall(r"LAYER\s+(\S+)", entry)}
        special = "+ SPECIAL" in entry or re.search(r"USE (POWER|GROUND)", entry)
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if place:
            pin["x"] = int(place.group(2)) / units
            pin["y"] = int(place.group(3)) / units
        pin["supply"] = bool(special)
        design["pins"][unescape(name.group(1))] = pin

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for entry in section.group(1).split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        design["nets"][unescape(name.group(1))] = [(unescape(inst), pin) for inst, pin in connections]

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            # Wires of the grid, leaving out the patches and via stacks that join them
            for layer, width, shape in re.findall(r"(?:ROUTED|NEW)\s+(met\d|li1)\s+(\d+)\s+\+\s+SHAPE\s+(\w+)", entry):
                if int(width) > 0 and shape != "DRCFILL":
                    design["special"][name.group(1)].add(layer)

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        if "PLACEMENT" in entry:
            box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            if box:
                design["blockages"].append({
                    "soft": "+ SOFT" in entry,
                    "box": tuple(int(value) / units for value in box.groups())})

    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in row.groups())
        design["rows"].append((x / units, y / units, (x + count * step) / units))
    return design


def unescape(name):
    return name.replace("\\", "")


def read_settings(path, floorplan="default"):
    # Lines inside an ifeq block on OCC_FLOORPLAN count only for that variant
    settings = {}
    variant = None
    for line in Path(path).read_text().splitlines():
        block = re.match(r"\s*ifeq\s*\(\$\(OCC_FLOORPLAN\),\s*(\w+)\)", line)
        if block:
            variant = block.group(1)
            continue
        if re.match(r"\s*endif\b", line):
            variant = None
            continue
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match and variant in (None, floorplan):
            settings[match.group(1)] = match.group(2)
    return settings


class Check:
    def __init__(self):
        self.target = None
        self.targets = set()
        self.failures = []

    def require(self, condition, message, target=None):
        target = target or self.target
        self.targets.add(target)
        if not condition:
            self.failures.append((target, message))
        return condition


def read_pending(path):
    # Rows whose key has no colon are the project's own; the others are
    # sign-off's NAME:CHECK rows and are left to it.
    pending = {}
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split(None, 1)
            if words and not words[0].startswith("#") and ":" not in words[0]:
                pending[words[0]] = words[1].strip() if len(words) > 1 else ""
    return pending


def cell_area(design, sizes, classes, include):
    area = 0.0
    for component in design["components"].values():
        master = component["master"]
        kind = classes.get(master, "")
        if master in sizes and include(master, kind):
            width, height = sizes[master]
            area += width * height
    return area


def is_logic(master, kind):
    return kind.startswith("CORE") and "WELLTAP" not in kind and "SPACER" not in kind \
        and not re.search(r"__(fill|decap|tapvpwrvgnd)_", master)


def macro_box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def frame_and_bank(name):
    match = re.search(r"u_window_(prev|cur|next)\W+u_bank(\d)\W", name)
    if match:
        return match.group(1), int(match.group(2))
    match = re.search(r"g_window\W+(\d)\W+.*g_bank\W+(\d)\W", name)
    if match:
        return FRAMES[int(match.group(1))], int(match.group(2))
    return None


def check_outline(check, design, start, sizes, classes, core, limits, report):
    check.target = "die_aspect"
    die_width = design["die"][2] - design["die"][0]
    die_height = design["die"][3] - design["die"][1]
    aspect = die_width / die_height
    goal = next(goal for goal in limits.get("goal", []) if goal.get("figure") == "die_aspect")
    check.require(goal["min"] <= aspect <= goal["max"],
                  f"die aspect {aspect:.3f} is outside {goal['min']} to {goal['max']}")

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = cell_area(start, sizes, classes, lambda master, kind: kind.startswith("BLOCK"))
    # The spares join the netlist after global placement, so they are taken
    # from the placed design
    spares = cell_area({"components": {name: component for name, component in design["components"].items()
                                       if SPARE.match(name) or SPARE_TIE.match(name)}},
                       sizes, classes, is_logic)
    logic = cell_area(start, sizes, classes, is_logic) + spares
    utilization = 100 * logic / (core_area - macro_area)
    check.require(abs(utilization - START_UTILIZATION) <= UTILIZATION_TOLERANCE,
                  f"starting utilization {utilization:.2f}% is not the target {START_UTILIZATION:g}%",
                  "starting_utilization")
    placed = cell_area(design, sizes, classes, is_logic)
    report.append(f"die {die_width:.2f} x {die_height:.2f} um, aspect {aspect:.3f}")
    report.append(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, macros {macro_area / 1e6:.4f} mm2")
    report.append(f"utilization: starting {utilization:.2f}% ({100 * spares / (core_area - macro_area):.2f}% of it spares),"
                  f" placed {100 * placed / (core_area - macro_area):.2f}%")


def check_macros(check, design, sizes, core, halo, report, floorplan="default", halo_y=None):
    halo_y = halo if halo_y is None else halo_y
    check.target = "macros"
    macros = {name: component for name, component in design["components"].items()
              if component["master"] in (WINDOW_MASTER, VECTOR_MASTER)}
    windows = {}
    vector = None
    for name, component in macros.items():
        if component["master"] == VECTOR_MASTER:
            vector = name
            continue
        key = frame_and_bank(name)
        if check.require(key is not None, f"window macro {name}: frame and bank not found in its name"):
            windows[key] = name
    if not check.require(len(windows) == 9 and vector, "expected nine window macros and one vector macro"):
        return macros

    boxes = {name: macro_box(component, sizes) for name, component in macros.items()}
    if floorplan == "columns":
        check_columns(check, macros, windows, vector, boxes, core, report)
        for name in macros:
            check.require(macros[name]["status"] in ("FIXED", "FIRM"), f"macro {name} is not fixed")
        check_halos(check, design, sizes, macros, boxes, halo, halo_y)
        return macros
    window_height = sizes[WINDOW_MASTER][1]
    north = sorted((name for name in windows.values() if boxes[name][3] > core[3] - 2 * window_height / 3
                    and boxes[name][1] > (core[1] + core[3]) / 2), key=lambda name: boxes[name][0])
    south = sorted((name for name in windows.values() if boxes[name][1] < core[1] + 2 * window_height / 3
                    and boxes[name][3] < (core[1] + core[3]) / 2), key=lambda name: boxes[name][0])
    central = [name for name in windows.values() if name not in north and name not in south]
    rows_ok = check.require(len(north) == len(south) == 4 and len(central) == 1,
                            f"rows of four expected, found {len(north)} north, {len(south)} south")
    if rows_ok:
        # Turned rows: both R270, write ends up towards the fill pins
        row_orients = {"default": ("MX", "R180", "R0", "MY"), "turned": ("R270", "R270", "R270", "R270")}[floorplan]
        expected = {}
        for name in north[:-1]:
            expected[name] = (row_orients[0], "prev")
        expected[north[-1]] = (row_orients[1], "cur")
        for name in south[:-1]:
            expected[name] = (row_orients[2], "next")
        expected[south[-1]] = (row_orients[3], "cur")
        expected[central[0]] = ("MY", "cur")
        frame_of = {name: key[0] for key, name in windows.items()}
        for name, (orient, frame) in expected.items():
            check.require(macros[name]["orient"] == orient,
                          f"macro {name} is {macros[name]['orient']}, the plan has {orient}")
            check.require(frame_of[name] == frame, f"macro {name} belongs to {frame_of[name]}, the plan has {frame}")
        check.require(macros[vector]["orient"] == "R0", f"vector macro is {macros[vector]['orient']}, the plan has R0")
        # Turned rows stand one halo in from the core edges, rounded up to sites
        inset = 0.0 if floorplan == "default" else 0.46 * -(-halo // 0.46)
        edge = "flush with" if floorplan == "default" else f"{inset:.2f} um from"
        for row in (north, south):
            check.require(abs(boxes[row[0]][0] - core[0] - inset) < 0.01, f"{row[0]} is not {edge} the west core edge")
            east = core[2] - boxes[row[-1]][2]
            check.require(inset - 0.01 < east < inset + 0.47, f"{row[-1]} is not {edge} the east core edge")
        middle = (boxes[vector][0] + boxes[vector][2]) / 2
        check.require(middle < (boxes[central[0]][0] + boxes[central[0]][2]) / 2,
                      "the vector macro is not at the west end of the central band")
    for name in macros:
        check.require(macros[name]["status"] in ("FIXED", "FIRM"), f"macro {name} is not fixed")

    check_halos(check, design, sizes, macros, boxes, halo, halo_y)

    # Channels between the macros of a row carry a soft placement blockage,
    # except in the turned floorplan, whose channel rows hold the registers
    # beside the data pins
    check.target = "channels"
    if rows_ok and floorplan == "default":
        soft = [blockage["box"] for blockage in design["blockages"] if blockage["soft"]]
        for row in (north, south):
            for left, right in zip(row, row[1:]):
                gap = (boxes[left][2], boxes[left][1], boxes[right][0], boxes[left][3])
                covered = any(box[0] <= gap[0] + 0.01 and box[2] >= gap[2] - 0.01 and box[1] <= gap[1] + 0.01
                              and box[3] >= gap[3] - 0.01 for box in soft)
                check.require(covered, f"channel between {left} and {right} has no soft blockage")
    if rows_ok:
        channels = [boxes[right][0] - boxes[left][2] for row in (north, south) for left, right in zip(row, row[1:])]
        halos = f"{halo} um" if halo_y == halo else f"{halo} um beside, {halo_y} um above and below"
        report.append(f"channels {min(channels):.2f} to {max(channels):.2f} um, halo {halos}")
    return macros


def check_halos(check, design, sizes, macros, boxes, halo, halo_y):
    # No cell within the halo of a macro
    check.target = "halos"
    intruders = 0
    for name, component in design["components"].items():
        if name in macros or component["status"] == "UNPLACED" or component["master"] not in sizes:
            continue
        width, height = sizes[component["master"]]
        x0, y0 = component["x"], component["y"]
        for box in boxes.values():
            if x0 < box[2] + halo and x0 + width > box[0] - halo and y0 < box[3] + halo_y and y0 + height > box[1] - halo_y:
                intruders += 1
                break
    halos = f"{halo} um" if halo_y == halo else f"the halo ({halo} um, {halo_y} um)"
    check.require(intruders == 0, f"{intruders} cells lie within {halos} of a macro")


def check_columns(check, macros, windows, vector, boxes, core, report):
    # Three columns of one frame each, west to east previous, current, next;
    # the previous and current frames R270, the next R90; the vector macro
    # R270 at the north end between the current and next columns
    frame_of = {name: key[0] for key, name in windows.items()}
    columns = {}
    for name in windows.values():
        columns.setdefault(round(boxes[name][0], 2), []).append(name)
    if not check.require(len(columns) == 3 and all(len(names) == 3 for names in columns.values()),
                         f"three columns of three window macros expected, found {len(columns)} columns"):
        return
    for (x, names), frame, orient in zip(sorted(columns.items()), FRAMES, ("R270", "R270", "R90")):
        for name in names:
            check.require(frame_of[name] == frame, f"macro {name} belongs to {frame_of[name]}, the plan has {frame}")
            check.require(macros[name]["orient"] == orient,
                          f"macro {name} is {macros[name]['orient']}, the plan has {orient}")
    current_east = max(boxes[name][2] for name in columns[sorted(columns)[1]])
    next_west = sorted(columns)[2]
    check.require(macros[vector]["orient"] == "R270", f"vector macro is {macros[vector]['orient']}, the plan has R270")
    check.require(current_east < boxes[vector][0] and boxes[vector][2] < next_west,
                  "the vector macro is not between the current and next columns")
    check.require(core[3] - boxes[vector][3] < 20.0, "the vector macro is not at the north end of the core")
    gaps = sorted(boxes[upper][1] - boxes[lower][3] for names in columns.values()
                  for lower, upper in zip(sorted(names, key=lambda name: boxes[name][1]),
                                          sorted(names, key=lambda name: boxes[name][1])[1:]))
    report.append(f"columns at x {', '.join(f'{x:.2f}' for x in sorted(columns))} um, gaps {gaps[0]:.2f} to {gaps[-1]:.2f} um")


def check_pins(check, design):
    check.target = "pins"
    die = design["die"]
    for name, pin in design["pins"].items():
        if pin["supply"]:
            continue
        side = next((side for pattern, side in PIN_SIDES if re.match(pattern, name)), None)
        if not check.require(side is not None, f"port {name} has no side in the plan"):
            continue
        if not check.require("x" in pin, f"port {name} is not placed"):
            continue
        distance = {"north": die[3] - pin["y"], "south": pin["y"] - die[1],
                    "west": pin["x"] - die[0], "east": die[2] - pin["x"]}
        actual = min(distance, key=distance.get)
        check.require(distance[actual] < 1.0, f"port {name} lies {distance[actual]:.2f} um inside the die")
        check.require(actual == side, f"port {name} is on the {actual} edge, the plan has {side}")
        low, high = SIGNAL_LAYERS
        layer_range = range(int(low[3:]), int(high[3:]) + 1)
        check.require(all(layer.startswith("met") and int(layer[3:]) in layer_range for layer in pin["layers"]),
                      f"port {name} is on {pin['layers']}")


def check_chains(check, design, report):
    check.target = "scan_chains"
    components = design["components"]
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
    scan_flops = {name for name, component in components.items()
                  if re.search(r"__s(e)?df\w+_\d+$", component["master"])}

    # scan_mode and its buffered copies, which gate the chain ends
    mode_nets = set()
    pending = [design["pins"].get("scan_mode", {}).get("net")]
    while pending:
        net = pending.pop()
        if net is None or net in mode_nets:
            continue
        mode_nets.add(net)
        for inst, pin in design["nets"].get(net, []):
            if inst in components and pin == "A" and BUFFER.search(components[inst]["master"]):
                pending.append(net_of.get((inst, "X")))

    def reached(net, pin_name, seen):
        # Pins of that name and ports reached from a net, through buffers,
        # inverters and the AND gates that scan_mode holds open
        found = []
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                found.append(("port", pin))
            elif pin == pin_name and inst in scan_flops:
                found.append(("flop", inst))
            elif inst in components and pin == "A" and (
                    BUFFER.search(components[inst]["master"]) or INVERTER.search(components[inst]["master"])
                    or (AND2.search(components[inst]["master"]) and net_of.get((inst, "B")) in mode_nets)):
                output = net_of.get((inst, "X")) or net_of.get((inst, "Y"))
                if output and output not in seen:
                    seen.add(output)
                    found.extend(reached(output, pin_name, seen))
        return found

    lengths = []
    chained = set()
    for chain in range(SCAN_CHAINS):
        port_in = f"scan_in[{chain}]"
        if not check.require(port_in in design["pins"], f"{port_in} is missing"):
            continue
        net = design["pins"][port_in]["net"]
        flops = []
        end = None
        while True:
            stages = [stage for stage in reached(net, "SCD", {net}) if stage[0] == "flop" or stage[1].startswith("scan_out")]
            if len(stages) != 1:
                check.require(False, f"chain {chain} forks or stops after {len(flops)} flops ({stages[:3]})")
                break
            kind, name = stages[0]
            if kind == "port":
                end = name
                break
            if name in chained or name in flops:
                check.require(False, f"chain {chain} meets {name} again")
                break
            flops.append(name)
            net = net_of.get((name, "Q"))
            if not check.require(net is not None, f"chain {chain}: {name} has no Q net"):
                break
        chained.update(flops)
        lengths.append(len(flops))
        check.require(end == f"scan_out[{chain}]", f"chain {chain} from {port_in} ends at {end}")
        if flops:
            check.require("first_stage" not in flops[-1], f"chain {chain} ends on synchronizer stage {flops[-1]}")
        for position, name in enumerate(flops[:-1]):
            if "first_stage" in name:
                second = [stage for kind, stage in reached(net_of.get((name, "Q")), "D", set()) if kind == "flop"]
                check.require(flops[position + 1] in second,
                              f"chain {chain}: synchronizer stage {name} is not followed by its second stage")

    missing = scan_flops - chained
    check.require(not missing, f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[:3]}")
    if lengths and min(lengths) > 0:
        mean = sum(lengths) / len(lengths)
        spread = max(abs(length - mean) / mean for length in lengths)
        check.require(spread <= CHAIN_BALANCE, f"chains of {min(lengths)} to {max(lengths)} flops are not within 5%")
        report.append(f"scan: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, {len(scan_flops)} scan flops")
    check.require(len(lengths) == SCAN_CHAINS, f"{len(lengths)} chains, the target is {SCAN_CHAINS}")


def check_layers(check, design, settings, limits, report):
    check.target = "layers"
    low, high = SIGNAL_LAYERS
    check.require(settings.get("MIN_ROUTING_LAYER") == low, f"MIN_ROUTING_LAYER is not {low}")
    check.require(settings.get("MAX_ROUTING_LAYER") == high, f"MAX_ROUTING_LAYER is not {high}")
    check.require(limits.get("routing", {}).get("top_layer") == high, f"the limits' top layer is not {high}")
    supplies = {name: layers for name, layers in design["special"].items() if layers}
    check.require(len(supplies) >= 2, "the design has no power and ground grid")
    for net, layers in supplies.items():
        check.require(SUPPLY_STRAP_LAYERS <= layers, f"supply {net} has no straps on {sorted(SUPPLY_STRAP_LAYERS - layers)}")
        extra = layers - SUPPLY_STRAP_LAYERS - {SUPPLY_RAIL_LAYER}
        check.require(not extra, f"supply {net} has wires on {sorted(extra)}")
        report.append(f"supply {net}: {', '.join(sorted(layers))}")


def band_densities(design, sizes, classes, core, macros, report):
    # Cell area over free row area in the three bands and in each channel
    boxes = [macro_box(design["components"][name], sizes) for name in macros]
    window_height = sizes[WINDOW_MASTER][1]
    south_row = [box for box in boxes if box[1] < core[1] + window_height]
    north_row = [box for box in boxes if box[3] > core[3] - window_height]
    south_top = max(box[3] for box in south_row)
    north_bottom = min(box[1] for box in north_row)
    areas = {"north band": (core[0], max(box[3] for box in north_row), core[2], core[3]),
             "central band": (core[0], south_top, core[2], north_bottom),
             "south band": (core[0], core[1], core[2], min(box[1] for box in south_row))}
    for name, row in (("north", north_row), ("south", south_row)):
        row = sorted(row)
        for index, (left, right) in enumerate(zip(row, row[1:])):
            areas[f"{name} channel {index}-{index + 1}"] = (left[2], left[1], right[0], left[3])
    row_height = 2.72
    for area, (x0, bottom, x1, top) in areas.items():
        free = sum(max(0.0, min(x1, row_end) - max(x0, row_x)) for row_x, y, row_end in design["rows"]
                   if bottom <= y and y + row_height <= top) * row_height
        used = 0.0
        for component in design["components"].values():
            master = component["master"]
            if master in sizes and is_logic(master, classes.get(master, "")) and "y" in component \
                    and bottom <= component["y"] < top and x0 <= component["x"] < x1:
                used += sizes[master][0] * sizes[master][1]
        if free:
            report.append(f"{area}: {100 * used / free:.1f}% of {free / 1e6:.4f} mm2 of rows")


def check_spares(check, design, report):
    check.target = "spare_cells"
    components = design["components"]
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
    clusters = defaultdict(list)
    for name, component in components.items():
        match = SPARE.match(name)
        if match:
            clusters[match.group(1)].append((name, component["master"]))
    logic = sum(1 for name, component in components.items()
                if component["master"].startswith("sky130_fd_sc_hd__") and is_logic(component["master"], "CORE"))
    count = sum(len(members) for members in clusters.values())
    if not check.require(count > 0, "no spare cells"):
        return
    share = count / logic
    check.require(SPARE_SHARE[0] <= share <= SPARE_SHARE[1],
                  f"{count} spare cells are {100 * share:.2f}% of {logic} logic cells")

    # Leaves that spare flops may use, by kind: a clock gate's output, the
    # root gate's output, the core clock port and the configuration clock
    # behind its scan mux
    def leaf_kind(net):
        connections = design["nets"].get(net, [])
        for inst, pin in connections:
            if pin == "GCLK":
                return "root" if inst.startswith("u_root_gate.") else "gated"
            if inst == "PIN" and pin == "core_clk":
                return "ungated"
        for inst, pin in connections:
            if inst in components and pin in ("X", "Y"):
                inputs = [net_of.get((inst, name)) for name in ("A0", "A1", "A", "B")]
                if any(("PIN", "cfg_clk") in design["nets"].get(source, []) for source in inputs if source):
                    return "configuration"
        return None
    kinds = defaultdict(int)
    for cluster, members in sorted(clusters.items(), key=lambda item: int(item[0])):
        mix = sorted(re.sub(r"^sky130_fd_sc_hd__", "", master) for _, master in members)
        check.require(mix == SPARE_MIX, f"spare cluster {cluster} holds {' '.join(mix)}")
        tie = f"spare_{cluster}_tie"
        tie_nets = {net_of.get((tie, "LO")), net_of.get((tie, "HI"))} - {None}
        check.require(bool(tie_nets), f"spare cluster {cluster} has no tie cell")
        for name, master in members:
            for (inst, pin), net in ((key, value) for key, value in net_of.items() if key[0] == name):
                if pin in ("X", "Y", "Q", "Q_N"):
                    continue
                if pin == "CLK":
                    kind = leaf_kind(net)
                    kinds[kind] += 1
                    check.require(kind is not None, f"spare flop {name} is clocked by {net}, which is no clock leaf")
                elif pin not in ("SCD", "SCE"):
                    check.require(net in tie_nets, f"spare {name} pin {pin} is on {net}, not on its cluster's tie")
            gate_outputs = [pin for (inst, pin) in net_of if inst == name and pin in ("X", "Y")]
            check.require(not gate_outputs, f"spare {name} drives a net")
            if re.search(r"__s(e)?df", master):
                check.require((name, "CLK") in net_of, f"spare flop {name} has no clock")
    for kind in ("gated", "root", "ungated", "configuration"):
        check.require(kinds[kind] > 0, f"no spare flop on a {kind} clock leaf")
    report.append(f"spares: {len(clusters)} clusters, {count} cells, {100 * share:.2f}% of {logic} logic cells")
    report.append("spare flops: " + ", ".join(f"{kinds[kind]} on {kind} leaves"
                                             for kind in ("gated", "root", "ungated", "configuration")))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--limits", default="signoff/occ.limits.toml")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--floorplan", default="default", choices=("default", "turned", "columns"))
    args = parser.parse_args()

    sizes, classes = read_lef_sizes(args.lef)
    design = read_def(args.placed)
    start = read_def(args.floorplan_def)
    settings = read_settings(args.config, args.floorplan)
    settings.update(read_settings(args.outline))
    with open(args.limits, "rb") as limits_file:
        limits = tomllib.load(limits_file)
    core = tuple(float(value) for value in settings["CORE_AREA"].split())

    check = Check()
    report = []
    check.target = "settings"
    check.require(settings.get("OCC_START_UTILIZATION") == f"{START_UTILIZATION:g}",
                  "the flow's starting utilization is not the target")
    check.require(settings.get("OCC_SCAN_CHAINS") == str(SCAN_CHAINS), "the flow's chain count is not the target")
    check_outline(check, design, start, sizes, classes, core, limits, report)
    halo = float(settings["OCC_MACRO_HALO"])
    macros = check_macros(check, design, sizes, core, halo, report, args.floorplan,
                          float(settings.get("OCC_MACRO_HALO_Y", halo)))
    check_pins(check, design)
    check_chains(check, design, report)
    check_spares(check, design, report)
    check_layers(check, design, settings, limits, report)
    if len(macros) == 10 and args.floorplan != "columns":
        band_densities(design, sizes, classes, core, macros, report)

    # A miss whose target is listed in signoff/pending is reported and
    # passes. A listed target that is met fails, so that its row is removed.
    pending = read_pending(args.pending)
    failed = []
    listed = []
    for target, message in check.failures:
        (listed if target in pending else failed).append((target, message))
    missed = {target for target, _ in check.failures}
    for target in sorted(set(pending) & check.targets - missed):
        failed.append((target, f"{target} is met but still listed in {args.pending}"))

    for line in report:
        print(line)
    for target, message in listed:
        print(f"OPEN {target}: {message} (open, listed in {args.pending})")
    for target, message in failed:
        print(f"FAIL {target}: {message}")
    print(f"layout check: {len(failed)} failed, {len(listed)} open")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
