#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of each netlist or DEF."""

import argparse
import re
import sys
from collections import Counter

FLAVOUR = re.compile(r"\b\w+_ASAP7_75t_(R|L|SL|SRAM)\b")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
# filler, tap and decap cells carry no logic
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def flavours(path):
    counts = Counter()
    text = open(path).read()
    if path.endswith(".def"):
        start = text.find("\nCOMPONENTS ")
        text = text[start:text.find("END COMPONENTS", start)]
        masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", text, re.M)
    else:
        masters = re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, re.M)
    for master in masters:
        match = FLAVOUR.fullmatch(master)
        if match and not PHYSICAL.match(master):
            counts[NAMES[match[1]]] += 1
    return counts


def judge(name, counts, max_pct):
    total = sum(counts.values())
    if not total:
        print(f"FAIL {name}: no standard cells found")
        return 1
    share = 100.0 * counts["SLVT"] / total
    verdict = "PASS" if share <= max_pct else "FAIL"
    mix = ", ".join(f"{flavour} {counts[flavour]}" for flavour in ("RVT", "LVT", "SLVT", "SRAM") if counts[flavour])
    print(f"{verdict} {name}: SLVT {share:.1f}% of {total} cells (limit {max_pct:g}%; {mix})")
    return verdict == "FAIL"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--max-pct", type=float, required=True)
    parser.add_argument("--whole", metavar="NAME",
                        help="also judge the sum of all files, each taken as often as its :COPIES suffix says")
    parser.add_argument("files", nargs="+", metavar="FILE[:COPIES]")
    arguments = parser.parse_args()

    failed = 0
    whole = Counter()
    for argument in arguments.files:
        path, copies = argument, 1
        if re.fullmatch(r".+:\d+", argument):
            path, copies = argument.rsplit(":", 1)
            copies = int(copies)
        counts = flavours(path)
        failed += judge(path, counts, arguments.max_pct)
        for name, count in counts.items():
            whole[name] += copies * count
    if arguments.whole:
        failed += judge(arguments.whole, whole, arguments.max_pct)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
