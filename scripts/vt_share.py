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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--max-pct", type=float, required=True)
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    failed = 0
    for path in arguments.files:
        counts = flavours(path)
        total = sum(counts.values())
        if not total:
            print(f"FAIL {path}: no standard cells found")
            failed += 1
            continue
        share = 100.0 * counts["SLVT"] / total
        verdict = "PASS" if share <= arguments.max_pct else "FAIL"
        failed += verdict == "FAIL"
        mix = ", ".join(f"{name} {counts[name]}" for name in ("RVT", "LVT", "SLVT", "SRAM") if counts[name])
        print(f"{verdict} {path}: SLVT {share:.1f}% of {total} cells (limit {arguments.max_pct:g}%; {mix})")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
