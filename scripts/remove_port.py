#!/usr/bin/env python3
"""Copy of a flat netlist without some of its top ports."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # Find the top module's port list
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        sys.exit(f"remove_port: module {args.top} not found in {args.netlist}")
    ports = [name.strip() for name in header.group(1).split(",")]
    missing = [name for name in args.port if name not in ports]
    if missing:
        sys.exit(f"remove_port: {' '.join(missing)} not ports of {args.top}")
    kept = [name for name in ports if name not in args.port]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # Turn each removed output into a plain wire, so that its drivers stay connected
    for name in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: match.group(1) + "wire" + match.group(2) + name + ";", text, count=1)
        if count != 1:
            sys.exit(f"remove_port: no output declaration of {name}")

    with open(args.copy, "w") as copy:
        copy.write(text)
    print(f"remove_port: {args.copy} without {' '.join(args.port)}")


if __name__ == "__main__":
    main()
