#!/usr/bin/env python3
# ==============================================================================
#  ir_inputs.py    feed points and instance powers for the grid analysis
# ==============================================================================
# Writes, for the flow's own drop analysis, the feed points of each supply
# net from the sign-off configuration and the instance powers that a sign-off
# run measured on the workload.
#
#   ir_inputs.py CONFIG INSTANCES_TSV OUTPUT_DIR

import os
import sys
import tomllib

SUPPLY = {"VDD": 0.7, "VSS": 0.0}


def main(argv):
    if len(argv) != 4:
        sys.exit("usage: ir_inputs.py CONFIG INSTANCES_TSV OUTPUT_DIR")
    config_path, powers_path, output = argv[1:]
    os.makedirs(output, exist_ok=True)

    with open(config_path, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    for net, volts in SUPPLY.items():
        if net not in sources:
            sys.exit("ir_inputs: %s has no sources for %s" % (config_path, net))
        with open(os.path.join(output, net + ".vsrc"), "w") as handle:
            for layer, x, y in sources[net]:
                handle.write("%.3f, %.3f, 1, %.2f\n" % (x, y, volts))

    count = 0
    with open(powers_path) as handle, open(os.path.join(output, "powers.tcl"), "w") as script:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:1] != ["instance"] or "total_w" not in header:
            sys.exit("ir_inputs: %s has no instance and total_w columns" % powers_path)
        column = header.index("total_w")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            power = float(fields[column])
            if power > 0:
                script.write("instance_power {%s} %.6e\n" % (fields[0], power))
                count += 1
    print("ir_inputs: %d feed points of VDD, %d of VSS, %d instance powers"
          % (len(sources["VDD"]), len(sources["VSS"]), count))


if __name__ == "__main__":
    main(sys.argv)
