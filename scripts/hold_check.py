#!/usr/bin/env python3
"""Compare the weight hold ECO's DEF with its start, against the change list."""

import argparse
import collections
import csv
import re
import sys

from hold_def import DefError, Layout, component_fields, net_connections, net_routing

KINDS = ("cell_added", "cell_removed", "net_added", "net_reconnected")
FILL = re.compile(r"^(FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def read_changes(path):
    changes = collections.defaultdict(dict)
    with open(path, newline="") as source:
        rows = list(csv.reader(source, delimiter="\t"))
    if not rows or rows[0] != ["kind", "name", "reason"]:
        raise DefError(f"{path}: no header kind, name, reason")
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != 3 or row[0] not in KINDS:
            raise DefError(f"{path}, line {number}: not a change: {row}")
        changes[row[0]][row[1]] = row[2]
    return changes


def macro_widths(paths):
    """Width of each LEF macro in database units (1000 a micron)."""
    widths = {}
    for path in paths:
        with open(path) as source:
            name = None
            for line in source:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    widths[name] = round(float(words[1]) * 1000)
                    name = None
    return widths


def outside_freed_sites(cells_before, cells_after, removed, added, widths):
    """New cells that stand anywhere but on the sites of the fill that was removed."""
    freed = collections.defaultdict(list)
    for name in removed:
        master, _, x, y, _ = component_fields(cells_before[name])
        freed[int(y)].append((int(x), int(x) + widths[master]))
    outside = []
    for name in added:
        master, _, x, y, _ = component_fields(cells_after[name])
        if master not in widths:
            raise DefError(f"no LEF width for {master}")
        start, end = int(x), int(x) + widths[master]
        for low, high in sorted(freed[int(y)]):
            if low <= start < high:
                start = high
        if start < end:
            outside.append(name)
    return outside


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the recovered database")
    parser.add_argument("final", help="DEF of the ECO")
    parser.add_argument("--changes", required=True, help="change list, kind, name and reason by tab")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the cells, for their widths")
    args = parser.parse_args()

    try:
        start = Layout(args.start)
        final = Layout(args.final)
        changes = read_changes(args.changes)
    except (OSError, DefError) as error:
        sys.exit(f"hold_check: FAIL, {error}")
    faults = []

    # Everything outside the cells and nets stays as it was
    if start.header() != final.header():
        faults.append("header, outline, rows, tracks or vias differ")
    for section in ("PINS", "SPECIALNETS"):
        if start.sections.get(section) != final.sections.get(section):
            faults.append(f"{section} differ")

    # Cells: only the listed ones are added or removed, and none moves or changes its master
    cells_before = start.sections["COMPONENTS"]
    cells_after = final.sections["COMPONENTS"]
    added = sorted(set(cells_after) - set(cells_before))
    removed = sorted(set(cells_before) - set(cells_after))
    kept = set(cells_before) & set(cells_after)
    moved = []
    resized = []
    for name in kept:
        if cells_before[name] == cells_after[name]:
            continue
        master_before, *place_before = component_fields(cells_before[name])
        master_after, *place_after = component_fields(cells_after[name])
        if place_before != place_after:
            moved.append(name)
        if master_before != master_after:
            resized.append(name)
        if place_before == place_after and master_before == master_after:
            faults.append(f"component {name} changed in its attributes")
    if set(added) != set(changes["cell_added"]):
        faults.append(f"cells added differ from the list: {sorted(set(added) ^ set(changes['cell_added']))[:10]}")
    if set(removed) != set(changes["cell_removed"]):
        faults.append(f"cells removed differ from the list: {sorted(set(removed) ^ set(changes['cell_removed']))[:10]}")
    not_fill = [name for name in removed if not FILL.match(component_fields(cells_before[name])[0])]
    if not_fill:
        faults.append(f"cells other than fill removed: {not_fill[:10]}")
    try:
        outside = outside_freed_sites(cells_before, cells_after, removed, added, macro_widths(args.lef))
    except (OSError, KeyError, DefError) as error:
        sys.exit(f"hold_check: FAIL, {error}")
    if outside:
        faults.append(f"{len(outside)} new cells stand outside the sites of the removed fill: {outside[:10]}")
    if moved:
        faults.append(f"{len(moved)} cells moved: {moved[:10]}")
    if resized:
        faults.append(f"{len(resized)} cells resized: {resized[:10]}")

    # Nets: only the listed ones are added or change their pins or wires
    nets_before = start.sections["NETS"]
    nets_after = final.sections["NETS"]
    nets_added = sorted(set(nets_after) - set(nets_before))
    nets_removed = sorted(set(nets_before) - set(nets_after))
    changed = sorted(name for name in set(nets_before) & set(nets_after) if nets_before[name] != nets_after[name])
    rerouted = [name for name in changed if net_routing(nets_before[name]) != net_routing(nets_after[name])]
    reconnected = [name for name in changed
                   if net_connections(nets_before[name]) != net_connections(nets_after[name])]
    listed = set(changes["net_reconnected"])
    if set(nets_added) != set(changes["net_added"]):
        faults.append(f"nets added differ from the list: {sorted(set(nets_added) ^ set(changes['net_added']))[:10]}")
    if nets_removed:
        faults.append(f"nets removed: {nets_removed[:10]}")
    if set(changed) - listed:
        faults.append(f"nets changed that the list leaves out: {sorted(set(changed) - listed)[:10]}")
    if listed - set(reconnected):
        faults.append(f"listed nets whose pins did not change: {sorted(listed - set(reconnected))[:10]}")
    unrouted = [name for name in nets_added + changed
                if not net_routing(nets_after[name]) and len(net_connections(nets_after[name])) > 1]
    if unrouted:
        faults.append(f"nets without wires: {unrouted[:10]}")

    # Counts and the threshold of the new cells
    flavours = collections.Counter()
    fill_added = 0
    for name in added:
        master = component_fields(cells_after[name])[0]
        if FILL.match(master):
            fill_added += 1
            continue
        match = FLAVOUR.search(master)
        flavours[{"R": "RVT", "L": "LVT", "SL": "SLVT"}[match.group(1)] if match else "other"] += 1
    print(f"hold_check: cells added {len(added)} ({len(added) - fill_added} logic, {fill_added} fill), "
          f"removed {len(removed)} (fill), moved {len(moved)}, resized {len(resized)}")
    print(f"hold_check: nets added {len(nets_added)}, reconnected {len(reconnected)}, "
          f"rerouted {len(nets_added) + len(rerouted)} ({len(rerouted)} of them existing)")
    print("hold_check: new logic cells by threshold: "
          + ", ".join(f"{flavour} {count}" for flavour, count in sorted(flavours.items())))
    unchanged_cells = sum(1 for name in kept if cells_before[name] == cells_after[name])
    unchanged_nets = len(set(nets_before) & set(nets_after)) - len(changed)
    print(f"hold_check: {unchanged_cells} cells and {unchanged_nets} nets are as they were, text for text")
    if faults:
        for fault in faults:
            print(f"hold_check: {fault}")
        sys.exit(f"hold_check: FAIL, {len(faults)} faults")
    print("hold_check: PASS")


if __name__ == "__main__":
    main()
