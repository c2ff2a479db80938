#!/usr/bin/env python3
"""Compare the top's timing model with flat timing of both levels at a few ports of each interface."""
import argparse
import re
import sys
from pathlib import Path

FIGURE = re.compile(r"^(\S+) (setup|hold|clock_to_output) (late|early) (-?\d+\.\d+) (cells|macro)$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", re.M)


def wrapper(arguments):
    """A module that holds the model as its one instance, with the top's ports."""
    text = Path(arguments.netlist).read_text()
    module = re.search(r"^module ekf_top\b.*?^endmodule", text, re.M | re.S)
    ports = PORT.findall(module.group(0)) if module else []
    if not ports:
        sys.exit(f"{arguments.netlist}: no ports of ekf_top found")
    names = [name for _, _, name in ports]
    lines = [f"module ekf_top_model ({', '.join(names)});"]
    lines += [f"  {direction} {width}{name};" for direction, width, name in ports]
    lines.append(f"  ekf_top u_top ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    Path(arguments.output).write_text("\n".join(lines) + "\n")


def figures(path):
    if not Path(path).is_file():
        sys.exit(f"FAIL {path}: no figures written")
    found = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        match = FIGURE.match(line)
        if not match:
            sys.exit(f"FAIL {path}:{number}: not a figure: {line}")
        port, quantity, side, value, through = match.groups()
        found[(port, quantity, side)] = (float(value), through)
    if not found:
        sys.exit(f"FAIL {path}: no figures")
    return found


def compare(arguments):
    layout = figures(arguments.layout)
    model = figures(arguments.model)
    failed = 0
    print(f"{'port':<16} {'figure':<16} {'side':<6} {'layout':>9} {'model':>9} {'diff':>7}  path")
    for key in sorted(set(layout) | set(model)):
        port, quantity, side = key
        if key not in layout or key not in model:
            print(f"{port:<16} {quantity:<16} {side:<6} missing on the {'model' if key in layout else 'layout'} side")
            failed += 1
            continue
        (flat, through), (modelled, _) = layout[key], model[key]
        difference = modelled - flat
        over = abs(difference) > arguments.tolerance_ps
        failed += over
        note = "through a store macro, estimate" if through == "macro" else "cells"
        print(f"{port:<16} {quantity:<16} {side:<6} {flat:9.1f} {modelled:9.1f} {difference:+7.1f}  {note}"
              f"{'  OVER' if over else ''}")
    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict} top views {arguments.corner}: {len(set(layout) | set(model)) - failed} of "
          f"{len(set(layout) | set(model))} figures within {arguments.tolerance_ps:g} ps")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    make_wrapper = commands.add_parser("wrapper")
    make_wrapper.add_argument("netlist")
    make_wrapper.add_argument("output")
    check = commands.add_parser("compare")
    check.add_argument("--corner", required=True)
    check.add_argument("--tolerance-ps", type=float, required=True)
    check.add_argument("layout")
    check.add_argument("model")
    arguments = parser.parse_args()
    if arguments.command == "wrapper":
        wrapper(arguments)
        return 0
    return compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
