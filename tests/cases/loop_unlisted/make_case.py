#!/usr/bin/env python3
"""Two copies of the final netlist, each slow on a loop path that only the
connection finds: an end in the vector rows and a start under an ECO's name."""

import os
import re
import sys

STAGES = 4
DELAY_CELL = "sky130_fd_sc_hd__dlygate4sd3_1"


def add_delay(text, instance, pin, tag, rename=None):
    """Put delay cells on one pin of an instance, on the pin's own side of
    its net, and optionally give the instance a new name."""
    cell = re.search(r"\S+ " + re.escape(instance) + r"\s*\((.*?)\);", text, re.S)
    connection = cell and re.search(r"\." + pin + r"\(([^)]*)\)", cell.group(1))
    if not connection:
        raise LookupError(f"no {instance} with pin {pin}")
    net = connection.group(1).strip()
    wires = [f"{tag}_{stage}" for stage in range(STAGES)]
    if pin == "Q":
        inputs = wires
        outputs = wires[1:] + [net]
        pin_net = wires[0]
    else:
        inputs = [net] + wires[:-1]
        outputs = wires
        pin_net = wires[-1]

    start = cell.start(1) + connection.start(1)
    end = cell.start(1) + connection.end(1)
    text = text[:start] + f"{pin_net} " + text[end:]
    if rename:
        text = text[:cell.start()] + text[cell.start():start].replace(instance, rename, 1) + text[start:]

    cells = "".join(f" wire {wire} ;\n" for wire in wires)
    for stage in range(STAGES):
        cells += f" {DELAY_CELL} {tag}_cell_{stage} (.A({inputs[stage]} ), .X({outputs[stage]} ));\n"
    last = text.rindex("endmodule")
    return text[:last] + cells + text[last:]


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()

    # An end outside the sequencer and the windows: the vector rows' ready
    # register, which takes token_issue in the decision's cycle
    try:
        ready = add_delay(text, r"\u_vector_rows.vec_ready$_DFF_PN0_", "D", "loop_ready_delay")
        # A start under a name of the ECO's kind, slow at its output
        start = add_delay(text, r"\u_sequencer.in_rows$_DFFE_PN0P_", "Q", "loop_start_delay",
                          rename=r"\rev2_u_sequencer.in_rows$_DFFE_PN0P_")
    except LookupError as error:
        print(f"make_case: {error} in {source}")
        return 1

    write(os.path.join(target, "ready_delayed", "occ_final.v"), ready)
    write(os.path.join(target, "start_renamed", "occ_final.v"), start)
    return 0


if __name__ == "__main__":
    sys.exit(main())
