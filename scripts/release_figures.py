#!/usr/bin/env python3
"""Print the main figures of whole sign-off runs side by side, as a reStructuredText table.

usage: release_figures.py REPORT_JSON...

Each report is a sign-off command's report.json. A figure that a report lacks prints as '-', and a
report that can't be read stops the script with status 1.
"""
import json
import re
import sys

# (label, figure, unit, scale, digits)
ROWS = [
    ("setup slack, worst", "setup_slack_ns", "ps", 1000.0, 1),
    ("hold slack, worst", "hold_slack_ns", "ps", 1000.0, 1),
    ("setup slack, func SS", "setup_slack_func_SS_ns", "ps", 1000.0, 1),
    ("hold slack, func FF", "hold_slack_func_FF_ns", "ps", 1000.0, 1),
    ("clock insertion", "clock_latency_ns", "ps", 1000.0, 1),
    ("clock skew", "clock_skew_ns", "ps", 1000.0, 1),
    ("static IR drop", "ir_drop_pct", "%", 1.0, 2),
    ("power", "power_mw", "mW", 1.0, 2),
    ("die area", "die_area_um2", "um2", 1.0, 0),
    ("die width", "die_width_um", "um", 1.0, 2),
    ("die height", "die_height_um", "um", 1.0, 2),
    ("utilization", "utilisation_pct", "%", 1.0, 1),
    ("placed cells", "placed_cells", "", 1.0, 0),
    ("synthesized cells", "synth_cells", "", 1.0, 0),
    ("wire length", "wire_length_um", "um", 1.0, 0),
    ("router violations", "router_violations", "", 1.0, 0),
    ("DRC markers judged", "drc_violations", "", 1.0, 0),
    ("line coverage", "lines_percent", "%", 1.0, 2),
    ("branch coverage", "branches_percent", "%", 1.0, 2),
    ("update interval", "bench_update_interval_cycles", "cycles", 1.0, 0),
    ("ECO cells added", "cells_added", "", 1.0, 0),
    ("ECO cells removed", "cells_removed", "", 1.0, 0),
    ("ECO cells moved", "cells_moved", "", 1.0, 0),
    ("ECO nets rerouted", "nets_rerouted", "", 1.0, 0),
]


def cell(report, figure, scale, digits):
    value = report["figures"].get(figure)
    if isinstance(value, dict):
        value = value.get("value")
    if value is None:
        return "-"
    text = f"{value * scale:,.{digits}f}"
    return text


def caught(report, item):
    """'26 of 30' from the mutants check's item, as the command words it."""
    for entry in report["checks"].get("mutants", {}).get("items", []):
        if entry.get("name") == item:
            match = re.search(r"(\d+ of \d+) caught", entry.get("text", ""))
            if match:
                return match.group(1)
            raise ValueError(f"{report['name']}: unparsed mutants item: {entry.get('text', '')[:80]}")
    return "-"


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows[1:]]
    lines.append(rule)
    return "\n".join(lines)


def main(paths):
    reports = []
    for path in paths:
        try:
            with open(path) as handle:
                report = json.load(handle)
            report["name"], report["verdict"], report["figures"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            print(f"release_figures: {path}: {error}", file=sys.stderr)
            return 1
        reports.append(report)
    rows = [["figure", "unit", *(f"``{report['name']}``" for report in reports)],
            ["verdict", "", *(report["verdict"] for report in reports)]]
    for label, figure, unit, scale, digits in ROWS:
        rows.append([label, unit, *(cell(report, figure, scale, digits) for report in reports)])
    for label, item in (("mutants caught", "all"), ("control mutants caught", "control")):
        rows.append([label, "", *(caught(report, item) for report in reports)])
    print(table(rows))
    return 0


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit(__doc__.strip().splitlines()[2])
    sys.exit(main(sys.argv[1:]))
