#!/usr/bin/env python3
"""Small placed design that breaks every rule of scripts/check_layout.py.

    python3 tests/cases/layout_bad/make_case.py build/layout_bad

writes placed.def, floorplan.def and outline.mk there. The check must fail
on them: a macro turned the wrong way, a port on the wrong edge, a cell in a
halo, channels without soft blockages, one short scan chain, no power grid,
a utilization far from the target and a spare cluster of two cells, one
with an input off its tie and one flop on the ungated clock.
"""

import sys
from pathlib import Path

WINDOW = "sky130_sram_1kbyte_1rw1r_32x256_8"
VECTOR = "sky130_sram_2kbyte_1rw1r_32x512_8"
UNITS = 1000


def dbu(microns):
    return round(microns * UNITS)


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    die = (2029.06, 1449.76)
    core = (10.12, 10.88, 2018.94, 1438.88)
    step = 479.78 + 29.9
    north_y, south_y = 1004.0, 51.8

    components = []
    for column in range(4):
        x = core[0] + column * step
        north = ("u_window_cur.u_bank0.u_macro", "S") if column == 3 else (f"u_window_prev.u_bank{column}.u_macro", "FS")
        south = ("u_window_cur.u_bank1.u_macro", "FN") if column == 3 else (f"u_window_next.u_bank{column}.u_macro", "N")
        # The plan has the western north macro mirrored (FS); this one is not.
        if column == 0:
            north = (north[0], "N")
        components.append((north[0], WINDOW, "FIXED", x, north_y, north[1]))
        components.append((south[0], WINDOW, "FIXED", x, south_y, south[1]))
    components.append(("u_vector_rows.u_ring.u_macro", VECTOR, "FIXED", 50.14, 515.76, "N"))
    components.append(("u_window_cur.u_bank2.u_macro", WINDOW, "FIXED", 1496.38, 527.9, "FN"))
    components.append(("u_seq.state_reg", "sky130_fd_sc_hd__sdfxtp_1", "PLACED", 800.0, 700.0, "N"))
    components.append(("u_seq.count_reg", "sky130_fd_sc_hd__sdfxtp_1", "PLACED", 820.0, 700.0, "N"))
    # In the halo below the north row
    components.append(("u_window_prev.beat_reg", "sky130_fd_sc_hd__sdfxtp_1", "PLACED", 200.0, 998.56, "N"))

    # A spare cluster without its mix or tie cell
    components.append(("spare_0_0_inv_2", "sky130_fd_sc_hd__inv_2", "PLACED", 840.0, 700.0, "N"))
    components.append(("spare_0_1_sdfxtp_1", "sky130_fd_sc_hd__sdfxtp_1", "PLACED", 860.0, 700.0, "N"))

    pins = [("fill_prev_valid", "INPUT", "met2", 100.0, die[1]),
            ("fill_next_valid", "INPUT", "met2", 300.0, 0.0),
            ("vec_valid", "INPUT", "met3", 0.0, 700.0),
            ("rec_valid", "OUTPUT", "met3", die[0], 700.0),
            ("core_clk", "INPUT", "met2", 1000.0, 0.0),
            ("scan_in[0]", "INPUT", "met2", 150.0, 0.0),
            ("scan_out[0]", "OUTPUT", "met2", 250.0, 0.0)]
    nets = [("scan_in[0]", [("PIN", "scan_in[0]"), ("u_seq.state_reg", "SCD")]),
            ("state", [("u_seq.state_reg", "Q"), ("u_seq.count_reg", "SCD")]),
            ("count", [("u_seq.count_reg", "Q"), ("PIN", "scan_out[0]")]),
            ("beat", [("u_window_prev.beat_reg", "Q")]),
            ("core_clk", [("PIN", "core_clk"), ("spare_0_1_sdfxtp_1", "CLK")]),
            ("spare_input", [("u_seq.state_reg", "Q"), ("spare_0_0_inv_2", "A")])]

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN occ ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {dbu(die[0])} {dbu(die[1])} ) ;",
             f"ROW ROW_0 unithd {dbu(core[0])} {dbu(600.0)} N DO 4367 BY 1 STEP 460 0 ;",
             f"COMPONENTS {len(components)} ;"]
    for name, master, status, x, y, orient in components:
        lines.append(f"    - {name} {master} + {status} ( {dbu(x)} {dbu(y)} ) {orient} ;")
    lines += ["END COMPONENTS", f"PINS {len(pins)} ;"]
    for name, direction, layer, x, y in pins:
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"      + PORT + LAYER {layer} ( -70 -245 ) ( 70 245 ) + FIXED ( {dbu(x)} {dbu(y)} ) N ;")
    lines += ["END PINS", "SPECIALNETS 0 ;", "END SPECIALNETS", f"NETS {len(nets)} ;"]
    for name, connections in nets:
        lines.append(f"    - {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in connections) + " ;")
    lines += ["END NETS", "END DESIGN", ""]
    text = "\n".join(lines)

    (out / "placed.def").write_text(text)
    (out / "floorplan.def").write_text(text)
    (out / "outline.mk").write_text(f"export DIE_AREA = 0 0 {die[0]} {die[1]}\n"
                                    f"export CORE_AREA = {' '.join(str(value) for value in core)}\n")


if __name__ == "__main__":
    main()
