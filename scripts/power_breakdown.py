#!/usr/bin/env python3
"""Where the workload's power goes, from sign-off's power of each instance."""

import argparse
import collections
import re
import sys
import tomllib

from netlist import Netlist

CLOCK_PORT = "core_clk"
MACRO_PREFIX = "sky130_sram_"
PHYSICAL = re.compile(r"__(fill|decap|tapvpwrvgnd|diode)_")


def unit_of(instance):
    head = instance.split(".", 1)[0]
    if "." in instance and head.startswith("u_"):
        return head
    return None


def clock_tree(netlist):
    """Every instance on the core clock's nets, with the gate whose branch it is on."""
    branch = {}
    stack = [(CLOCK_PORT, "root")]
    seen = set()
    while stack:
        net, owner = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.loads.get(net, []):
            kind = netlist.kind(instance)
            if kind in ("buffer", "inverter") and pin == "A":
                branch[instance] = owner
                output = netlist.pins[instance].get("X", netlist.pins[instance].get("Y"))
                stack.append((output, owner))
            elif kind == "clock_gate" and pin == "CLK":
                branch[instance] = owner
                stack.append((netlist.pins[instance]["GCLK"], instance))
    return branch


def sinks(netlist, branch):
    """Flops and macro clock pins under each branch owner."""
    counts = collections.Counter()
    owners = {}
    clock_nets = {}
    for instance, owner in branch.items():
        pins = netlist.pins[instance]
        if "GCLK" in pins:
            clock_nets[pins["GCLK"]] = instance
        else:
            clock_nets[pins.get("X", pins.get("Y"))] = owner
    clock_nets[CLOCK_PORT] = "root"
    for net, owner in clock_nets.items():
        for instance, pin in netlist.loads.get(net, []):
            if netlist.kind(instance) == "flop" or netlist.cells[instance].startswith(MACRO_PREFIX):
                counts[owner] += 1
                owners[instance] = owner
    return counts, owners


def read_activity(path):
    nets = {}
    with open(path) as handle:
        handle.readline()
        for line in handle:
            net, density, duty = line.split()
            nets[net] = (float(density), float(duty))
    return nets


