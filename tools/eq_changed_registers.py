#!/usr/bin/env python3
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of the sweep")
    parser.add_argument("registers", help="register record of the candidate's synthesis")
    parser.add_argument("out", help="changed registers, one a line")
    args = parser.parse_args()

    with open(args.report) as handle:
        report = json.load(handle)
    sources = {}
    with open(args.registers) as handle:
        for line in handle:
            if not line.startswith("#"):
                fields = line.rstrip("\n").split("\t")
                sources[fields[2]] = fields[0]

    # exit 0 proves every point equal; exit 2 with no open point lists every point that differs
    failing = []
    if report["exit_code"] == 2 and report["end"] == "not_checked":
        diagnosis = report["diagnosis"]
        if diagnosis["open"] or diagnosis["unmatched"] or diagnosis["failing_found"] != len(diagnosis["failing"]):
            sys.exit(f"the sweep left points open: {report['why']}")
        failing = [point["golden"] for point in diagnosis["failing"]]
    elif report["exit_code"] != 0:
        sys.exit(f"the sweep ended {report['verdict']} (exit {report['exit_code']}): {report['why']}")

    registers = []
    others = []
    for point in failing:
        instance, _, pin = point.rpartition(":")
        if pin == "data" and instance in sources:
            registers.append(sources[instance])
        else:
            others.append(point)
    with open(args.out, "w") as handle:
        handle.writelines(f"{name}\n" for name in sorted(registers))
    print(f"{len(registers)} registers differ: {' '.join(sorted(registers)) or 'none'}")
    if others:
        sys.exit(f"{len(others)} points other than registers differ: {' '.join(others[:20])}")


if __name__ == "__main__":
    main()
