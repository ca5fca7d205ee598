"""Reader for the flat gate-level netlists of the flow (one module, named pins)."""

import re

CELL_PREFIX = "sky130_fd_sc_hd__"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()\s]*)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:]
    return text


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body_start = text.index(");", text.index("module")) + 2
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        for match in INSTANCE.finditer(text, body_start):
            cell, name, connections = match.groups()
            if cell in KEYWORDS:
                continue
            name = net_name(name)
            pins = {pin: net_name(net) for pin, net in CONNECTION.findall(connections)}
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in OUTPUT_PINS and cell.startswith(CELL_PREFIX):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def kind(self, instance):
        cell = self.cells[instance]
        if not cell.startswith(CELL_PREFIX):
            return "other"
        base = re.sub(r"_\d+$", "", cell[len(CELL_PREFIX):])
        if base in ("sdlclkp", "dlclkp"):
            return "clock_gate"
        if base.startswith(("df", "sdf", "edf", "sedf")):
            return "flop"
        if base.startswith(("clkinv", "inv", "bufinv")):
            return "inverter"
        if base.startswith(("buf", "clkbuf", "clkdlybuf", "dlygate", "dlymetal")):
            return "buffer"
        return "logic"

    def flops(self):
        return [name for name in self.cells if self.kind(name) == "flop"]
