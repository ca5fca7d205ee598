#!/usr/bin/env python3
"""A copy of the final netlist with a chain of delay cells before the write
clock pin of one window bank's SRAM, so that the macro captures its data,
address and select pins late and their hold fails at the fast corner."""

import re
import sys

STAGES = 10
DELAY_CELL = "sky130_fd_sc_hd__dlygate4sd3_1"
MACRO = r"\\u_window_prev\.u_bank1\.u_macro"


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()
    macro = re.search(r"sky130_sram_\w+ " + MACRO + r"\s*\((.*?)\);", text, re.S)
    clock = macro and re.search(r"\.clk0\(([^)]*)\)", macro.group(1))
    if not clock:
        print(f"make_case: no write clock pin of u_window_prev.u_bank1.u_macro in {source}")
        return 1

    nets = [clock.group(1).strip()] + [f"macro_clock_delay_{stage}" for stage in range(STAGES)]
    cells = "".join(f" wire {net} ;\n" for net in nets[1:])
    for stage in range(STAGES):
        cells += f" {DELAY_CELL} macro_clock_delay_cell_{stage} (.A({nets[stage]} ), .X({nets[stage + 1]} ));\n"

    start = macro.start(1) + clock.start(1)
    text = text[:start] + f"{nets[-1]} " + text[macro.start(1) + clock.end(1):]
    end = text.rindex("endmodule")
    text = text[:end] + cells + text[end:]
    with open(target, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
