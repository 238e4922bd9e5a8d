#!/usr/bin/env python3
"""Clock tree summary over corners."""

import argparse
import collections
import os
import re
import statistics
import sys

from hold_classes import CELL_LEFS, CLOCK_PORTS, MACROS, DefError, Design, read_def, read_lefs, table

CORNER_ORDER = ("SS", "TT", "FF")


def read_corner(path):
    """Rows of one corner's table from the clock report."""
    corner = None
    ended = False
    rows = collections.defaultdict(list)
    with open(path) as tsv:
        for line in tsv:
            if line.startswith("# corner"):
                corner = line.split()[2]
                continue
            if line.startswith("# end"):
                ended = True
                continue
            fields = line.rstrip("\n").split("\t")
            rows[fields[0]].append(fields[1:])
    if corner is None or not ended:
        raise DefError(f"{path}: no corner line or no end line (did the clock report stop early?)")
    for clock in CLOCK_PORTS:
        kinds = {row[1] for row in rows["arrival"] if row[0] == clock}
        checks = {row[1] for row in rows["skew"] if row[0] == clock}
        labels = collections.Counter(row[1] for row in rows["path"] if row[0] == clock)
        if "register" not in kinds or checks != {"setup", "hold"} or min(labels.get("latest", 0),
                                                                         labels.get("typical", 0)) < 3:
            raise DefError(f"{path}: {clock} lacks register arrivals, setup and hold skew or its two paths")
    return corner, rows


def tree_depths(design):
    """Cells between each clock port and each register or macro clock pin, and the nets of each tree."""
    depths = {}
    nets = {}
    cells = {}
    for clock in CLOCK_PORTS:
        start = design.pin_net[("PIN", clock)]
        depth = {start: 0}
        queue = collections.deque([start])
        sinks = collections.Counter()
        tree_cells = collections.Counter()
        while queue:
            net = queue.popleft()
            for instance, pin in design.loads[net]:
                if instance == "PIN":
                    continue
                kind = design.kind(instance)
                if kind in ("register", "macro"):
                    sinks[(kind, depth[net])] += 1
                    continue
                if kind == "gate" and pin != "CLK":
                    continue
                tree_cells[design.components[instance]] += 1
                for out in design.outputs(instance):
                    if out not in depth:
                        depth[out] = depth[net] + 1
                        queue.append(out)
        depths[clock] = sinks
        nets[clock] = {design.net_names[net] for net in depth}
        cells[clock] = tree_cells
    return depths, nets, cells


def wire_lengths(path, wanted):
    """Routed length by layer, in um, of the named nets."""
    lengths = {name: collections.Counter() for name in wanted}
    section = None
    current = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "NETS":
                section = "NETS"
                continue
            if section != "NETS":
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "NETS":
                break
            if words[0] == "-":
                current = lengths.get(words[1])
                continue
            if current is None:
                continue
            if words[0] in ("+", "NEW"):
                add_segment(words, current)
    return lengths


