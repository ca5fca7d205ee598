#!/usr/bin/env python3
"""Copy of the RTL in which the output queue's head_valid loses its reset,
so rec_valid stays unknown after reset, with its file list."""

import json
import pathlib
import shutil
import sys

MODULE = "rtl/occ_record_out.sv"
LOST_LINE = "head_valid <= 1'b0;"


def main():
    out = pathlib.Path(sys.argv[1])
    rtl = out / "rtl"
    shutil.rmtree(rtl, ignore_errors=True)
    rtl.mkdir(parents=True)

    files = json.loads(pathlib.Path("design.json").read_text())["files"]
    listed = []
    for name in files:
        text = pathlib.Path(name).read_text()
        if name == MODULE:
            lines = text.splitlines(keepends=True)
            hits = [index for index, line in enumerate(lines) if line.strip() == LOST_LINE]
            if len(hits) != 1:
                print(f"{MODULE}: {len(hits)} lines '{LOST_LINE}', expected one", file=sys.stderr)
                return 1
            del lines[hits[0]]
            text = "".join(lines)
        copy = rtl / pathlib.Path(name).name
        copy.write_text(text)
        listed.append(str(copy.resolve()))

    (out / "rtl.f").write_text("\n".join(listed) + "\n")
    print(f"{MODULE}: reset of head_valid removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
