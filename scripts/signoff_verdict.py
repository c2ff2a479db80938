#!/usr/bin/env python3
# The sign-off command ends with status 0 on an OPEN verdict, so the verdict is read here.
# Without --open-on only SIGNOFF PASS passes. With --open-on PENDING, SIGNOFF OPEN passes too, but only
# if every check that did not pass is open (each of its misses covered by a pending row) and the
# pending list names that check for this level.
import argparse
import json
import re
import sys

PASSED = {"pass", "n/a"}


def pending_checks(path, level):
    """Checks that the pending list names for a level ('LEVEL:CHECK' or 'LEVEL:CHECK/ITEM')."""
    checks = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = re.match(r"([A-Za-z0-9_]+):([A-Za-z0-9_]+)(/\S*)?\s", text + " ")
            if not match:
                raise ValueError(f"{path}:{number}: unparsed row: {text[:60]}")
            if match.group(1) == level:
                checks.add(match.group(2))
    return checks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--open-on", metavar="PENDING", help="let OPEN pass on this level's rows of PENDING")
    parser.add_argument("report")
    args = parser.parse_args()
    try:
        with open(args.report) as handle:
            report = json.load(handle)
        verdict = report["verdict"]
        name = report["name"]
        checks = report["checks"]
        statuses = {check: result["status"] for check, result in checks.items()}
        listed = pending_checks(args.open_on, name) if args.open_on else set()
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        print(f"FAIL {args.report}: no verdict ({error})")
        return 1
    if verdict == "PASS":
        print(f"PASS {name}: SIGNOFF PASS")
        return 0
    if verdict == "OPEN" and args.open_on:
        missed = {check: status for check, status in statuses.items() if status not in PASSED}
        unlisted = [check for check, status in missed.items() if status != "open" or check not in listed]
        if missed and not unlisted:
            print(f"PASS {name}: SIGNOFF OPEN only on its rows in {args.open_on} ({', '.join(sorted(missed))})")
            return 0
        print(f"FAIL {name}: SIGNOFF OPEN, and not only on its rows in {args.open_on}: "
              f"{', '.join(f'{check} {missed[check]}' for check in unlisted) or 'no open check'}")
        return 1
    print(f"FAIL {name}: SIGNOFF {verdict}, not signed off")
    return 1


if __name__ == "__main__":
    sys.exit(main())
