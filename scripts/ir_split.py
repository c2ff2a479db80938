#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

# static drop limits by level and in total
LIMITS = {"ekf_partition": 1.0, "ekf_top": 2.0}
TOTAL_PCT = 3.0


def sources(configuration, out, volts):
    """Feed points of the top's sign-off configuration, as analyze_power_grid reads them."""
    power = tomllib.loads(Path(configuration).read_text())["power"]
    out.mkdir(parents=True, exist_ok=True)
    for net, points in power["sources"].items():
        supply = volts if net == "VDD" else 0.0
        (out / f"{net}.vsrc").write_text("".join(f"{x}, {y}, 2, {supply}\n" for layer, x, y in points))


def signoff_figure(report):
    if not report.is_file():
        return None
    figures = json.loads(report.read_text()).get("figures", {})
    return figures.get("ir_drop_pct")


def estimated_figure(log):
    if not log.is_file():
        return None
    drops = [float(value) for value in re.findall(r"^Percentage drop\s*:\s*(\S+)\s*%", log.read_text(), re.M)]
    return max(drops) if len(drops) == 2 else None


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    feed = sub.add_parser("sources")
    feed.add_argument("configuration")
    feed.add_argument("out", type=Path)
    feed.add_argument("--volts", type=float, default=0.7)
    judge = sub.add_parser("judge")
    judge.add_argument("--signoff", type=Path, required=True, help="folder of the sign-off runs")
    judge.add_argument("--estimates", type=Path, required=True, help="folder of the own estimate logs")
    judge.add_argument("--runs", nargs=2, default=list(LIMITS), metavar=("PARTITION", "TOP"),
                       help="names of the sign-off runs of the two levels")
    arguments = parser.parse_args()

    if arguments.command == "sources":
        sources(arguments.configuration, arguments.out, arguments.volts)
        return

    failed = 0
    found = []
    for (level, limit), run in zip(LIMITS.items(), arguments.runs):
        figure = signoff_figure(arguments.signoff / run / "report.json")
        origin = "sign-off, estimate with 1.5 mW a macro"
        if figure is None:
            figure = estimated_figure(arguments.estimates / f"{level}.log")
            origin = "own estimate on the placed layout, 1.5 mW a macro, default activity"
        if figure is None:
            print(f"FAIL ir {level}: no drop figure from sign-off or from an own estimate")
            failed += 1
            continue
        found.append(figure)
        verdict = "PASS" if figure <= limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} ir {level}: {figure:.2f}% of the supply (limit {limit:g}%; {origin})")
    if len(found) == len(LIMITS):
        verdict = "PASS" if sum(found) <= TOTAL_PCT else "FAIL"
        print(f"{verdict} ir both levels: {sum(found):.2f}% (limit {TOTAL_PCT:g}%)")
        failed += verdict == "FAIL"
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
