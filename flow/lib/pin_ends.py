#!/usr/bin/env python3
# An abstract gives a pin's own wire as an obstruction, and a checker then takes the pin's inner
# end for a line end with another shape in its keep-out. The pin is extended over that wire.
import argparse
import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")
TOLERANCE = 1e-4


def obstructions(lines):
    start = next((i for i, line in enumerate(lines) if line.strip() == "OBS"), None)
    if start is None:
        return []
    found = []
    layer = None
    for line in lines[start + 1:]:
        if line.strip() == "END":
            break
        if match := LAYER.match(line):
            layer = match.group(1)
        elif match := RECT.match(line):
            found.append((layer, *map(float, match.groups()[1:])))
    return found


def grow(pin, shapes):
    x0, y0, x1, y1 = pin
    changed = True
    while changed:
        changed = False
        for a0, b0, a1, b1 in shapes:
            same_x = abs(a0 - x0) < TOLERANCE and abs(a1 - x1) < TOLERANCE
            same_y = abs(b0 - y0) < TOLERANCE and abs(b1 - y1) < TOLERANCE
            if same_x and b0 < y1 - TOLERANCE and b1 > y0 + TOLERANCE and (b0 < y0 - TOLERANCE or b1 > y1 + TOLERANCE):
                y0, y1 = min(y0, b0), max(y1, b1)
                changed = True
            elif same_y and a0 < x1 - TOLERANCE and a1 > x0 + TOLERANCE and (a0 < x0 - TOLERANCE or a1 > x1 + TOLERANCE):
                x0, x1 = min(x0, a0), max(x1, a1)
                changed = True
    return x0, y0, x1, y1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract")
    parser.add_argument("output")
    arguments = parser.parse_args()

    lines = open(arguments.abstract).read().splitlines()
    shapes = obstructions(lines)
    by_layer = {}
    for layer, *box in shapes:
        by_layer.setdefault(layer, []).append(tuple(box))

    pins = extended = 0
    pin_boxes = {}
    in_pin = False
    layer = None
    for index, line in enumerate(lines):
        stripped = line.strip()
        if stripped.startswith("PIN "):
            in_pin = True
        elif stripped.startswith("END ") and in_pin:
            in_pin = False
        elif in_pin and (match := LAYER.match(line)):
            layer = match.group(1)
        elif in_pin and (match := RECT.match(line)):
            pins += 1
            box = tuple(map(float, match.groups()[1:]))
            grown = grow(box, by_layer.get(layer, []))
            pin_boxes.setdefault(layer, []).append(grown)
            if grown != box:
                extended += 1
                lines[index] = f"{match.group(1)}RECT  {grown[0]:g} {grown[1]:g} {grown[2]:g} {grown[3]:g} ;"

    if pins == 0 or not shapes:
        sys.exit(f"{arguments.abstract}: no pin or no obstruction found")

    # drop obstructions under the pins
    covered = 0
    in_obstruction = False
    layer = None
    kept = []
    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            in_obstruction = True
        elif in_obstruction and stripped == "END":
            in_obstruction = False
        elif in_obstruction and (match := LAYER.match(line)):
            layer = match.group(1)
        elif in_obstruction and (match := RECT.match(line)):
            a0, b0, a1, b1 = map(float, match.groups()[1:])
            if any(x0 <= a0 + TOLERANCE and y0 <= b0 + TOLERANCE and x1 >= a1 - TOLERANCE and y1 >= b1 - TOLERANCE
                   for x0, y0, x1, y1 in pin_boxes.get(layer, [])):
                covered += 1
                continue
        kept.append(line)
    lines = kept

    # A V4 obstruction covers the whole block, because a top via onto an M5 pin stood 30 nm from the
    # partition's V4 cut just inside the edge, against 33 nm.
    width, height = map(float, re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", "\n".join(lines), re.M).groups())
    start = lines.index(next(line for line in lines if line.strip() == "OBS"))
    lines[start + 1:start + 1] = ["    LAYER V4 ;", f"     RECT  0 0 {width:g} {height:g} ;"]
    open(arguments.output, "w").write("\n".join(lines) + "\n")
    print(f"{extended} of {pins} pin shapes extended over their own wire, {covered} obstructions under pins dropped")


if __name__ == "__main__":
    main()
