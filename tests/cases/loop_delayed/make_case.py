#!/usr/bin/env python3
"""A copy of the final netlist with a chain of delay cells before the enable
of the sequencer's stepping gate."""

import re
import sys

STAGES = 10
DELAY_CELL = "sky130_fd_sc_hd__dlygate4sd3_1"


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()
    gate = re.search(r"sky130_fd_sc_hd__sdlclkp_\d+ \\u_sequencer\.u_stepping_gate\.u_gate\s*\((.*?)\);", text, re.S)
    enable = gate and re.search(r"\.GATE\(([^)]*)\)", gate.group(1))
    if not enable:
        print(f"make_case: no stepping gate in {source}")
        return 1

    nets = [enable.group(1).strip()] + [f"loop_delay_{stage}" for stage in range(STAGES)]
    cells = "".join(f" wire {net} ;\n" for net in nets[1:])
    for stage in range(STAGES):
        cells += f" {DELAY_CELL} loop_delay_cell_{stage} (.A({nets[stage]} ), .X({nets[stage + 1]} ));\n"

    start = gate.start(1) + enable.start(1)
    text = text[:start] + f"{nets[-1]} " + text[gate.start(1) + enable.end(1):]
    end = text.rindex("endmodule")
    text = text[:end] + cells + text[end:]
    with open(target, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
