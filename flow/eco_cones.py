#!/usr/bin/env python3
# ==============================================================================
#  eco_cones.py    changed logic cones between two synthesized netlists
# ==============================================================================
"""python3 flow/eco_cones.py OLD.v NEW.v OUT.tcl --lef LEF... --lib LIBERTY...

Compares the synthesized netlist of the frozen RTL (OLD) with that of the
patched RTL (NEW). Every endpoint (an output port, or an input pin of a
register, clock gate or macro) whose fan-in cone differs in structure is
listed, with the cone of NEW that drives it. OUT.tcl holds the cells, nets
and endpoints as Tcl lists for the layout ECO to build.

Registers, clock gates, macros and ports keep their names between the two
netlists, so they are the leaves by which the two cones are compared.
Combinational cells and nets get new names in every synthesis, so cones are
compared by cell function and pin, not by name, size or Vt. Buffers and
pairs of inverters count as wires. Synthesis of a changed RTL also
restructures logic that did not change, so an endpoint whose cones differ in
structure is then simulated: both cones get the same random values at their
leaves, and only an endpoint whose two values differ is taken as changed.
An endpoint missed that way is a fault that the equivalence proof of the
patched layout against the patched RTL finds.
"""

import gzip
import hashlib
import random
import re
import sys

VECTORS = 2048
MASK = (1 << VECTORS) - 1

FLAVOUR = re.compile(r"(xp?\d+)?_ASAP7_75t_(SL|L|R)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF|fakeram)")
TIES = re.compile(r"^TIE(HI|LO)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bB][01]|[(){},;.]|\[[^\]]*\]")


def function(master):
    """A cell's function, without drive strength and Vt."""
    return FLAVOUR.sub("", master)


def fail(message):
    raise SystemExit(f"eco_cones: {message}")


# ------------------------------------------------------------------------------
#  Pin directions
# ------------------------------------------------------------------------------
def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].upper()
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions


