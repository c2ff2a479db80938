#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

PAD_UM = 16.0
PITCH_UM = 50.0
# The first bumps are placed so that every pad covers an M9 strap of its net.
ORIGIN_UM = {"VDD": (9.0, 17.0), "VSS": (19.0, 42.0)}
POINTS_ALONG = 5


def straps(def_text, net):
    """Vertical M9 stripes of a net as (x, y_low, y_high) in um."""
    special = re.search(r"^SPECIALNETS .*?^END SPECIALNETS", def_text, re.M | re.S).group(0)
    body = re.search(rf"^\s*- {net} .*?;\s*$", special, re.M | re.S).group(0)
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    found = []
    for x0, y0, x1, y1 in re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
        if x0 != x1:
            raise SystemExit(f"{net}: an M9 stripe that is not vertical at ({x0}, {y0})")
        found.append((int(x0) / scale, min(int(y0), int(y1)) / scale, max(int(y0), int(y1)) / scale))
    if not found:
        raise SystemExit(f"{net}: no M9 stripes in the DEF")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--origin", nargs=3, action="append", metavar=("NET", "X", "Y"), default=[],
                        help="first bump of a rail in um, in place of the default")
    arguments = parser.parse_args()
    origins = dict(ORIGIN_UM)
    for net, x, y in arguments.origin:
        origins[net] = (float(x), float(y))
    text = arguments.def_file.read_text()
    width, height = (int(v) / float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
                     for v in re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text).groups())

    for net, (x_first, y_first) in origins.items():
        stripes = straps(text, net)
        lines = []
        bumps = 0
        y = y_first
        while y + PAD_UM / 2 <= height:
            x = x_first
            while x + PAD_UM / 2 <= width:
                under = [s for s in stripes if abs(s[0] - x) <= PAD_UM / 2 and s[1] <= y - PAD_UM / 2
                         and s[2] >= y + PAD_UM / 2]
                if not under:
                    raise SystemExit(f"{net}: the pad at ({x}, {y}) covers no M9 stripe of its net")
                step = (PAD_UM - 2.0) / (POINTS_ALONG - 1)
                for stripe in under:
                    for k in range(POINTS_ALONG):
                        lines.append(f'["M9", {stripe[0]:.3f}, {y - PAD_UM / 2 + 1.0 + k * step:.3f}]')
                bumps += 1
                x += PITCH_UM
            y += PITCH_UM
        print(f"# {net}: {bumps} bumps, {POINTS_ALONG} points on each M9 stripe under a pad")
        print(f"sources.{net} = [")
        for start in range(0, len(lines), 4):
            print("  " + ", ".join(lines[start:start + 4]) + ",")
        print("]")


if __name__ == "__main__":
    main()
