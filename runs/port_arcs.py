#!/usr/bin/env python3
# ==============================================================================
#  port_arcs.py    worst port arcs of the block's timing models
# ==============================================================================
"""Print the worst clock arc of each port group from the slow and fast timing
models, as the port arc table of the hand-off notes, section 5.

    python3 runs/port_arcs.py [SLOW.lib FAST.lib]
"""

import math
import re
import sys

GROUPS = (
    ("req_", "clk", "``req_``"),
    ("rsp_", "clk", "``rsp_``"),
    ("rsp_ack_", "clk", "``rsp_ack_``"),
    ("coh_", "clk", "``coh_``"),
    ("coh_ack_", "clk", "``coh_ack_``"),
    ("ext_req_", "clk", "``ext_req_``"),
    ("ext_rsp_", "clk", "``ext_rsp_``"),
    ("apb_", "pclk", "``apb_`` (``pclk``)"),
)
KINDS = {"rising_edge": "output", "setup_rising": "setup", "hold_rising": "hold"}
LOAD_FF = 4.0


def fail(message):
    raise SystemExit(f"port_arcs: {message}")


def parse(path):
    """Liberty text as nested groups of (kind, arguments, attributes, groups)."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    tokens = re.findall(r'"[^"]*"|[^\s(){}:;,"]+|[(){}:;,]', text)
    top = ("file", [], {}, [])
    stack = [top]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        position += 1
        if token == "}":
            if len(stack) == 1:
                fail(f"unbalanced '}}' in {path}")
            stack.pop()
            continue
        if position >= len(tokens):
            fail(f"{path} ends inside '{token}'")
        if tokens[position] == ":":
            stack[-1][2][token] = tokens[position + 1].strip('"')
            position += 2
        elif tokens[position] == "(":
            try:
                end = tokens.index(")", position)
            except ValueError:
                fail(f"'{token}(' is not closed in {path}")
            arguments = [t.strip('"') for t in tokens[position + 1:end] if t != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                group = (token, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position += 1
                continue
            stack[-1][2][token] = arguments
        else:
            fail(f"cannot parse '{token} {tokens[position]}' in {path}")
        if position < len(tokens) and tokens[position] == ";":
            position += 1
    if len(stack) != 1:
        fail(f"{path} ends inside group {stack[-1][0]}")
    return top


def numbers(strings):
    return [float(value) for string in strings for value in string.split(",") if value.strip()]


def interpolate(index, values, point):
    # Points outside an index are extrapolated linearly from its two end values.
    if len(index) == 1:
        return values[0]
    low = 0
    while low < len(index) - 2 and index[low + 1] < point:
        low += 1
    share = (point - index[low]) / (index[low + 1] - index[low])
    return values[low] + share * (values[low + 1] - values[low])


def lookup(table, templates, point, where):
    kind, arguments, attributes, _ = table
    if arguments and arguments[0] == "scalar":
        return numbers(attributes["values"])[0]
    template = templates.get(arguments[0] if arguments else "")
    if template is None:
        fail(f"{kind} of {where} has no template")

    axes = []
    for number in (1, 2):
        variable = template.get(f"variable_{number}")
        if variable is None:
            break
        index = attributes.get(f"index_{number}", template.get(f"index_{number}"))
        if not index:
            fail(f"{kind} of {where} lacks index_{number} ({variable})")
        if variable not in point:
            fail(f"{kind} of {where} depends on {variable}")
        axes.append((numbers(index), point[variable]))

    values = numbers(attributes.get("values", []))
    if not axes or len(values) != math.prod(len(index) for index, _ in axes):
        fail(f"{kind} of {where} does not match its index")
    if len(axes) == 1:
        return interpolate(axes[0][0], values, axes[0][1])
    (rows, row_point), (columns, column_point) = axes
    width = len(columns)
    across = [interpolate(columns, values[start:start + width], column_point)
              for start in range(0, len(values), width)]
    return interpolate(rows, across, row_point)


def arcs(path):
    """Largest and smallest clock-to-output, setup and hold of each group, in ps."""
    library = next((g for g in parse(path)[3] if g[0] == "library"), None)
    if library is None:
        fail(f"no library in {path}")
    units = library[2]
    time = re.fullmatch(r"(\d*\.?\d+)\s*(ps|ns)", units.get("time_unit", ""), re.I)
    load = units.get("capacitive_load_unit", [])
    if not time or len(load) != 2 or load[1].lower() not in ("ff", "pf"):
        fail(f"{path} lacks a time_unit or capacitive_load_unit in ps/ns and fF/pF")
    time_ps = float(time.group(1)) * (1000.0 if time.group(2).lower() == "ns" else 1.0)
    load_ff = float(load[0]) * (1000.0 if load[1].lower() == "pf" else 1.0)
    point = {
        "input_net_transition": 0.0,
        "related_pin_transition": 0.0,
        "constrained_pin_transition": 0.0,
        "total_output_net_capacitance": LOAD_FF / load_ff,
    }
    templates = {g[1][0]: g[2] for g in library[3] if g[0] == "lu_table_template" and g[1]}

    found = {prefix: {"output": [], "setup": [], "hold": []} for prefix, _, _ in GROUPS}
    pending = [g for g in library[3] if g[0] == "cell"]
    while pending:
        group = pending.pop()
        pending.extend(g for g in group[3] if g[0] in ("pin", "bus", "bundle"))
        if group[0] == "cell" or not group[1]:
            continue
        name = group[1][0]
        matches = [entry for entry in GROUPS if name.startswith(entry[0])]
        if not matches:
            continue
        prefix, clock, _ = max(matches, key=lambda entry: len(entry[0]))

        for timing in (g for g in group[3] if g[0] == "timing"):
            if timing[2].get("related_pin") != clock:
                continue
            kind = KINDS.get(timing[2].get("timing_type"))
            if kind is None:
                continue
            tables = ("cell_rise", "cell_fall")
            if kind != "output":
                tables = ("rise_constraint", "fall_constraint")
            for table in (g for g in timing[3] if g[0] in tables):
                figure = lookup(table, templates, point, f"{name} in {path}")
                found[prefix][kind].append(time_ps * figure)
    return found


def main():
    if len(sys.argv) not in (1, 3):
        raise SystemExit(__doc__)
    slow, fast = sys.argv[1:] or ("views/memcache_slow.lib", "views/memcache_fast.lib")
    slow_arcs, fast_arcs = arcs(slow), arcs(fast)

    rows = []
    for prefix, _, label in GROUPS:
        figures = []
        for found, kind, worst, path in (
            (slow_arcs, "output", max, slow),
            (fast_arcs, "output", min, fast),
            (slow_arcs, "setup", max, slow),
            (fast_arcs, "hold", max, fast),
        ):
            if not found[prefix][kind]:
                fail(f"no {kind} arc of {prefix} in {path}")
            figures.append(f"{worst(found[prefix][kind]):,.1f}")
        rows.append((label, figures))

    rule = "=" * 20 + (" " + "=" * 10) * 4
    print(f"Written by runs/port_arcs.py from {slow} and {fast}")
    print()
    print(rule)
    print(f"{'Ports':<20} {'Output,':<10} {'Output,':<10} {'Setup,':<10} {'Hold,'}")
    print(f"{'':<20} {'slow late':<10} {'fast early':<10} {'slow':<10} {'fast'}")
    print(rule)
    for label, figures in rows:
        print(f"{label:<20} " + " ".join(f"{figure:<10}" for figure in figures).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
