#!/usr/bin/env python3
import argparse
import itertools
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="compare the output logs of each mutant with the RTL's, run by run")
parser.add_argument("--dir", required=True, help="folder with one folder of runs for each variant")
parser.add_argument("--reference", default="rtl")
parser.add_argument("--runs", nargs="+", required=True)
parser.add_argument("--survivors", nargs="*", default=[], help="variants that must not differ in any run")
parser.add_argument("--controls", nargs="*", default=[], help="variants that must differ in some run")
args = parser.parse_args()

root = Path(args.dir)
problems = []


def last_line(path):
    lines = path.read_text(errors="replace").splitlines() if path.exists() else []
    return lines[-1].strip() if lines else ""


def bench_verdict(path):
    # the simulator may print its own report behind the verdict
    lines = path.read_text(errors="replace").splitlines() if path.exists() else []
    verdicts = [line.strip() for line in lines if line.strip() in ("BENCH PASS", "BENCH FAIL")]
    if len(verdicts) != 1:
        return f"{len(verdicts)} verdicts"
    return verdicts[0]


def check_run(variant, run):
    # a run counts only if it ran to its end: exit 0, a verdict, and a log closed by the wrapper
    folder = root / variant
    status = (folder / f"{run}.status").read_text().strip() if (folder / f"{run}.status").exists() else "missing"
    verdict = bench_verdict(folder / f"{run}.log")
    outputs = folder / f"{run}.outputs"
    if status != "0":
        problems.append(f"{variant} {run}: exit {status} ({folder / f'{run}.log'})")
    if verdict not in ("BENCH PASS", "BENCH FAIL"):
        problems.append(f"{variant} {run}: the bench log has {verdict}, not one")
    elif variant == args.reference and verdict != "BENCH PASS":
        problems.append(f"{variant} {run}: the reference run ends {verdict}")
    if not outputs.exists() or outputs.stat().st_size == 0:
        problems.append(f"{variant} {run}: output log missing or empty")
    elif not last_line(outputs).startswith("end "):
        problems.append(f"{variant} {run}: output log cut short, no end line")
    return verdict


def compare(variant, run):
    reference = root / args.reference / f"{run}.outputs"
    candidate = root / variant / f"{run}.outputs"
    first = None
    differing = 0
    lines = 0
    cycle = 0
    with open(reference) as left, open(candidate) as right:
        for number, (expected, seen) in enumerate(itertools.zip_longest(left, right), 1):
            lines = number
            if expected != seen:
                differing += 1
                if first is None:
                    first = (number, cycle, (expected or "(no line)").rstrip(), (seen or "(no line)").rstrip())
            elif expected.startswith("core "):
                cycle = int(expected.split()[1])
    return first, differing, lines


for run in args.runs:
    check_run(args.reference, run)

results = {}
details = []
for variant in args.survivors + args.controls:
    for run in args.runs:
        verdict = check_run(variant, run)
        if not (root / args.reference / f"{run}.outputs").exists() or not (root / variant / f"{run}.outputs").exists():
            results[variant, run] = "no log"
            continue
        first, differing, lines = compare(variant, run)
        if first is None:
            results[variant, run] = "none" if verdict == "BENCH PASS" else verdict.lower()
            continue
        results[variant, run] = f"line {first[0]}"
        details.append(f"{variant} {run}: {differing} of {lines} lines differ, {verdict}, first at line {first[0]}"
                       f" after core cycle {first[1]}\n"
                       f"    {args.reference:<11s} {first[2][:150]}\n    {variant:<11s} {first[3][:150]}")

# table, one column a variant
variants = args.survivors + args.controls
width = max(len(run) for run in args.runs) + 4
column = max([11] + [len(results[key]) for key in results] + [len(variant) for variant in variants])
rule = "=" * width + "".join("  " + "=" * column for _ in variants)
print(rule)
print(("run".ljust(width) + "".join("  " + variant.ljust(column) for variant in variants)).rstrip())
print(rule)
for run in args.runs:
    print((f"``{run}``".ljust(width) + "".join("  " + results[variant, run].ljust(column) for variant in variants)).rstrip())
print(rule)
for line in details:
    print(line)

for variant in args.survivors:
    changed = [run for run in args.runs if results[variant, run] != "none"]
    if changed:
        problems.append(f"{variant}: differs from the RTL in {', '.join(changed)}")
for variant in args.controls:
    if all(results[variant, run] == "none" for run in args.runs):
        problems.append(f"{variant}: a control that differs in no run, so the comparison saw nothing")

for line in problems:
    print(f"FAIL {line}")
print("SURVIVOR OUTPUTS " + ("FAIL" if problems else "PASS"))
sys.exit(1 if problems else 0)
