#!/usr/bin/env python3
import json
import shlex
import sys


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("files", "bench-files", "bench-top", "plusargs"):
        sys.exit("usage: design_info.py files|bench-files|bench-top|plusargs DESIGN.json")
    design = json.load(open(sys.argv[2]))
    field = sys.argv[1]

    if field == "files":
        print(" ".join(design["files"]))
    elif field == "bench-files":
        print(" ".join(design["bench"]["files"]))
    elif field == "bench-top":
        print(design["bench"]["top"])
    else:
        for run in design["bench"]["plusargs"]:
            print(shlex.join(shlex.split(run)))


if __name__ == "__main__":
    main()
