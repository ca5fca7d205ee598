#!/usr/bin/env python3
"""Landing checks: each step is a make target, and every step runs even
when an earlier one failed, so one run shows every miss."""

import subprocess
import sys
import time

STEPS = [
    ("function", "signoff-function"),
    ("function of the second revision", "rev2_function"),
    ("function of the third revision", "rev3_function"),
    ("whole far-vector frames of the three revisions", "frame_cycles"),
    ("whole window-field frames of the three revisions", "frame_cycles_window"),
    ("place", "place"),
    ("equivalence", "equivalence"),
    ("early sign-off", "early_place"),
    ("layout targets", "check_layout"),
    ("layout check on a bad design", "check_layout_case"),
]


def main():
    passed = 0
    failed = 0
    for title, target in STEPS:
        start = time.time()
        result = subprocess.run(["make", "--no-print-directory", target])
        minutes = (time.time() - start) / 60
        verdict = "PASS" if result.returncode == 0 else "FAIL"
        print(f"ci: {title} (make {target}) {verdict} in {minutes:.1f} min", flush=True)
        if result.returncode == 0:
            passed += 1
        else:
            failed += 1
    print(f"ci: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
