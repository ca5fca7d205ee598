#!/usr/bin/env python3
"""Core cycles from the release of core_rst_n to cycle 0 of the new run, at the rated clocks, over
every phase of cfg_clk against core_clk and a range of reset lengths. The registers follow the
configuration crossing (interface, "Configuration crossing" and "Resets"): the core's reset
synchronizer, the request and acknowledge synchronizers on both sides, the copy that the core
answers without taking, the resend that marks a second copy, and the root gate, which opens two
cycles after the shadow enable is set. The register side holds enable 1 and is idle before the
reset."""

import argparse
import math
import sys

CORE_NS = 11.695
CFG_NS = 37.037
GATE_CYCLES = 2


def copy_lands(phase, assert_ns, length_ns):
    """Time of the core_clk edge that loads the second shadow copy after the release."""
    release = assert_ns + length_ns
    core = dict(reset1=1, reset2=1, request1=0, request2=0, armed=1, acknowledge=0, resend=0)
    cfg = dict(resend1=0, resend2=0, pending=0, request=0, acknowledge1=0, acknowledge2=0)
    core_edge = (math.floor(assert_ns / CORE_NS) - 4) * CORE_NS
    cfg_edge = phase + (math.floor((assert_ns - phase) / CFG_NS) - 4) * CFG_NS
    asserted = False
    while core_edge < release + 200 * CORE_NS:
        now = min(core_edge, cfg_edge)
        # the reset clears the core at once, between edges too
        if not asserted and now >= assert_ns:
            core.update(reset1=0, reset2=0, request1=0, request2=0, armed=0, acknowledge=0, resend=1)
            asserted = True
        if core_edge <= cfg_edge:
            if assert_ns <= now < release:
                pass
            elif not core["reset2"]:
                core["reset2"], core["reset1"] = core["reset1"], 1
            else:
                load = core["request2"] and not core["acknowledge"] and core["armed"]
                if load and now > release:
                    return now
                core = dict(core, request1=cfg["request"], request2=core["request1"],
                            armed=core["armed"] or core["request2"], acknowledge=core["request2"])
            core_edge += CORE_NS
        else:
            busy = cfg["request"] or cfg["acknowledge2"]
            start = cfg["pending"] and not busy
            pending = 0 if start else (1 if cfg["resend2"] and not busy else cfg["pending"])
            request = 1 if start else (0 if cfg["acknowledge2"] else cfg["request"])
            cfg = dict(resend1=core["resend"], resend2=cfg["resend1"], pending=pending, request=request,
                       acknowledge1=core["acknowledge"], acknowledge2=cfg["acknowledge1"])
            cfg_edge += CFG_NS
    raise RuntimeError(f"no copy within 200 cycles (phase {phase:.3f} ns, reset {length_ns} ns)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bound", type=float, default=40.0, help="cycles that the interface states")
    parser.add_argument("--phases", type=int, default=200)
    args = parser.parse_args()
    worst = 0.0
    print("reset (ns)  copy lands after the release (cycles)  cycle 0 at most")
    for length in (0.5, 2.0, 5.0, 11.0, 20.0, 40.0, 80.0, 120.0, 300.0, 3000.0):
        times = []
        for i in range(args.phases):
            phase = CFG_NS * i / args.phases
            for j in range(12):
                assert_ns = 1000.0 + CORE_NS * j / 12
                times.append((copy_lands(phase, assert_ns, length) - assert_ns - length) / CORE_NS)
        worst = max(worst, max(times) + GATE_CYCLES)
        print(f"{length:10.1f}  {min(times):6.2f} to {max(times):6.2f}{'':24}{max(times) + GATE_CYCLES:6.2f}")
    print(f"cycle 0 at most {worst:.2f} core_clk cycles after the release, bound {args.bound:g}")
    if worst > args.bound:
        print(f"FAIL: {worst:.2f} cycles exceeds the bound of {args.bound:g}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
