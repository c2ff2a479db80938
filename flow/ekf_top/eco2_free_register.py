#!/usr/bin/env python3
"""Copy a flat netlist with a new input port, which takes the place of a register when one is named."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("top")
    parser.add_argument("port")
    parser.add_argument("--register", help="instance whose outputs the port drives instead")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    start = re.search(rf"^\s*module\s+{re.escape(args.top)}\s*\(", text, re.M)
    if not start:
        sys.exit(f"module {args.top} not found")
    header_end = text.index(");", start.end())
    end = text.index("endmodule", header_end)
    body = text[header_end + 2:end]

    assigns = []
    if args.register:
        instance = re.compile(rf"^[ \t]*\w+\s+\\?{re.escape(args.register)}\s+\((.*?)\);[ \t]*\n", re.S | re.M)
        found = instance.findall(body)
        if len(found) != 1:
            sys.exit(f"{len(found)} instances named {args.register}")
        outputs = re.findall(r"\.(Q|QN)\s*\(\s*(\\?\S+?)\s*\)", found[0])
        if not outputs:
            sys.exit(f"{args.register} has no output Q or QN")
        body = instance.sub("", body)
        for pin, net in outputs:
            value = args.port if pin == "Q" else f"~{args.port}"
            assigns.append(f"  assign {net} = {value};\n")

    out = (text[:header_end] + f", {args.port});\n  input {args.port};" + body.rstrip(" ")
           + "".join(assigns) + text[end:])
    with open(args.out, "w") as handle:
        handle.write(out)


if __name__ == "__main__":
    main()
