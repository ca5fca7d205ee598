#!/usr/bin/env python3
"""Check the hand-off views of the block against its RTL ports and the floorplan."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_layout import PIN_SIDES  # noqa: E402

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:logic\s+|wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)", re.M)
SIDE_LAYERS = {"north": "met2", "south": "met2", "west": "met3", "east": "met3"}
SUPPLY_LAYER = "met5"
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4", "met5"]
EDGE_TOLERANCE = 1.0
CORNER_ORDER = ("ff", "tt", "ss")


class Check:
    def __init__(self):
        self.failed = False

    def verdict(self, name, problems, summary):
        if problems:
            self.failed = True
            print(f"FAIL {name} {len(problems)} problems")
            for problem in problems[:20]:
                print(f"{name}: {problem}")
            if len(problems) > 20:
                print(f"{name}: and {len(problems) - 20} more")
        else:
            print(f"PASS {name} {summary}")


def read_ports(path, header_only):
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    if header_only:
        start = text.index("module")
        text = text[start:text.index(");", start)]
    else:
        text = text[:text.index("endmodule")]
    ports = {}
    for direction, high, low, name in DECLARATION.findall(text):
        if high:
            step = 1 if int(high) >= int(low) else -1
            for bit in range(int(low), int(high) + step, step):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


def write_wrapper(rtl, path):
    text = re.sub(r"//[^\n]*", "", Path(rtl).read_text())
    start = text.index("module")
    header = text[start:text.index(");", start)]
    declarations = DECLARATION.findall(header)
    lines = ["module occ_wrapper (" + ", ".join(name for *_, name in declarations) + ");"]
    for direction, high, low, name in declarations:
        width = f"[{high}:{low}] " if high else ""
        lines.append(f"  {direction} {width}{name};")
    connections = ",\n    ".join(f".{name}({name})" for *_, name in declarations)
    lines += [f"  occ u_occ (\n    {connections}\n  );", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def read_exempt(config, held):
    exempt = {name: "held constant in functional use" for name in held}
    with open(config, "rb") as handle:
        for entry in tomllib.load(handle).get("allow", []):
            if entry.get("what") in ("unread_input", "constant_output"):
                for name in entry["names"]:
                    exempt[name] = entry["what"].replace("_", " ")
    return exempt


def check_netlist(check, rtl_ports, netlist):
    ports = read_ports(netlist, header_only=False)
    problems = [f"{name} is {ports.get(name, 'missing')}, the RTL has {direction}"
                for name, direction in rtl_ports.items() if ports.get(name) != direction]
    problems += [f"{name} is not a port of the RTL" for name in ports if name not in rtl_ports]
    check.verdict("netlist_ports", problems, f"{len(ports)} port bits as in the RTL")


def check_abstract(check, rtl_ports, listing):
    macro = None
    pins = {}
    obstructions = set()
    for line in Path(listing).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "macro":
            macro = {"type": words[2], "width": float(words[3]), "height": float(words[4])}
        elif words[0] == "pin":
            pin = pins.setdefault(words[1], {"use": words[2], "direction": words[3], "shapes": []})
            pin["shapes"].append((words[4], [float(value) for value in words[5:9]]))
        elif words[0] == "obstruction":
            obstructions.add(words[1])
    if macro is None:
        check.verdict("abstract_read", ["no macro occ in the listing"], "")
        return
    check.verdict("abstract_read", [] if macro["type"] == "BLOCK" else [f"class {macro['type']}"],
                  f"macro occ, class BLOCK, {macro['width']:.2f} x {macro['height']:.2f} um")

    problems = []
    sides = {}
    for name, direction in rtl_ports.items():
        pin = pins.get(name)
        if pin is None:
            problems.append(f"{name} is missing")
            continue
        if pin["direction"] != direction.upper():
            problems.append(f"{name} is {pin['direction']}, the RTL has {direction}")
        side = next((side for pattern, side in PIN_SIDES if re.match(pattern, name)), None)
        if side is None:
            problems.append(f"{name} has no side in the floorplan")
            continue
        for layer, (x_low, y_low, x_high, y_high) in pin["shapes"]:
            distance = {"west": x_low, "south": y_low,
                        "east": macro["width"] - x_high, "north": macro["height"] - y_high}
            actual = min(distance, key=distance.get)
            if distance[actual] > EDGE_TOLERANCE:
                problems.append(f"{name} lies {distance[actual]:.2f} um inside the {actual} edge")
            elif actual != side:
                problems.append(f"{name} is on the {actual} edge, the floorplan has {side}")
            elif layer != SIDE_LAYERS[side]:
                problems.append(f"{name} is on {layer}, the floorplan has {SIDE_LAYERS[side]} on the {side} edge")
            sides[side] = sides.get(side, 0) + 1
    signal_pins = [name for name, pin in pins.items() if pin["use"] == "SIGNAL"]
    problems += [f"{name} is not a port of the RTL" for name in signal_pins if name not in rtl_ports]
    counts = ", ".join(f"{count} {side}" for side, count in sorted(sides.items()))
    check.verdict("abstract_pins", problems, f"{len(signal_pins)} signal pins ({counts})")

    problems = []
    for use in ("POWER", "GROUND"):
        layers = {layer for pin in pins.values() if pin["use"] == use for layer, _ in pin["shapes"]}
        if layers != {SUPPLY_LAYER}:
            problems.append(f"{use.lower()} pins on {sorted(layers) or 'no layer'}, the grid has {SUPPLY_LAYER}")
    problems += [f"no obstruction on {layer}" for layer in SIGNAL_LAYERS if layer not in obstructions]
    check.verdict("abstract_supply", problems,
                  f"supply pins on {SUPPLY_LAYER}, obstructions on {', '.join(sorted(obstructions))}")


def read_model(listing):
    model = {"ports": {}, "arcs": {}, "outputs": {}, "name": None}
    for line in Path(listing).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "model":
            model["name"] = words[1]
        elif words[0] == "port":
            model["ports"][words[1]] = words[2]
        elif words[0] == "arc":
            role = " ".join(words[3:])
            model["arcs"].setdefault(words[1], set()).add(role)
            if words[2] != words[1]:
                model["arcs"].setdefault(words[2], set()).add(role)
        elif words[0] == "output":
            model["outputs"][words[1]] = float(words[2])
    return model


def check_model(check, corner, rtl_ports, exempt, listing, liberty):
    model = read_model(listing)
    if model["name"] is None:
        check.verdict(f"model_read_{corner}", ["sta did not read the model"], "")
        return None
    text = Path(liberty).read_text()
    temperature = float(re.search(r"nom_temperature\s*:\s*([-\d.]+)", text).group(1))
    voltage = float(re.search(r"nom_voltage\s*:\s*([-\d.]+)", text).group(1))
    match = re.match(r"\w\w_(n?)(\d+)C_(\d)v(\d+)$", corner)
    expected = (-1 if match.group(1) else 1) * float(match.group(2)), float(f"{match.group(3)}.{match.group(4)}")
    problems = []
    if (temperature, voltage) != expected:
        problems.append(f"conditions {temperature} C, {voltage} V, the corner is {expected[0]} C, {expected[1]} V")
    check.verdict(f"model_read_{corner}", problems,
                  f"library {model['name']}, {temperature:g} C, {voltage:.2f} V, {len(model['arcs'])} ports with arcs")

    problems = []
    exempted = []
    for name, direction in rtl_ports.items():
        if model["ports"].get(name) != direction:
            problems.append(f"{name} is {model['ports'].get(name, 'missing')}, the RTL has {direction}")
        elif name not in model["arcs"]:
            if name in exempt or name.split("[")[0] in exempt:
                exempted.append(name)
            else:
                problems.append(f"{name} has no arc or check")
        elif name in exempt and exempt[name] != "held constant in functional use":
            problems.append(f"{name} has arcs, but it is listed as {exempt[name]}")
    problems += [f"{name} is not a port of the RTL" for name in model["ports"] if name not in rtl_ports]
    check.verdict(f"model_ports_{corner}", problems,
                  f"{len(rtl_ports) - len(exempted)} ports with arcs or checks, {len(exempted)} without by the interface")
    return model


def check_corners(check, models):
    problems = []
    corners = sorted(models, key=lambda corner: CORNER_ORDER.index(corner[:2]))
    outputs = set.intersection(*(set(models[corner]["outputs"]) for corner in corners))
    if not outputs:
        problems.append("no output has a clock-to-output time")
    for name in sorted(outputs):
        times = [models[corner]["outputs"][name] for corner in corners]
        if any(fast >= slow for fast, slow in zip(times, times[1:])):
            problems.append(f"{name}: " + ", ".join(f"{corner} {time:.3f}" for corner, time in zip(corners, times)))
    for corner in corners:
        times = models[corner]["outputs"].values()
        if times:
            print(f"clock_to_output: {corner} {min(times):.3f} to {max(times):.3f} ns over {len(times)} outputs")
    check.verdict("clock_to_output", problems, f"{len(outputs)} outputs, each faster at {' than '.join(corners)}")


def spef_capacitance(path):
    total = 0.0
    nets = 0
    unit = 1.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                words = line.split()
                unit = float(words[1]) * {"PF": 1e3, "FF": 1.0}[words[2].upper()]
            elif line.startswith("*D_NET"):
                total += float(line.split()[2]) * unit
                nets += 1
    return nets, total


def check_parasitics(check, spefs):
    problems = []
    totals = {}
    for corner, path in spefs.items():
        nets, total = spef_capacitance(path)
        if nets == 0:
            problems.append(f"{corner}: no nets in {path}")
        totals[corner] = total
        print(f"parasitics: {corner} {nets} nets, {total / 1e3:.2f} pF of wire and pin load")
    corners = sorted(totals, key=lambda corner: CORNER_ORDER.index(corner[:2]))
    values = [totals[corner] for corner in corners]
    if any(low >= high for low, high in zip(values, values[1:])):
        problems.append("capacitance does not rise from " + " to ".join(corners))
    check.verdict("parasitics", problems, f"{len(spefs)} corners, capacitance rising from {' to '.join(corners)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--wrapper", help="write the wrapper netlist that instantiates the model, and stop")
    parser.add_argument("--netlist")
    parser.add_argument("--abstract")
    parser.add_argument("--model", nargs=3, action="append", default=[], metavar=("CORNER", "LISTING", "LIBERTY"))
    parser.add_argument("--spef", nargs=2, action="append", default=[], metavar=("CORNER", "SPEF"))
    parser.add_argument("--config", default="signoff/occ.toml")
    parser.add_argument("--held", nargs="*", default=[])
    args = parser.parse_args()

    if args.wrapper:
        write_wrapper(args.rtl, args.wrapper)
        return 0
    check = Check()
    rtl_ports = read_ports(args.rtl, header_only=True)
    print(f"rtl: {len(rtl_ports)} port bits")
    if args.netlist:
        check_netlist(check, rtl_ports, args.netlist)
    if args.abstract:
        check_abstract(check, rtl_ports, args.abstract)
    exempt = read_exempt(args.config, args.held)
    models = {}
    for corner, listing, liberty in args.model:
        model = check_model(check, corner, rtl_ports, exempt, listing, liberty)
        if model is not None:
            models[corner] = model
    if len(args.model) > 1:
        if len(models) == len(args.model):
            check_corners(check, models)
        else:
            check.verdict("clock_to_output", ["a model was not read"], "")
    if args.spef:
        check_parasitics(check, dict(args.spef))
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
