#!/usr/bin/env python3
# ==============================================================================
#  macro_markers.py    M4 end-to-end spacing markers against the SRAM abstracts
# ==============================================================================
# Sign-off's DRC reports rule M4.S.2 (40 nm end to end on M4) where the kit's
# SRAM abstracts put a signal pin 24 nm from the end of the same macro's own
# M4 supply bar. This check stands in for that rule while the item is pending:
# it reads sign-off's marker list and passes only if every M4.S.2 marker lies
# in such a gap inside one macro, between that macro's own pin and bar as its
# LEF draws them. A marker anywhere else, on a wire of the design, fails it.
#
#   macro_markers.py VIOLATIONS DEF LEF [LEF ...]
#
# VIOLATIONS is drc/violations.txt of a sign-off run (rule x1 y1 x2 y2 in um).
# Exit 0: every marker explained; 1: a marker is not; 2: an input can't be read.

import re
import sys

RULE = "M4.S.2"
LAYER = "M4"
SLACK = 0.0015  # um; markers are edges, rounded to the GDS grid


def fail_input(text):
    print("macro_markers: ERROR %s" % text)
    sys.exit(2)


def read_lef(path, macros):
    """Signal pins and supply shapes on M4 of each macro in a LEF file."""
    name = pin = use = layer = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail_input("can't read %s: %s" % (path, error))
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and not line[0].isspace() and len(words) == 2:
            name = words[1]
            macros[name] = {"size": None, "pins": [], "bars": []}
        elif name is None:
            continue
        elif words[0] == "SIZE":
            macros[name]["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin, use = words[1], "SIGNAL"
        elif words[0] == "USE" and pin is not None:
            use = words[1].rstrip(";").strip()
        elif words[0] == "OBS":
            pin = None
            layer = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin is not None and layer == LAYER:
            box = tuple(float(v) for v in words[1:5])
            kind = "bars" if use in ("POWER", "GROUND") else "pins"
            macros[name][kind].append(box)
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    return macros


def read_def(path, masters):
    """Placed instances of the named masters: (name, master, x, y, orient) in um."""
    units = None
    found = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    try:
        handle = open(path)
    except OSError as error:
        fail_input("can't read %s: %s" % (path, error))
    with handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = pattern.match(line)
            if match and match.group(2) in masters:
                found.append((match.group(1), match.group(2), float(match.group(3)),
                              float(match.group(4)), match.group(5)))
    if units is None:
        fail_input("%s has no UNITS line" % path)
    return [(n, m, x / units, y / units, o) for n, m, x, y, o in found]


def to_local(x, y, inst, size):
    """A point of the die in the macro's own frame."""
    _, _, ox, oy, orient = inst
    width, height = size
    dx, dy = x - ox, y - oy
    if orient == "N":
        return dx, dy
    if orient == "FN":
        return width - dx, dy
    if orient == "S":
        return width - dx, height - dy
    if orient == "FS":
        return dx, height - dy
    fail_input("orientation %s of %s is not handled" % (orient, inst[0]))


def explained(marker, instances, macros):
    """The instance whose own pin and bar bound the marker, or None."""
    x1, y1, x2, y2 = marker
    for inst in instances:
        view = macros[inst[1]]
        a = to_local(x1, y1, inst, view["size"])
        b = to_local(x2, y2, inst, view["size"])
        lx1, lx2 = sorted((a[0], b[0]))
        ly1, ly2 = sorted((a[1], b[1]))
        for pin in view["pins"]:
            if not (pin[1] - SLACK <= ly1 and ly2 <= pin[3] + SLACK):
                continue
            for bar in view["bars"]:
                if not (bar[1] - SLACK <= ly1 and ly2 <= bar[3] + SLACK):
                    continue
                # The gap between the pin's inner end and the bar's near end,
                # on whichever side of the pin the bar lies.
                if bar[0] >= pin[2]:
                    gap = (pin[2], bar[0])
                elif bar[2] <= pin[0]:
                    gap = (bar[2], pin[0])
                else:
                    continue
                if gap[1] - gap[0] < 0.040 and gap[0] - SLACK <= lx1 and lx2 <= gap[1] + SLACK:
                    return inst[0]
    return None


def main(argv):
    if len(argv) < 4:
        fail_input("usage: macro_markers.py VIOLATIONS DEF LEF [LEF ...]")
    violations, def_path, lef_paths = argv[1], argv[2], argv[3:]
    macros = {}
    for path in lef_paths:
        read_lef(path, macros)
    for name, view in macros.items():
        if view["size"] is None or not view["pins"] or not view["bars"]:
            fail_input("LEF of %s gives no size, M4 pins or M4 supply bars" % name)
    instances = read_def(def_path, set(macros))
    if not instances:
        fail_input("%s places no instance of %s" % (def_path, ", ".join(sorted(macros))))

    markers = []
    try:
        lines = open(violations).read().splitlines()
    except OSError as error:
        fail_input("can't read %s: %s" % (violations, error))
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 5:
            fail_input("%s:%d: unparsed line: %s" % (violations, number, line))
        if words[0] != RULE:
            continue
        try:
            markers.append(tuple(float(v) for v in words[1:5]))
        except ValueError:
            fail_input("%s:%d: unparsed line: %s" % (violations, number, line))

    outside = []
    hosts = set()
    for marker in markers:
        host = explained(marker, instances, macros)
        if host is None:
            outside.append(marker)
        else:
            hosts.add(host)
    print("macro_markers: %d %s markers, %d inside %d macros between a pin and the macro's own bar"
          % (len(markers), RULE, len(markers) - len(outside), len(hosts)))
    for marker in outside[:20]:
        print("macro_markers: FAIL %s marker at %.4f %.4f %.4f %.4f is not a macro's own gap"
              % ((RULE,) + marker))
    if outside:
        print("macro_markers: FAIL %d markers not explained" % len(outside))
        return 1
    print("macro_markers: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
