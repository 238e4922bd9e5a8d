#!/usr/bin/env python3
"""Splice routed nets into an edited DEF."""

import argparse
import sys

from hold_def import DefError, Layout, net_connections, net_routing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("edited", help="DEF of the edit, with the listed nets unrouted")
    parser.add_argument("routed", help="DEF of the scratch session that routed the listed nets")
    parser.add_argument("--nets", required=True, help="file of the routed nets, one a line")
    parser.add_argument("--out", required=True, help="DEF to write")
    args = parser.parse_args()

    try:
        edited = Layout(args.edited)
        routed = Layout(args.routed)
    except (OSError, DefError) as error:
        sys.exit(f"hold_splice: FAIL, {error}")
    with open(args.nets) as source:
        names = [line.strip() for line in source if line.strip()]
    if not names:
        sys.exit(f"hold_splice: FAIL, {args.nets} names no net")
    print(f"hold_splice: {len(names)} nets from {args.routed} into {args.edited}")

    # Take each listed net's entry from the scratch session, with the edit's pins
    # The scratch session holds every other net as a special net, so only these entries are taken from it.
    faults = []
    nets = edited.sections["NETS"]
    for name in names:
        if name not in nets:
            faults.append(f"{name} is not in the edited DEF")
        elif name not in routed.sections["NETS"]:
            faults.append(f"{name} is not among the routed nets")
        elif net_connections(nets[name]) != net_connections(routed.sections["NETS"][name]):
            faults.append(f"{name} has other pins in the routed DEF")
        elif not net_routing(routed.sections["NETS"][name]) and len(net_connections(nets[name])) > 1:
            faults.append(f"{name} has no wires in the routed DEF")
        else:
            nets[name] = routed.sections["NETS"][name]

    # Keep everything else as edited
    for section in ("COMPONENTS", "PINS"):
        if edited.sections.get(section) != routed.sections.get(section):
            faults.append(f"the routed DEF's {section} differ from the edited DEF's")
    if edited.header() != routed.header():
        faults.append("the routed DEF's header, rows or tracks differ from the edited DEF's")
    if faults:
        for fault in faults[:20]:
            print(f"hold_splice: {fault}")
        sys.exit(f"hold_splice: FAIL, {len(faults)} faults")

    edited.write(args.out)
    print(f"hold_splice: wrote {args.out}")


if __name__ == "__main__":
    main()
