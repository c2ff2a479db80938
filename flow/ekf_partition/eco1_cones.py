#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)


class Library:
    """Pin directions, output functions and sequential cells from Liberty."""

    def __init__(self, paths):
        self.outputs = {}
        self.functions = {}
        self.sequential = set()
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                self.read(handle)

    def read(self, handle):
        cell = pin = None
        for line in handle:
            match = re.match(r"\s*(cell|pin|bus)\s*\(\s*\"?([^\"\s)]+)\"?\s*\)", line)
            if match:
                kind, name = match.groups()
                if kind == "cell":
                    cell, pin = name, None
                    self.outputs[cell] = set()
                else:
                    pin = name
                continue
            if cell is None:
                continue
            if re.match(r"\s*(ff|latch)\s*\(|\s*clock_gating_integrated_cell", line):
                self.sequential.add(cell)
            elif re.match(r"\s*direction\s*:\s*output", line) and pin:
                self.outputs[cell].add(pin)
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and pin:
                self.functions[(cell, pin)] = match.group(1).replace(" ", "")

    def is_output(self, master, pin):
        return re.sub(r"\[\d+\]$", "", pin) in self.outputs.get(master, set())


def family(master):
    """Cell function without drive strength and threshold flavour."""
    match = re.match(r"^([A-Z0-9]+?)(x\d+|xp\d+)[a-z]*_ASAP7_75t_(R|L|SL)$", master)
    return match.group(1) if match else master