def add_segment(words, lengths):
    """Add the length of one routed DEF segment to its layer."""
    index = 0
    while index < len(words) and words[index] in ("+", "NEW", "ROUTED", "FIXED", "COVER", "NOSHIELD"):
        index += 1
    if index >= len(words) or words[index] in ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PROPERTY"):
        return
    layer = words[index]
    points = []
    index += 1
    while index < len(words):
        if words[index] == "(":
            x, y = words[index + 1], words[index + 2]
            last = points[-1] if points else (None, None)
            points.append((int(x) if x != "*" else last[0], int(y) if y != "*" else last[1]))
            index = words.index(")", index) + 1
        elif words[index] == "RECT":
            return
        else:
            index += 1
    for (x1, y1), (x2, y2) in zip(points, points[1:]):
        lengths[layer] += (abs(x2 - x1) + abs(y2 - y1)) / 1000.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
    parser.add_argument("tables", nargs="+", metavar="TABLE", help="one clock report table a corner")
    args = parser.parse_args()

    # Corner tables
    corners = {}
    for path in args.tables:
        corner, rows = read_corner(path)
        corners[corner] = rows
        print(f"clock_summary: read {path} ({corner})", file=sys.stderr)
    order = [corner for corner in CORNER_ORDER if corner in corners] + \
            sorted(corner for corner in corners if corner not in CORNER_ORDER)

    print("Clock insertion delay and skew (ps, late arrivals with the SDC's derates, macro pins without their")
    print("internal latency). Spread is the largest minus the smallest late arrival at the registers. Setup and hold")
    print("skew are the timer's worst over timed pairs, clock-gate checks included.")
    print()
    body = []
    for clock in CLOCK_PORTS:
        for corner in order:
            rows = corners[corner]
            arrivals = {row[1]: row for row in rows["arrival"] if row[0] == clock}
            skews = {row[1]: float(row[2]) for row in rows["skew"] if row[0] == clock}
            if "register" not in arrivals or set(skews) != {"setup", "hold"}:
                raise DefError(f"{corner}: no register arrivals or skews for {clock}")
            register = [float(value) for value in arrivals["register"][3:6]]
            macro = [float(value) for value in arrivals["macro"][3:6]] if "macro" in arrivals else None
            gate = float(arrivals["gate"][4]) if "gate" in arrivals else None
            body.append([clock, corner, arrivals["register"][2],
                         f"{register[0]:.0f} / {register[1]:.0f} / {register[2]:.0f}",
                         f"{macro[0]:.0f} / {macro[1]:.0f} / {macro[2]:.0f}" if macro else "-",
                         f"{gate:.0f}" if gate is not None else "-",
                         f"{register[2] - register[0]:.0f}",
                         f"{macro[1] - register[1]:+.0f}" if macro else "-",
                         f"{skews['setup']:.0f}", f"{skews['hold']:.0f}"])
    print(table("", ["clock", "corner", "registers", "register min/mean/max", "macro min/mean/max",
                     "gate mean", "spread", "macro-register", "setup skew", "hold skew"], body).lstrip("\n"))

    # Path breakdowns
    print()
    print("Clock paths from the port (ps): latest and a typical (median) register")
    print()
    body = []
    for clock in CLOCK_PORTS:
        for corner in order:
            paths = collections.defaultdict(list)
            for row in corners[corner]["path"]:
                if row[0] == clock:
                    paths[row[1]].append(row)
            for label in ("latest", "typical"):
                steps = paths[label]
                parts = collections.Counter()
                for step in steps:
                    parts[step[5]] += float(step[6])
                levels = sum(1 for step in steps if step[5] == "cell")
                gates = sum(1 for step in steps if step[5] == "cell" and step[4].startswith("ICG"))
                body.append([clock, corner, label, levels, gates, f"{parts['port']:.0f}", f"{parts['cell']:.0f}",
                             f"{parts['wire']:.0f}", f"{float(steps[-1][7]):.0f}", steps[-1][3].rsplit("/", 1)[0]])
    print(table("", ["clock", "corner", "path", "cells", "gates", "port", "in cells", "in wires", "arrival",
                     "register"], body).lstrip("\n"))

    first = order[0]
    print()
    print(f"Latest clk path at {first}, cell by cell (ps)")
    print()
    body = []
    wire = 0.0
    for row in corners[first]["path"]:
        if row[0] != "clk" or row[1] != "latest":
            continue
        if row[5] in ("wire", "port"):
            wire = float(row[6])
        elif row[5] == "cell":
            body.append([row[3].rsplit("/", 1)[0], row[4], f"{wire:.1f}", f"{float(row[6]):.1f}",
                         f"{float(row[7]):.1f}"])
    print(table("", ["cell", "type", "wire before", "cell delay", "arrival"], body).lstrip("\n"))

    # Tree structure and wiring from the layout
    lefs = [os.path.join(args.lef_dir, name) for name in CELL_LEFS + [f"{macro}.lef" for macro in MACROS]]
    masters = read_lefs(lefs)
    components, ports, nets = read_def(args.def_file)
    design = Design(components, ports, nets, masters)
    depths, clock_nets, tree_cells = tree_depths(design)
    print(f"clock_summary: traced {sum(len(names) for names in clock_nets.values())} clock nets", file=sys.stderr)

    print()
    print(f"Clock tree cells from the port to each register ({args.def_file})")
    print()
    body = []
    for clock in CLOCK_PORTS:
        for kind in ("register", "macro"):
            levels = [depth for (sink_kind, depth), count in depths[clock].items() if sink_kind == kind
                      for _ in range(count)]
            if not levels:
                continue
            histogram = collections.Counter(levels)
            body.append([clock, kind, len(levels), min(levels), f"{statistics.mean(levels):.1f}", max(levels),
                         " ".join(f"{depth}:{histogram[depth]}" for depth in sorted(histogram))])
    print(table("", ["clock", "sinks", "count", "min", "mean", "max", "cells:sinks"], body).lstrip("\n"))

    print()
    print("Clock tree cells")
    print()
    body = []
    for clock in CLOCK_PORTS:
        for cell, count in tree_cells[clock].most_common():
            body.append([clock, cell, count])
    print(table("", ["clock", "cell", "count"], body).lstrip("\n"))

    lengths = wire_lengths(args.def_file, set().union(*clock_nets.values()))
    layers = sorted({layer for counter in lengths.values() for layer in counter},
                    key=lambda name: int(re.sub(r"\D", "", name) or 0))
    print()
    print("Clock net wire length by layer (um)")
    print()
    body = []
    for clock in CLOCK_PORTS:
        total = collections.Counter()
        for name in clock_nets[clock]:
            total.update(lengths[name])
        if not total:
            raise DefError(f"{args.def_file}: the {clock} tree has no routed wire")
        overall = sum(total.values())
        body.append([clock] + [f"{total[layer]:.0f} ({100.0 * total[layer] / overall:.0f}%)" for layer in layers]
                    + [f"{overall:.0f}"])
    print(table("", ["clock"] + layers + ["total"], body).lstrip("\n"))


if __name__ == "__main__":
    try:
        main()
    except (DefError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"clock_summary: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
