#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "ekf_partition"))
from eco1_cones import Keys, Library, Netlist, tcl_word  # noqa: E402


def read_registers(path):
    """Register record: source name to instance."""
    instances = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("#"):
                fields = line.rstrip("\n").split("\t")
                instances[fields[0]] = fields[2]
    return instances


def rename_cells(netlist, names):
    """Give cells of a netlist other instance names, their pins and nets unchanged."""
    for old, new in names.items():
        netlist.cells[new] = netlist.cells.pop(old)
    for net, (name, pin) in netlist.driver.items():
        if name in names:
            netlist.driver[net] = (names[name], pin)
    for net, loads in netlist.loads.items():
        netlist.loads[net] = [(names.get(name, name), pin) for name, pin in loads]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="patched synthesized netlist")
    parser.add_argument("--layout", required=True, help="netlist of the released layout")
    parser.add_argument("--released-registers", required=True, help="register record of the released synthesis")
    parser.add_argument("--registers", required=True, help="register record of the patched synthesis")
    parser.add_argument("--changed", required=True, help="changed registers, one a line")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco2_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    library = Library(args.libs)
    layout = Netlist(args.layout, library)
    patched = Netlist(args.patched, library)

    # Registers go by their released instance names, which the layout keeps. A register whose
    # inference changed (a reset dropped, an enable added) has another name in the patched synthesis.
    released_instances = read_registers(args.released_registers)
    patched_instances = read_registers(args.registers)
    renamed = {patched_instances[source]: instance for source, instance in released_instances.items()
               if source in patched_instances and patched_instances[source] != instance}
    rename_cells(patched, renamed)
    removed_registers = sorted(instance for source, instance in released_instances.items()
                               if source not in patched_instances)
    missing = [name for name in removed_registers if name not in layout.cells]
    if missing:
        sys.exit(f"removed registers not in the layout: {' '.join(missing)}")

    with open(args.changed) as handle:
        changed = [line.strip() for line in handle if line.strip()]
    missing = [name for name in changed if name not in patched_instances or name not in released_instances]
    if missing:
        sys.exit(f"not in both register records: {' '.join(missing)}")

    # Keys are taken on the layout's own netlist. A net of the layout need not carry the function that
    # its name had in synthesis, since repair moves loads between a net and its complement.
    table, inverted = {}, {}
    layout_keys = Keys(layout, table, inverted)
    available = {}
    # Registers and gates of several inputs come first, then ports, then buffers and inverters, so
    # that a new load joins a buffer tree at its root and not behind a hold buffer.
    single = []
    for net, (name, pin) in sorted(layout.driver.items()):
        master, pins = layout.cells[name]
        inputs = [p for p in pins if not library.is_output(master, p)]
        if len(inputs) == 1 and not layout.is_leaf(name):
            single.append((net, name, pin))
        else:
            available.setdefault(layout_keys.of(net), ("pin", name, pin))
    for net in sorted(layout.inputs):
        available.setdefault(layout_keys.of(net), ("port", net))
    for net, name, pin in single:
        available.setdefault(layout_keys.of(net), ("pin", name, pin))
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
        name = released_instances[register]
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
        handle.write("}\nset eco_removed_registers {\n")
        for name in removed_registers:
            handle.write(f"    {tcl_word(name)}\n")
        handle.write("}\n")

    reused = sum(1 for target in references.values() if target[0] != "new")
    print(f"{len(changed)} registers, {len(new_cells)} new cells, {len(new_nets)} new nets, {reused} nets of the layout reused")
    for name in sorted(new_cells):
        print(f"  {args.prefix}{name} {new_cells[name][0]}")
    for old, new in sorted(renamed.items()):
        print(f"  register {old} of the patched synthesis is {new} of the layout")
    for name in removed_registers:
        print(f"  removed register {name}")


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
