#!/usr/bin/env python3
"""Small netlist with 6 of its 10 flip-flops behind clock gates, 4 of them
below the root gate."""

import pathlib
import sys

CELL = "sky130_fd_sc_hd__"


def flop(name, clock, data):
    return (f" {CELL}sdfxtp_1 {name} (.D({data}),\n"
            f"    .Q({name.strip()}_q),\n"
            f"    .SCD(scan_in),\n"
            f"    .SCE(scan_en),\n"
            f"    .CLK({clock}));\n")


def main():
    out = pathlib.Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    lines = ["module gating_bad (clk, enable, scan_en, scan_in, d);",
             " input clk;", " input enable;", " input scan_en;", " input scan_in;", " input d;", ""]
    body = []

    # Root gate, then a leaf gate without a test enable behind a clock buffer
    body.append(f" {CELL}sdlclkp_4 \\u_root_gate.u_gate  (.GATE(enable),\n"
                f"    .GCLK(root_clock),\n    .SCE(scan_en),\n    .CLK(clk));\n")
    body.append(f" {CELL}clkbuf_4 root_buffer (.A(root_clock),\n    .X(root_clock_buffered));\n")
    body.append(f" {CELL}dlclkp_1 \\u_leaf.u_gate  (.GATE(enable),\n"
                f"    .GCLK(leaf_clock),\n    .CLK(root_clock_buffered));\n")

    # Behind the leaf through a buffer and two inverters
    body.append(f" {CELL}buf_2 leaf_buffer (.A(leaf_clock),\n    .X(leaf_clock_1));\n")
    body.append(f" {CELL}clkinv_2 leaf_invert_0 (.A(leaf_clock_1),\n    .Y(leaf_clock_2));\n")
    body.append(f" {CELL}inv_1 leaf_invert_1 (.A(leaf_clock_2),\n    .Y(leaf_clock_3));\n")
    for index in range(4):
        body.append(flop(f"\\u_leaf.data[{index}]$_DFF_P_ ", "leaf_clock_3", "d"))

    # Behind the root alone
    for index in range(2):
        body.append(flop(f"root_flop_{index}", "root_clock", "d"))

    # Straight from the port through a buffer
    body.append(f" {CELL}clkbuf_1 port_buffer (.A(clk),\n    .X(port_clock));\n")
    for index in range(3):
        body.append(flop(f"port_flop_{index}", "port_clock", "d"))

    # Behind logic that is not a clock gate
    body.append(f" {CELL}and2_1 logic_gate (.A(leaf_clock),\n    .B(enable),\n    .X(logic_clock));\n")
    body.append(flop("logic_flop", "logic_clock", "d"))

    text = "\n".join(lines) + "".join(body) + "endmodule\n"
    (out / "gating_bad.v").write_text(text)


if __name__ == "__main__":
    main()
