#!/usr/bin/env python3
# ==============================================================================
#  check_lead.py    macro clock lead of a clock report
# ==============================================================================
"""python3 flow/check_lead.py CLOCK_REPORT MINIMUM_PS

Reads the macro table of flow/report_clock.tcl and fails when a macro's
lead at the fast corner is under MINIMUM_PS, or when no macro is listed.
"""

import sys


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    path, minimum = sys.argv[1], float(sys.argv[2])
    leads = {}
    in_table = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["macro", "lead_fast", "lead_slow"]:
                in_table = True
                continue
            if in_table and line.startswith("(times in ps"):
                break
            if in_table and words:
                if len(words) != 5:
                    raise SystemExit(f"check_lead: {path}: unread line: {line.strip()}")
                leads[words[0]] = float(words[1])
    if not leads:
        raise SystemExit(f"check_lead: {path} lists no macro")
    short = {name: lead for name, lead in leads.items() if lead < minimum}
    worst = min(leads, key=leads.get)
    for name, lead in sorted(short.items()):
        print(f"FAIL {name}: lead {lead:.1f} ps at the fast corner, under {minimum:.1f}")
    print(f"check_lead: {len(leads)} macros, least lead {leads[worst]:.1f} ps ({worst})")
    if short:
        raise SystemExit(f"check_lead: {len(short)} macros lead by less than {minimum:.1f} ps")


if __name__ == "__main__":
    main()