# ------------------------------------------------------------------------------
#  Cell functions
# ------------------------------------------------------------------------------
def read_liberty_functions(paths):
    """Output pin functions by cell function, as Python expressions."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    if not re.fullmatch(r"[A-Za-z0-9_~&|^() ]*", text):
                        fail(f"{path}: cell {cell} pin {pin}: unread function {match.group(1)}")
                    functions.setdefault(function(cell), {})[pin] = compile(text, cell, "eval")
    return functions


# ------------------------------------------------------------------------------
#  Netlist
# ------------------------------------------------------------------------------
def bare(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances as name -> (master, {pin: net}), and the output ports."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    body = text[text.index(";") + 1:]
    instances = {}
    outputs = []
    inputs = []
    for statement in body.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens or tokens[0] in ("endmodule", "wire"):
            continue
        if tokens[0] in ("input", "output", "inout"):
            width = [token for token in tokens[1:] if token.startswith("[")]
            names = [bare(token) for token in tokens[1:] if token not in (",",) and not token.startswith("[")]
            bits = []
            if width:
                high, low = (int(value) for value in width[0][1:-1].split(":"))
                step = -1 if high >= low else 1
                for name in names:
                    bits += [f"{name}[{index}]" for index in range(high, low + step, step)]
            else:
                bits = names
            (outputs if tokens[0] == "output" else inputs).extend(bits)
            continue
        if tokens[0] == "assign":
            fail(f"{path}: assign statements are not read ({statement.strip()[:60]})")
        master, name = tokens[0], bare(tokens[1])
        pins = {}
        index = 2
        while index < len(tokens):
            if tokens[index] == "." and index + 3 < len(tokens) and tokens[index + 2] == "(":
                pin = tokens[index + 1]
                if tokens[index + 3] == ")":
                    index += 4
                    continue
                if tokens[index + 3] == "{":
                    end = tokens.index("}", index + 3)
                    bits = [bare(token) for token in tokens[index + 4:end] if token != ","]
                    for position, net in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - position}]"] = net
                    index = end + 2
                    continue
                net = bare(tokens[index + 3])
                if tokens[index + 4] != ")":
                    fail(f"{path}: instance {name}: pin {pin} is not a single net")
                pins[pin] = net
                index += 5
            else:
                index += 1
        instances[name] = (master, pins)
    return instances, inputs, outputs


class Netlist:
    def __init__(self, path, directions):
        self.instances, self.inputs, self.outputs = read_netlist(path)
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            if master not in directions:
                fail(f"{path}: no LEF for {master}")
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    fail(f"{path}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
        self.directions = directions
        self.memo = {}
        self.inverted = {}
        self.values = {}

    def is_leaf_cell(self, master):
        return bool(SEQUENTIAL.match(master))

    def leaf(self, net):
        """The leaf that drives NET, or None for a combinational cell."""
        if re.fullmatch(r"\d+'[bB][01]", net):
            return ("const", net[-1])
        if net in self.driver:
            name, pin = self.driver[net]
            master = self.instances[name][0]
            if self.is_leaf_cell(master):
                return ("pin", name, pin)
            if TIES.match(master):
                return ("const", "1" if "HI" in master else "0")
            return None
        if net in self.inputs:
            return ("port", net)
        return ("undriven", net)

    def signature(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = hashlib.sha1(repr(leaf).encode()).hexdigest()
                stack.pop()
                continue
            name, out_pin = self.driver[current]
            master, pins = self.instances[name]
            inputs = sorted((pin, net) for pin, net in pins.items()
                            if self.directions[master][pin] != "OUTPUT")
            missing = [net for _, net in inputs if net not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            kind = function(master)
            if kind == "BUF":
                self.memo[current] = self.memo[inputs[0][1]]
            elif kind == "INV" and self.memo[inputs[0][1]] in self.inverted:
                self.memo[current] = self.inverted[self.memo[inputs[0][1]]]
            else:
                text = repr((kind, out_pin, [(pin, self.memo[net]) for pin, net in inputs]))
                self.memo[current] = hashlib.sha1(text.encode()).hexdigest()
                if kind == "INV":
                    self.inverted[self.memo[current]] = self.memo[inputs[0][1]]
            stack.pop()
        return self.memo[net]

    def value(self, net, functions):
        """NET's values over the random vectors, the same leaves giving the
        same values in every netlist."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                if leaf[0] == "const":
                    self.values[current] = MASK if leaf[1] == "1" else 0
                else:
                    seed = hashlib.sha1(repr(leaf).encode()).hexdigest()
                    self.values[current] = random.Random(seed).getrandbits(VECTORS)
                stack.pop()
                continue
            name, out_pin = self.driver[current]
            master, pins = self.instances[name]
            inputs = {pin: pin_net for pin, pin_net in pins.items()
                      if self.directions[master][pin] != "OUTPUT"}
            missing = [pin_net for pin_net in inputs.values() if pin_net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            kind = function(master)
            if kind not in functions or out_pin not in functions[kind]:
                fail(f"no function for {master} pin {out_pin}")
            result = eval(functions[kind][out_pin], {}, {pin: self.values[pin_net] for pin, pin_net in inputs.items()})
            self.values[current] = result & MASK
            stack.pop()
        return self.values[net]

    def endpoints(self):
        """Endpoint -> net: output ports, and inputs of leaf cells."""
        found = {}
        for port in self.outputs:
            found[("port", port)] = port
        for name, (master, pins) in self.instances.items():
            if not self.is_leaf_cell(master):
                continue
            for pin, net in pins.items():
                if self.directions[master][pin] != "OUTPUT":
                    found[("pin", name, pin)] = net
        return found


# ------------------------------------------------------------------------------
#  Comparison
# ------------------------------------------------------------------------------
def main():
    arguments = sys.argv[1:]
    if len(arguments) < 7 or "--lef" not in arguments or "--lib" not in arguments:
        raise SystemExit(__doc__)
    old_path, new_path, out_path = arguments[:3]
    lef_at, lib_at = arguments.index("--lef"), arguments.index("--lib")
    lefs = arguments[lef_at + 1:lib_at] if lef_at < lib_at else arguments[lef_at + 1:]
    libs = arguments[lib_at + 1:] if lib_at > lef_at else arguments[lib_at + 1:lef_at]
    directions = read_lef_directions(lefs)
    functions = read_liberty_functions(libs)
    old = Netlist(old_path, directions)
    new = Netlist(new_path, directions)

    old_leaves = {name for name, (master, _) in old.instances.items() if old.is_leaf_cell(master)}
    new_leaves = {name for name, (master, _) in new.instances.items() if new.is_leaf_cell(master)}
    if old_leaves != new_leaves:
        only_old = sorted(old_leaves - new_leaves)[:5]
        only_new = sorted(new_leaves - old_leaves)[:5]
        fail(f"registers, gates or macros differ: only in old {only_old}, only in new {only_new}")
    for name in new_leaves:
        if function(old.instances[name][0]) != function(new.instances[name][0]):
            fail(f"{name} is {old.instances[name][0]} in old and {new.instances[name][0]} in new")

    old_ends = old.endpoints()
    new_ends = new.endpoints()
    if set(old_ends) != set(new_ends):
        fail("the endpoints of the two netlists differ")
    restructured = [end for end in new_ends
                    if old.signature(old_ends[end]) != new.signature(new_ends[end])]
    changed = sorted(end for end in restructured
                     if old.value(old_ends[end], functions) != new.value(new_ends[end], functions))

    # Cone of NEW behind each changed endpoint
    cells = {}
    nets = {}
    for end in changed:
        stack = [new_ends[end]]
        while stack:
            net = stack.pop()
            if new.leaf(net) is not None:
                continue
            name, _ = new.driver[net]
            if name in cells:
                continue
            master, pins = new.instances[name]
            cells[name] = master
            for pin, out_net in pins.items():
                if directions[master][pin] == "OUTPUT" and out_net not in nets:
                    nets[out_net] = f"n{len(nets)}"
            stack.extend(net for pin, net in pins.items() if directions[master][pin] != "OUTPUT")

    def reference(net):
        leaf = new.leaf(net)
        if leaf is None:
            return ["new", nets[net]]
        if leaf[0] == "undriven":
            fail(f"net {net} in a changed cone has no driver")
        return list(leaf)

    def tcl(items):
        return "{" + " ".join("{" + str(item) + "}" for item in items) + "}"

    lines = [
        "# Written by flow/eco_cones.py from",
        f"#   old: {old_path}",
        f"#   new: {new_path}",
        f"# {len(changed)} changed endpoints, {len(cells)} cells in their cones",
        "set eco_cells {",
    ]
    for name in sorted(cells):
        lines.append(f"    {{{{{name}}} {cells[name]}}}")
    lines.append("}")
    lines.append("set eco_pins {")
    for name in sorted(cells):
        master, pins = new.instances[name]
        for pin in sorted(pins):
            lines.append(f"    {{{{{name}}} {pin} {tcl(reference(pins[pin]))}}}")
    lines.append("}")
    lines.append("set eco_endpoints {")
    for end in changed:
        lines.append(f"    {{{tcl(end)} {tcl(reference(new_ends[end]))}}}")
    lines.append("}")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    for end in changed:
        print("changed endpoint " + " ".join(end))
    print(f"eco_cones: {len(new_ends)} endpoints, {len(restructured)} restructured, "
          f"{len(changed)} changed over {VECTORS} random vectors, "
          f"{len(cells)} cells in their cones of the new netlist")
    if not changed:
        fail("no endpoint changed")


if __name__ == "__main__":
    main()