def logic_units(netlist, named):
    """Unit of each unnamed cell, from the first named cell that its output reaches."""
    units = {}
    order = collections.deque()
    for instance in netlist.cells:
        if instance in named:
            continue
        order.append(instance)
    for _ in range(8):
        unresolved = collections.deque()
        while order:
            instance = order.popleft()
            found = None
            for pin, net in netlist.pins[instance].items():
                if (instance, pin) in netlist.loads.get(net, []):
                    continue
                for load, _pin in netlist.loads.get(net, []):
                    found = named.get(load) or units.get(load)
                    if found:
                        break
                if found:
                    break
            if found:
                units[instance] = found
            else:
                unresolved.append(instance)
        order = unresolved
    for instance in order:
        units[instance] = "unassigned"
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="sign-off's power/instances.tsv")
    parser.add_argument("netlist", help="the netlist that sign-off read")
    parser.add_argument("--limits", default="signoff/occ.limits.toml")
    parser.add_argument("--figure", type=float, help="sign-off's power_mw, checked against the sum")
    parser.add_argument("--gates", type=int, default=12, help="clock gates listed by name")
    parser.add_argument("--activity", help="net activity of the workload (net, density, duty)")
    args = parser.parse_args()

    with open(args.limits, "rb") as handle:
        allowance = tomllib.load(handle)["power"]["macro_mw"]
    netlist = Netlist(args.netlist)

    power = {}
    with open(args.instances) as handle:
        header = handle.readline().split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w\n"]:
            print(f"FAIL power_breakdown unexpected header in {args.instances}")
            return 1
        for line in handle:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            power[name] = (cell, float(internal) * 1e3, float(switching) * 1e3, float(leakage) * 1e3)

    missing = [name for name in power if name not in netlist.cells and not PHYSICAL.search(power[name][0])]
    if missing:
        print(f"FAIL power_breakdown {len(missing)} instances are not in the netlist, such as {missing[0]}")
        return 1

    branch = clock_tree(netlist)
    counts, owners = sinks(netlist, branch)
    flop_power = collections.defaultdict(float)
    named = {}
    for instance in netlist.cells:
        unit = unit_of(instance)
        if unit:
            named[instance] = unit
    units = logic_units(netlist, named)

    groups = collections.defaultdict(float)
    macro_ports = collections.defaultdict(float)
    by_unit = collections.defaultdict(lambda: [0.0, 0.0])
    by_gate = collections.defaultdict(float)
    clock_kinds = collections.defaultdict(float)
    allowance_mw = 0.0
    for name, (cell, internal, switching, leakage) in power.items():
        total = internal + switching + leakage
        if PHYSICAL.search(cell):
            groups["fill, decap, tap and diode"] += total
            continue
        if cell.startswith(MACRO_PREFIX):
            allowance_mw += allowance.get(cell, 0.0)
            macro_ports[cell] += internal
            groups["macro other"] += switching + leakage
            continue
        if name in branch:
            kind = netlist.kind(name)
            owner = branch[name] if kind != "clock_gate" else name
            by_gate[owner] += total
            if kind == "clock_gate":
                clock_kinds["clock gates"] += total
            elif branch[name] == "root":
                clock_kinds["buffers ahead of the gates"] += total
            else:
                clock_kinds["buffers behind the gates"] += total
            groups["clock network"] += total
            continue
        kind = netlist.kind(name)
        unit = named.get(name) or units.get(name, "unassigned")
        if kind == "flop":
            flop_power[owners.get(name, "unclocked")] += total
            by_unit[unit][0] += total
            groups["flops"] += total
        else:
            by_unit[unit][1] += total
            groups["logic"] += total

    macro_clock = sum(macro_ports.values())
    cells = sum(groups[name] for name in ("clock network", "flops", "logic", "fill, decap, tap and diode"))
    whole = allowance_mw + macro_clock + groups["macro other"] + cells
    print("| part | mW |")
    print("|---|---:|")
    print(f"| macro allowance of the limits | {allowance_mw:.2f} |")
    for cell, value in sorted(macro_ports.items()):
        print(f"| clock pins of {cell} | {value:.2f} |")
    print(f"| rest of the macro group | {groups['macro other']:.2f} |")
    for kind, value in sorted(clock_kinds.items()):
        print(f"| clock network: {kind} | {value:.2f} |")
    print(f"| flops | {groups['flops']:.2f} |")
    print(f"| logic | {groups['logic']:.2f} |")
    print(f"| fill, decap, tap and diode | {groups['fill, decap, tap and diode']:.2f} |")
    print(f"| standard cells | {cells:.2f} |")
    print(f"| total | {whole:.2f} |")
    print()
    print("| unit | flops mW | logic mW |")
    print("|---|---:|---:|")
    for unit, (flops, logic) in sorted(by_unit.items(), key=lambda item: -sum(item[1])):
        print(f"| {unit} | {flops:.2f} | {logic:.2f} |")
    print()
    activity = read_activity(args.activity) if args.activity else {}

    def enable_duty(owner):
        if owner == "root" or not activity:
            return ""
        net = netlist.pins[owner].get("GATE")
        if net not in activity:
            raise SystemExit(f"FAIL power_breakdown no activity for {owner}.GATE ({net})")
        return f"{100 * activity[net][1]:.1f}"

    print("| clock branch | enable % | sinks | buffers and gate mW | flops mW |")
    print("|---|---:|---:|---:|---:|")
    ranked = sorted(by_gate, key=lambda owner: -(by_gate[owner] + flop_power[owner]))
    for owner in ranked[: args.gates]:
        print(f"| {owner} | {enable_duty(owner)} | {counts[owner]} | {by_gate[owner]:.2f} | {flop_power[owner]:.2f} |")
    rest = ranked[args.gates:]
    if rest:
        print(f"| {len(rest)} other gates | | {sum(counts[o] for o in rest)} | "
              f"{sum(by_gate[o] for o in rest):.2f} | {sum(flop_power[o] for o in rest):.2f} |")

    if activity:
        print()
        print("| macro port | access % |")
        print("|---|---:|")
        for instance, cell in sorted(netlist.cells.items()):
            if not cell.startswith(MACRO_PREFIX):
                continue
            for pin in ("csb0", "csb1"):
                net = netlist.pins[instance][pin]
                if net not in activity:
                    raise SystemExit(f"FAIL power_breakdown no activity for {instance}.{pin} ({net})")
                print(f"| {instance}.{pin} | {100 * (1 - activity[net][1]):.1f} |")

    if args.figure is not None and abs(whole - args.figure) > 0.01:
        print(f"FAIL power_breakdown parts add to {whole:.3f} mW, sign-off gives {args.figure:.3f} mW")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
