#!/usr/bin/env python3
# ==============================================================================
#  cell_wrappers.py    LVT cell modules over the kit's RVT models
# ==============================================================================
"""The kit's Verilog models cover the RVT cells only. Each LVT cell that the
netlist uses gets a module of its own that instantiates the RVT model, read
from the kit at run time, with the same pins."""

import re
import sys

netlist, output, *models = sys.argv[1:]

ports = {}
for path in models:
    text = open(path).read()
    for match in re.finditer(r"module\s+(\w+)_ASAP7_75t_R\s*\((.*?)\);(.*?)endmodule", text, re.S):
        name, body = match.group(1), match.group(3)
        directions = {}
        for kind, names in re.findall(r"^\s*(input|output|inout)\s+([^;]*);", body, re.M):
            for pin in names.split(","):
                directions[pin.strip()] = kind
        order = [pin.strip() for pin in match.group(2).split(",") if pin.strip()]
        ports[name] = [(pin, directions[pin]) for pin in order]

used = sorted(set(re.findall(r"^\s*(\w+)_ASAP7_75t_L\s", open(netlist).read(), re.M)))
missing = [name for name in used if name not in ports]
if missing:
    sys.exit("cell_wrappers: no RVT model for %s" % ", ".join(missing))

with open(output, "w") as out:
    for name in used:
        pins = ports[name]
        out.write("module %s_ASAP7_75t_L (%s);\n" % (name, ", ".join(pin for pin, _ in pins)))
        for pin, kind in pins:
            out.write("  %s %s;\n" % (kind, pin))
        connections = ", ".join(".%s(%s)" % (pin, pin) for pin, _ in pins)
        out.write("  %s_ASAP7_75t_R rvt (%s);\nendmodule\n\n" % (name, connections))
print("cell_wrappers: %d LVT cells" % len(used))
