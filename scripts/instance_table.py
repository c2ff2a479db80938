#!/usr/bin/env python3
"""Instances of both levels and of the whole block, by class, from the counts of instance_classes.tcl."""

import argparse
import sys

GROUPS = {
    "logic": ["logic from synthesis", "tie cells"],
    "clock tree": ["clock tree, tree builder", "clock tree, top trunk and delays"],
    "repair": ["port buffers", "design repair buffers", "setup repair buffers and inverters",
               "hold repair buffers", "gates remapped by setup repair"],
    "taps and fill": ["taps", "end caps", "fillers", "decaps"],
    "macros": ["store macros", "partitions"],
    "unrecognized": ["unrecognized"],
}
CLASSES = [name for members in GROUPS.values() for name in members]


def read_counts(path):
    counts = {}
    with open(path) as counts_file:
        for number, line in enumerate(counts_file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or fields[0] not in CLASSES or not fields[1].isdigit():
                sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
            counts[fields[0]] = int(fields[1])
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True)
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()

    partition = read_counts(arguments.partition)
    top = read_counts(arguments.top)
    copies = top.get("partitions", 0)
    if not copies or "partitions" in partition:
        sys.exit("the top must hold the partitions, and the partition none")

    # each partition instance of the top stands for the partition's own instances
    whole = {name: top.get(name, 0) + copies * partition.get(name, 0) for name in CLASSES if name != "partitions"}
    columns = [partition, top, whole]

    def row(label, values):
        print(f"{label:<40}" + "".join(f"{value:>12,}" if value is not None else f"{'-':>12}" for value in values))

    print(f"{'class':<40}{'partition':>12}{'top':>12}{'whole block':>12}")
    for group, members in GROUPS.items():
        for name in members:
            row(name, [partition.get(name, 0), top.get(name, 0), whole.get(name)])
        if len(members) > 1:
            row(f"{group}, together", [sum(column.get(name, 0) for name in members) for column in columns])
    row("all instances", [sum(column.values()) for column in columns])
    row("all but taps and fill", [sum(column.values()) - sum(column.get(name, 0) for name in GROUPS["taps and fill"])
                                  for column in columns])
    print(f"whole block: the top with each of its {copies} partition instances replaced by the partition's instances")


if __name__ == "__main__":
    main()
