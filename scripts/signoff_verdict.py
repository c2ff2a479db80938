#!/usr/bin/env python3
# The sign-off command ends with status 0 on an OPEN verdict, so the verdict is read here.
import json
import sys


def main(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
        verdict = report["verdict"]
        name = report.get("name", path)
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL {path}: no verdict ({error})")
        return 1
    if verdict == "PASS":
        print(f"PASS {name}: SIGNOFF PASS")
        return 0
    print(f"FAIL {name}: SIGNOFF {verdict}, not signed off")
    return 1


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: signoff_verdict.py REPORT_JSON")
    sys.exit(main(sys.argv[1]))
