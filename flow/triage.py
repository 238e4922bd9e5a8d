#!/usr/bin/env python3
"""Failing setup paths of kodiak_eca grouped by unit"""

import argparse
import re
import sys
from collections import defaultdict


def unit(pin):
    """The unit of a pin: its first instance name, a port, or a lane without its index."""
    name = pin.replace("\\", "")
    parts = re.split(r"[./](?![^\[]*\])", name)
    if len(parts) == 1:
        return "port " + re.sub(r"\[\d+\]", "", name)
    return re.sub(r"\[\d+\]", "[*]", parts[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", help="slack, startpoint and endpoint, a tab between them")
    parser.add_argument("--worst", type=int, default=3, help="example paths shown a group")
    arguments = parser.parse_args()

    groups = defaultdict(list)
    with open(arguments.paths) as listing:
        for line in listing:
            slack, start, end = line.rstrip("\n").split("\t")
            groups[(unit(start), unit(end))].append((float(slack), start, end))
    print(f"{'from':28} {'to':28} {'paths':>7} {'worst ps':>9} {'total ps':>10}")
    ranked = sorted(groups.items(), key=lambda item: min(path[0] for path in item[1]))
    for (source, target), paths in ranked:
        paths.sort()
        print(f"{source:28} {target:28} {len(paths):7d} {paths[0][0]:9.1f} {sum(p[0] for p in paths):10.0f}")
    print()
    for (source, target), paths in ranked:
        print(f"{source} -> {target}")
        for slack, start, end in paths[:arguments.worst]:
            print(f"  {slack:8.1f}  {start}  ->  {end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
