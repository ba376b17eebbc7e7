#!/usr/bin/env python3
# ==============================================================================
#  eco_design.py    design description of a patched source copy
# ==============================================================================
"""python3 flow/eco_design.py COPY

Rewrites COPY/design.json so that its RTL, testbench, model and constraint
paths name the files inside COPY, which make has patched. Documents and
other paths stay as they are.
"""

import json
import pathlib
import sys

COPIED = ("rtl/", "tb/", "model/", "constraints/")


def moved(path, copy):
    return f"{copy}/{path}" if path.startswith(COPIED) else path


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    copy = sys.argv[1].rstrip("/")
    target = pathlib.Path(copy) / "design.json"
    design = json.loads(target.read_text())
    changed = 0
    for section in (design, design.get("bench", {}), design.get("flow", {})):
        for key in ("files", "sdc"):
            if key in section:
                section[key] = [moved(path, copy) for path in section[key]]
                changed += len(section[key])
    if "model" in design:
        design["model"] = moved(design["model"], copy)
    if not changed:
        raise SystemExit(f"eco_design: {target} lists no source file")
    target.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_design: {changed} paths of {target} point into {copy}")


if __name__ == "__main__":
    main()
