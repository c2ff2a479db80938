#!/usr/bin/env python3
"""The SoC's abstract of the top, made from the one that the layout tool writes."""
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path[:0] = [str(ROOT / "flow" / "lib"), str(ROOT / "scripts")]

from bump_sources import ORIGIN_UM, PAD_UM, PITCH_UM  # noqa: E402
from pin_ends import LAYER, RECT, TOLERANCE, grow, obstructions  # noqa: E402

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
CLOSED_LAYERS = ("M8", "M9")


def number(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def rect(box, indent="        "):
    return f"{indent}RECT  {' '.join(number(v) for v in box)} ;"


def blocks(lines):
    """Start and end line of each PIN and of the OBS block."""
    found = {}
    name = None
    for index, line in enumerate(lines):
        stripped = line.strip()
        if stripped.startswith("PIN "):
            name = stripped.split()[1]
            found[name] = [index, None]
        elif name and stripped == f"END {name}":
            found[name][1] = index
            name = None
        elif stripped == "OBS":
            found["OBS"] = [index, None]
        elif "OBS" in found and found["OBS"][1] is None and stripped == "END":
            found["OBS"][1] = index
    return found


def shapes(lines, start, end):
    layer = None
    for line in lines[start:end]:
        if match := LAYER.match(line):
            layer = match.group(1)
        elif match := RECT.match(line):
            yield layer, tuple(map(float, match.groups()[1:]))


def bump_pins(net, straps, width, height):
    """One port a bump, each the straps of its net under the pad, placed as in the IR sign-off."""
    x_first, y_first = ORIGIN_UM[net]
    half = PAD_UM / 2
    ports = []
    y = y_first
    while y + half <= height:
        x = x_first
        while x + half <= width:
            under = [(x0, max(y0, y - half), x1, min(y1, y + half)) for x0, y0, x1, y1 in straps
                     if abs((x0 + x1) / 2 - x) <= half and y0 <= y - half + TOLERANCE and y1 >= y + half - TOLERANCE]
            if not under:
                sys.exit(f"{net}: the pad at ({x:g}, {y:g}) covers no M9 strap of its net")
            ports.append(sorted(under))
            x += PITCH_UM
        y += PITCH_UM
    return ports


def closed(width, height, holes):
    """Rectangles that cover the die but for the holes, column by column."""
    edges = sorted({0.0, width, *[v for x0, _, x1, _ in holes for v in (x0, x1)]})
    columns = []
    for left, right in zip(edges, edges[1:]):
        spans = sorted((y0, y1) for x0, y0, x1, y1 in holes if x0 <= left + TOLERANCE and x1 >= right - TOLERANCE)
        free = []
        bottom = 0.0
        for y0, y1 in spans:
            if y0 > bottom + TOLERANCE:
                free.append((bottom, y0))
            bottom = max(bottom, y1)
        if bottom < height - TOLERANCE:
            free.append((bottom, height))
        if columns and columns[-1][2] == free and abs(columns[-1][1] - left) < TOLERANCE:
            columns[-1][1] = right
        else:
            columns.append([left, right, free])
    return [(left, y0, right, y1) for left, right, free in columns for y0, y1 in free]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract")
    parser.add_argument("output")
    arguments = parser.parse_args()

    lines = Path(arguments.abstract).read_text().splitlines()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", "\n".join(lines), re.M)
    found = blocks(lines)
    if size is None or "OBS" not in found or any(name not in found for name in SUPPLIES):
        sys.exit(f"{arguments.abstract}: no SIZE, no OBS or no supply pin")
    width, height = map(float, size.groups())

    by_layer = {}
    for layer, *box in obstructions(lines):
        by_layer.setdefault(layer, []).append(tuple(box))

    # signal pins
    pin_boxes = {}
    pins = extended = 0
    for name, (start, end) in found.items():
        if name == "OBS" or name in SUPPLIES:
            continue
        layer = None
        for index in range(start, end):
            if match := LAYER.match(lines[index]):
                layer = match.group(1)
            elif match := RECT.match(lines[index]):
                pins += 1
                box = tuple(map(float, match.groups()[1:]))
                grown = grow(box, by_layer.get(layer, []))
                pin_boxes.setdefault(layer, []).append(grown)
                if grown != box:
                    extended += 1
                    lines[index] = rect(grown, match.group(1))
    if pins == 0:
        sys.exit(f"{arguments.abstract}: no signal pin found")

    # supply pins at the bumps
    supply_blocks = {}
    supply_metal = []
    bump_boxes = []
    for net, use in SUPPLIES.items():
        start, end = found[net]
        metal = list(shapes(lines, start, end))
        straps = [box for layer, box in metal if layer == "M9"]
        if not straps:
            sys.exit(f"{net}: no M9 strap in the abstract")
        ports = bump_pins(net, straps, width, height)
        supply_metal += [(layer, box) for layer, box in metal if layer not in CLOSED_LAYERS]
        bump_boxes += [box for port in ports for box in port]
        block = [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;"]
        for port in ports:
            block += ["    PORT", "      LAYER M9 ;", *[rect(box) for box in port], "    END"]
        supply_blocks[net] = block + [f"  END {net}"]
        print(f"{net}: {len(ports)} bumps, {sum(len(port) for port in ports)} strap pieces as pins")

    # obstructions
    start, end = found["OBS"]
    kept = []
    covered = 0
    layer = None
    for line in lines[start + 1:end]:
        if match := LAYER.match(line):
            layer = match.group(1)
            continue
        if not (match := RECT.match(line)) or layer in CLOSED_LAYERS:
            continue
        a0, b0, a1, b1 = map(float, match.groups()[1:])
        if any(x0 <= a0 + TOLERANCE and y0 <= b0 + TOLERANCE and x1 >= a1 - TOLERANCE and y1 >= b1 - TOLERANCE
               for x0, y0, x1, y1 in pin_boxes.get(layer, [])):
            covered += 1
            continue
        kept.append((layer, (a0, b0, a1, b1)))
    kept += supply_metal
    m9 = closed(width, height, bump_boxes)
    kept += [("M8", (0.0, 0.0, width, height))] + [("M9", box) for box in m9]

    obstruction = ["  OBS"]
    for name in dict.fromkeys(layer for layer, _ in kept):
        obstruction.append(f"    LAYER {name} ;")
        obstruction += [rect(box, "     ") for layer, box in kept if layer == name]
    obstruction.append("  END")

    # output
    replaced = {found[net][0]: (found[net][1], supply_blocks[net]) for net in SUPPLIES}
    replaced[start] = (end, obstruction)
    output = []
    index = 0
    while index < len(lines):
        if index in replaced:
            end, block = replaced[index]
            output += block
            index = end + 1
        else:
            output.append(lines[index])
            index += 1
    Path(arguments.output).write_text("\n".join(output) + "\n")
    print(f"{extended} of {pins} signal pin shapes extended over their own wire, {covered} obstructions under "
          f"pins dropped, M9 closed in {len(m9)} rectangles")


if __name__ == "__main__":
    main()
