#!/usr/bin/env python3
"""Turn output ports of a netlist's top module into plain wires, for an equivalence job."""

import re
import sys


def drop(text, top, names):
    start = re.search(rf"^\s*module\s+\\?{re.escape(top)}\b", text, re.M)
    if not start:
        sys.exit(f"module {top} not found")
    end = text.index("endmodule", start.end())
    body = text[start.start():end]

    header_end = body.index(");") + 2
    header = body[:header_end]
    for name in names:
        header, count = re.subn(rf"\s*,\s*{re.escape(name)}\b(?=\s*[,)])|\b{re.escape(name)}\s*,\s*", "", header, count=1)
        if not count:
            sys.exit(f"port {name} not found in the header of {top}")
    rest = body[header_end:]
    for name in names:
        rest, count = re.subn(rf"^(\s*)output(\s[^;]*?)\b{re.escape(name)}\s*;", r"\1wire\2" + name + ";", rest, count=1, flags=re.M)
        if not count:
            sys.exit(f"output {name} not declared in {top}")
    return text[:start.start()] + header + rest + text[end:]


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: netlist_drop_ports.py IN.v OUT.v TOP PORT...")
    source, target, top, names = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(drop(text, top, names))


if __name__ == "__main__":
    main()
