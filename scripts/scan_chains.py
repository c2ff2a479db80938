#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

PARTITION_CHAINS = 4
PARTITIONS = 8


def fail(text):
    sys.exit(f"FAIL scan shift: {text}")


def partition_chains(path):
    """Length and end-to-end inversion of each chain in the partition's order file."""
    chains = {}
    current = None
    for line in path.read_text().splitlines():
        header = re.match(r"chain (\d+) scan_in\[\d+\] scan_out\[\d+\] flops (\d+) input_inverted ([01])$", line)
        if header:
            current = int(header[1])
            chains[current] = {"declared": int(header[2]), "length": 0, "inverted": int(header[3])}
            continue
        fields = line.split()
        if not fields:
            continue
        if current is None or len(fields) != 2 or fields[1] not in ("0", "1"):
            fail(f"{path}: cannot read '{line}'")
        chains[current]["length"] += 1
        chains[current]["inverted"] ^= int(fields[1])
    for index, chain in chains.items():
        if chain["length"] != chain["declared"]:
            fail(f"{path}: chain {index} lists {chain['length']} flops but declares {chain['declared']}")
    if sorted(chains) != list(range(PARTITION_CHAINS)):
        fail(f"{path} holds chains {sorted(chains)}, not 0 to {PARTITION_CHAINS - 1}")
    return chains


def top_chain(path):
    """Length and inversion of one top chain, a flop a line with its sense."""
    length, inverted = 0, 0
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 3 or fields[2] not in ("inverting", "non-inverting"):
            fail(f"{path}: cannot read '{line}'")
        length += 1
        inverted ^= fields[2] == "inverting"
    if not length:
        fail(f"{path} lists no flop")
    return {"length": length, "inverted": int(inverted)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=("partition", "top"))
    parser.add_argument("--partition-chains", required=True, type=Path)
    parser.add_argument("--top-chains", nargs="*", default=[], type=Path)
    parser.add_argument("--out", required=True, type=Path, help="plusargs file to write")
    arguments = parser.parse_args()

    for path in [arguments.partition_chains, *arguments.top_chains]:
        if not path.is_file():
            fail(f"{path} is missing, so the chains are not stitched yet")

    chains = partition_chains(arguments.partition_chains)
    if arguments.level == "top":
        # chains 0 to 3 pass the same chain of every partition in turn
        chains = {index: {"length": PARTITIONS * chain["length"], "inverted": chain["inverted"] * (PARTITIONS % 2)}
                  for index, chain in chains.items()}
        if len(arguments.top_chains) != 2:
            fail("the top needs the order files of chains 4 and 5")
        for index, path in zip((4, 5), arguments.top_chains):
            chains[index] = top_chain(path)

    plusargs = [f"+chain{index}_{key}={chain[key]}" for index, chain in sorted(chains.items()) for key in ("length", "inverted")]
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(" ".join(plusargs) + "\n")
    for index, chain in sorted(chains.items()):
        print(f"chain {index}: {chain['length']} flops, {'inverting' if chain['inverted'] else 'not inverting'}")


if __name__ == "__main__":
    main()