class Netlist:
    def __init__(self, path, library):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(");") + 2:]
        self.library = library
        self.widths = {}
        self.ports = set()
        for kind, high, low, names in DECLARATION.findall(body):
            for name in (n.strip() for n in names.split(",")):
                if high:
                    self.widths[name] = (int(high), int(low))
                if kind in ("input", "output"):
                    self.ports.add(name)
        self.inputs = {}
        for kind, high, low, names in DECLARATION.findall(body):
            if kind == "input":
                for name in (n.strip() for n in names.split(",")):
                    for bit in self.bits(name):
                        self.inputs[bit] = name
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for master, name, connections in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire"):
                continue
            name = name[1:] if name.startswith("\\") else name
            pins = {}
            for pin, expression in CONNECTION.findall(connections.strip()):
                nets = self.expand(expression)
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{index}]"] = net
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if library.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def bits(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def expand(self, expression):
        expression = expression.strip()
        if expression.startswith("{"):
            nets = []
            for part in expression[1:-1].split(","):
                nets.extend(self.expand(part))
            return nets
        if expression.startswith("\\"):
            return [expression[1:].strip()]
        if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", expression) and expression in self.widths:
            return self.bits(expression)
        return [expression]

    def is_leaf(self, name):
        master = self.cells[name][0]
        return master in self.library.sequential or family(master) == master


class Keys:
    """Structural keys of nets: equal keys carry the same function of registers, ports and macros.
    Keys of several netlists are comparable when they share one table."""

    def __init__(self, netlist, table, inverted):
        self.netlist = netlist
        self.table = table
        self.inverted = inverted
        self.memo = {}

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        netlist = self.netlist
        if net in netlist.inputs:
            key = self.intern(("port", net))
        elif net not in netlist.driver:
            sys.exit(f"net {net} has no driver")
        else:
            name, pin = netlist.driver[net]
            master, pins = netlist.cells[name]
            function = netlist.library.functions.get((master, pin), "")
            inputs = {p: n for p, n in pins.items() if not netlist.library.is_output(master, p)}
            if netlist.is_leaf(name):
                key = self.intern(("pin", name, pin))
            elif function in ("0", "1"):
                key = self.intern(("const", function))
            elif len(inputs) == 1 and function == next(iter(inputs)):
                key = self.of(next(iter(inputs.values())))
            else:
                arguments = tuple(sorted((p, self.of(n)) for p, n in inputs.items()))
                key = self.intern((family(master), pin, function, arguments))
                # an inverter of an inverter is its input
                if function.startswith("!") and len(arguments) == 1:
                    inner = self.inverted.get(arguments[0][1])
                    if inner is not None:
                        key = inner
                    else:
                        self.inverted[key] = arguments[0][1]
        self.memo[net] = key
        return key

def layout_cells(path):
    """Instance masters of the released layout's netlist."""
    cells = {}
    with open(path) as handle:
        for match in re.finditer(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_]\S*)\s*\(", handle.read(), re.M):
            master, name = match.groups()
            if master not in ("module",):
                cells[name[1:] if name.startswith("\\") else name] = master
    return cells


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="released synthesized netlist")
    parser.add_argument("--patched", required=True, help="patched synthesized netlist")
    parser.add_argument("--layout", required=True, help="netlist of the released layout")
    parser.add_argument("--registers", required=True, help="register record of the patched synthesis")
    parser.add_argument("--changed", required=True, help="changed registers, one a line")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    library = Library(args.libs)
    released = Netlist(args.released, library)
    patched = Netlist(args.patched, library)
    placed = layout_cells(args.layout)

    instances = {}
    with open(args.registers) as handle:
        for line in handle:
            if not line.startswith("#"):
                fields = line.rstrip("\n").split("\t")
                instances[fields[0]] = fields[2]
    with open(args.changed) as handle:
        changed = [line.strip() for line in handle if line.strip()]
    missing = [name for name in changed if name not in instances]
    if missing:
        sys.exit(f"not in the register record: {' '.join(missing)}")

    # keys of the released netlist, and which of its nets the layout still drives
    table, inverted = {}, {}
    released_keys = Keys(released, table, inverted)
    available = {}
    for net, (name, pin) in released.driver.items():
        master = released.cells[name][0]
        if name in placed and (released.is_leaf(name) or family(placed[name]) == family(master)):
            available.setdefault(released_keys.of(net), ("pin", name, pin))
    for net, port in released.inputs.items():
        available.setdefault(released_keys.of(net), ("port", net))
    patched_keys = Keys(patched, table, inverted)

    # walk each cone from its register's data pin down to nets the layout has
    new_cells = {}
    new_nets = set()
    references = {}

    def reference(net):
        if net in references:
            return references[net]
        key = patched_keys.of(net)
        if key in available:
            references[net] = available[key]
            return references[net]
        if net not in patched.driver:
            sys.exit(f"patched net {net} is neither driven nor found in the layout")
        name, pin = patched.driver[net]
        if patched.is_leaf(name):
            sys.exit(f"{name}/{pin} of the patched netlist has no counterpart in the layout")
        references[net] = ("new", net)
        new_nets.add(net)
        master, pins = patched.cells[name]
        connections = {}
        for cell_pin, cell_net in pins.items():
            connections[cell_pin] = ("new", cell_net) if cell_net == net else reference(cell_net)
        new_cells[name] = (master, connections)
        return references[net]

    data_pins = {}
    for register in changed:
        name = instances[register]
        master, pins = patched.cells[name]
        data_pins[name] = reference(pins["D"])

    # outputs of new cells that nothing in the cones reads stay unconnected
    for name, (master, connections) in new_cells.items():
        for pin, target in list(connections.items()):
            if library.is_output(master, pin) and target[1] not in new_nets:
                del connections[pin]

    def render(target):
        kind = target[0]
        if kind == "new":
            return f"net {tcl_word(args.prefix + target[1])}"
        if kind == "pin":
            return f"pin {tcl_word(target[1])} {tcl_word(target[2])}"
        return f"port {tcl_word(target[1])}"

    with open(args.out, "w") as handle:
        handle.write("set eco_cells {\n")
        for name in sorted(new_cells):
            master, connections = new_cells[name]
            pins = " ".join(f"{pin} {{{render(target)}}}" for pin, target in sorted(connections.items()))
            handle.write(f"    {{{tcl_word(args.prefix + name)} {master} {{{pins}}}}}\n")
        handle.write("}\nset eco_data_pins {\n")
        for name, target in sorted(data_pins.items()):
            handle.write(f"    {{{tcl_word(name)} {{{render(target)}}}}}\n")
        handle.write("}\n")

    reused = sum(1 for target in references.values() if target[0] != "new")
    print(f"{len(changed)} registers, {len(new_cells)} new cells, {len(new_nets)} new nets, {reused} nets of the layout reused")
    for name in sorted(new_cells):
        print(f"  {args.prefix}{name} {new_cells[name][0]}")


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
