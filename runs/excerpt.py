#!/usr/bin/env python3
# ==============================================================================
#  excerpt.py    short timing excerpts of a sign-off run
# ==============================================================================
"""Print the verdict lines of a sign-off log, the ten worst setup paths at the
slow corner and the ten worst hold paths at the fast corner of each mode.

    python3 runs/excerpt.py build/signoff/full.log build/signoff/full > runs/NAME.txt
"""

import pathlib
import re
import sys


def paths(report):
    """(slack, startpoint, endpoint) of each path of an OpenSTA report."""
    found = []
    start = end = None
    for line in report.read_text().splitlines():
        if line.startswith("Startpoint:"):
            start = line.split(":", 1)[1].strip().split(" (")[0]
        elif line.startswith("Endpoint:"):
            end = line.split(":", 1)[1].strip().split(" (")[0]
        else:
            match = re.match(r"\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
            if match:
                if start is None or end is None:
                    raise SystemExit(f"excerpt: slack without its path in {report}")
                found.append((float(match.group(1)), start, end))
                start = end = None
    return found


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    log, run = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])

    print(f"Written by runs/excerpt.py from {log} and {run}")
    print()
    print("Verdict lines")
    for line in log.read_text().splitlines():
        if re.match(r"^(PASS|FAIL|OPEN|ERROR|N/A|SIGNOFF)\b", line):
            print("  " + line[:160])

    for mode in ("func", "shift"):
        for corner, kind in (("SS", "setup"), ("FF", "hold")):
            report = run / "timing" / mode / corner / f"{kind}.rpt"
            if not report.exists():
                raise SystemExit(f"excerpt: {report} is missing")
            rows = paths(report)
            if not rows:
                raise SystemExit(f"excerpt: no path in {report}")
            print()
            print(f"Ten worst {kind} paths, mode {mode}, corner {corner} (ns)")
            for slack, start, end in sorted(rows)[:10]:
                print(f"  {slack:+8.4f}  {start}  ->  {end}")


if __name__ == "__main__":
    main()
