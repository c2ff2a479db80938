#!/usr/bin/env python3
import gzip
import sys
from pathlib import Path

WITHDRAWN = b"fakeram_256x128"
SUFFIXES = (".v", ".def", ".gds", ".v.gz", ".def.gz", ".gds.gz")


def contents(path):
    data = path.read_bytes()
    return gzip.decompress(data) if path.name.endswith(".gz") else data


def main():
    folders = [Path(name) for name in sys.argv[1:]]
    if not folders:
        sys.exit("usage: check_withdrawn_macro.py FOLDER...")

    files = sorted(path for folder in folders if folder.is_dir()
                   for path in folder.rglob("*") if path.is_file() and path.name.endswith(SUFFIXES))
    if not files:
        sys.exit(f"FAIL: no netlist, DEF or GDS found below {' '.join(map(str, folders))}")

    found = [path for path in files if WITHDRAWN in contents(path)]
    for path in found:
        print(f"{path}: contains {WITHDRAWN.decode()}")
    if found:
        sys.exit(f"FAIL: {len(found)} of {len(files)} files contain {WITHDRAWN.decode()}")
    print(f"PASS: none of {len(files)} netlists, DEFs and GDS files contains {WITHDRAWN.decode()}")


if __name__ == "__main__":
    main()
