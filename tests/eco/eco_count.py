#!/usr/bin/env python3
# ==============================================================================
#  eco_count.py    ECO size and Vt mix against the routed base
# ==============================================================================
# Usage: eco_count.py [--functional] BASE.def ECO.def
# Exit 0: within the limits; 1: a limit is broken; 2: a DEF can't be read.
# A functional ECO may remove the cells of the logic that it replaces; a
# timing ECO may not.

import re
import sys

CHANGE_LIMIT = 0.04
SLVT_LIMIT = 0.32
MACRO = re.compile(r"^fakeram")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SLVT = re.compile(r"_ASAP7_75t_SL$")


def read_components(path):
    """Instance name to (master, placement) from the COMPONENTS section."""
    try:
        text = open(path).read()
    except OSError as error:
        print("eco_count: ERROR can't read %s: %s" % (path, error))
        sys.exit(2)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section is None:
        print("eco_count: ERROR %s has no COMPONENTS section" % path)
        sys.exit(2)
    components = {}
    for statement in section.group(2).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "LOCKED", "COVER"):
                place = (words[index + 2], words[index + 3], words[index + 5])
        components[words[1]] = (words[2], place)
    if len(components) != int(section.group(1)):
        print("eco_count: ERROR %s declares %s components and lists %d"
              % (path, section.group(1), len(components)))
        sys.exit(2)
    return components


def standard(components):
    return {name: entry for name, entry in components.items()
            if not MACRO.match(entry[0]) and not PHYSICAL.match(entry[0])}


arguments = sys.argv[1:]
functional = "--functional" in arguments
if functional:
    arguments.remove("--functional")
if len(arguments) != 2:
    print("eco_count: ERROR usage: eco_count.py [--functional] BASE.def ECO.def")
    sys.exit(2)
base_path, eco_path = arguments
base = read_components(base_path)
eco = read_components(eco_path)
failures = []

# ------------------------------------------------------------------------------
#  Cells changed or added
# ------------------------------------------------------------------------------
base_cells = standard(base)
eco_cells = standard(eco)
changed = sum(1 for name, entry in eco_cells.items()
              if name in base_cells and base_cells[name][0] != entry[0])
added = sum(1 for name in eco_cells if name not in base_cells)
removed = sum(1 for name in base_cells if name not in eco_cells)
share = (changed + added) / len(base_cells)
line = "%d changed and %d added of %d base cells (%.2f%%, limit %.0f%%)" % (
    changed, added, len(base_cells), 100 * share, 100 * CHANGE_LIMIT)
if share > CHANGE_LIMIT:
    failures.append("changes " + line)
else:
    print("pass changes " + line)

if removed and not functional:
    failures.append("removed %d base cells" % removed)
elif removed:
    print("note removed %d base cells of the replaced logic" % removed)

# ------------------------------------------------------------------------------
#  Vt mix
# ------------------------------------------------------------------------------
slvt = sum(1 for master, _ in eco_cells.values() if SLVT.search(master))
line = "%d of %d cells (%.1f%%, limit %.0f%%)" % (
    slvt, len(eco_cells), 100.0 * slvt / len(eco_cells), 100 * SLVT_LIMIT)
if slvt > SLVT_LIMIT * len(eco_cells):
    failures.append("SLVT " + line)
else:
    print("pass SLVT " + line)

# ------------------------------------------------------------------------------
#  Macros
# ------------------------------------------------------------------------------
base_macros = {name: entry for name, entry in base.items() if MACRO.match(entry[0])}
moved = [name for name, entry in base_macros.items() if eco.get(name) != entry]
if moved:
    failures.append("macros %d of %d not as in the base, such as %s" % (
        len(moved), len(base_macros), moved[0]))
else:
    print("pass macros %d in their base places" % len(base_macros))

for failure in failures:
    print("FAIL " + failure)
print("ECO COUNT %s" % ("FAILED" if failures else "PASSED"))
sys.exit(1 if failures else 0)
