#!/usr/bin/env python3
"""Leakage by Vt and unit."""

import argparse
import collections
import glob
import gzip
import os
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL_NAME = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
MACROS = ("fakeregfile_64x64", "fakeram_256x64", "fakeram_256x128")
UNIT_SCALE = {"1pW": 1e-12, "1nW": 1e-9, "1uW": 1e-6, "1mW": 1e-3}

# Nominal point of the delay tables: the third slew and the third load, 20 ps and 2.88 fF in ASAP7
NOMINAL_ROW = 2
NOMINAL_COLUMN = 2
DIGEST_MASK = (1 << 64) - 1


def log(message):
    print(f"leakage_report: {message}", flush=True)


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path, encoding="utf-8")


def read_liberty(path):
    """Leakage in watts and the nominal delay in ps of each cell of one Liberty file."""
    cells = {}
    scale = None
    cell = None
    group = None
    group_lines = []
    depth = 0
    group_depth = 0
    with open_text(path) as handle:
        for line in handle:
            if scale is None:
                unit = re.search(r'leakage_power_unit\s*:\s*"?(\w+)"?', line)
                if unit:
                    scale = UNIT_SCALE[unit.group(1)]
            start = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if start and depth == 1:
                cell = {"name": start.group(1), "plain": [], "conditional": [], "total": None, "delay": {}}
                cells[cell["name"]] = cell
            if cell is not None and group is None:
                opened = re.match(r"\s*(leakage_power|cell_rise|cell_fall)\s*\(", line)
                if opened and not (opened.group(1) in cell["delay"]):
                    group = opened.group(1)
                    group_lines = []
                    group_depth = depth
                total = re.match(r"\s*cell_leakage_power\s*:\s*([-\d.eE+]+)", line)
                if total:
                    cell["total"] = float(total.group(1))
            if group is not None:
                group_lines.append(line)
            depth += line.count("{") - line.count("}")
            if group is not None and depth <= group_depth:
                text = "".join(group_lines)
                if group == "leakage_power":
                    value = float(re.search(r"value\s*:\s*([-\d.eE+]+)", text).group(1))
                    cell["conditional" if re.search(r"\bwhen\s*:", text) else "plain"].append(value)
                else:
                    rows = re.search(r"values\s*\((.*?)\)\s*;", text, flags=re.S)
                    if rows:
                        table = [[float(number) for number in row.split(",")]
                                 for row in re.findall(r'"([^"]*)"', rows.group(1))]
                        if len(table) > NOMINAL_ROW and len(table[NOMINAL_ROW]) > NOMINAL_COLUMN:
                            cell["delay"][group] = table[NOMINAL_ROW][NOMINAL_COLUMN]
                group = None
            if depth <= 1:
                cell = None
    if scale is None:
        raise SystemExit(f"leakage_report: {path} gives no leakage_power_unit")

    # State-independent leakage, else the mean over the listed states
    result = {}
    for name, cell in cells.items():
        if cell["plain"]:
            leakage = sum(cell["plain"])
        elif cell["total"] is not None:
            leakage = cell["total"]
        elif cell["conditional"]:
            leakage = sum(cell["conditional"]) / len(cell["conditional"])
        else:
            leakage = 0.0
        delays = list(cell["delay"].values())
        result[name] = (leakage * scale, sum(delays) / len(delays) if delays else None)
    return result


def read_corner(liberty_dir, corner):
    files = []
    for flavour in ("RVT", "LVT", "SLVT"):
        for group in LIBRARY_GROUPS:
            found = sorted(glob.glob(os.path.join(liberty_dir, f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_*.lib*")))
            if not found:
                raise SystemExit(f"leakage_report: no {group} {flavour} library at {corner} in {liberty_dir}")
            files.append(found[0])
    cells = {}
    for path in files:
        cells.update(read_liberty(path))
    log(f"{corner}: {len(cells)} cells from {len(files)} libraries")
    return cells


def read_macros(liberty_dir):
    macros = {}
    for macro in MACROS:
        macros.update(read_liberty(os.path.join(liberty_dir, f"{macro}.lib")))
    return macros


def read_directions(lef_paths):
    """Output pins of every LEF macro."""
    outputs = collections.defaultdict(set)
    for path in lef_paths:
        macro = pin = None
        with open(path, encoding="utf-8") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1].upper().startswith("OUTPUT"):
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Instances with their masters, and each net's connections and use."""
    log(f"reading {path}")
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    components = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, flags=re.S | re.M)
    nets = re.search(r"^\s*NETS\s+\d+\s*;(.*?)^\s*END\s+NETS", text, flags=re.S | re.M)
    if not components or not nets:
        raise SystemExit(f"leakage_report: {path} lacks a COMPONENTS or NETS section")
    masters = {unescape(name): master
               for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), flags=re.M)}
    connections = []
    for statement in nets.group(1).split(";"):
        head = statement.split("+", 1)
        pins = [(unescape(instance), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0])
                if instance != "PIN"]
        clock = len(head) > 1 and re.search(r"\+\s*USE\s+CLOCK", statement) is not None
        if pins:
            connections.append((pins, clock))
    log(f"{len(masters)} instances, {len(connections)} nets")
    return masters, connections


def assign_units(masters, connections, outputs):
    """Unit of every instance: its top-level name, else that of the nearest named cell that it drives."""
    units = {}
    for name in masters:
        if "." in name:
            units[name] = name.split(".", 1)[0]

    # Clock tree cells form a unit of their own
    inputs_of = collections.defaultdict(list)
    for pins, clock in connections:
        drivers = [instance for instance, pin in pins if pin in outputs.get(masters.get(instance), ())]
        loads = [instance for instance, pin in pins if pin not in outputs.get(masters.get(instance), ())]
        for driver in drivers:
            if clock and driver not in units:
                units[driver] = "clock tree"
        for load in loads:
            inputs_of[load].extend(drivers)

    # Walk back from the named cells, so that each gate takes the unit of the nearest one it feeds
    frontier = list(units)
    while frontier:
        following = []
        for instance in frontier:
            for driver in inputs_of.get(instance, ()):
                if driver not in units:
                    units[driver] = units[instance]
                    following.append(driver)
        frontier = following
    for name in masters:
        units.setdefault(name, "ports and ties")
    return units


def flavour_of(master):
    match = CELL_NAME.search(master)
    if not match or PHYSICAL_ONLY.match(master):
        return None
    return FLAVOURS[match.group(1)]


def summarize(masters, units, typical, slow, macros):
    """Cells and leakage by flavour and by unit."""
    by_flavour = collections.defaultdict(lambda: [0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0, 0.0]))
    missing = set()
    for name, master in masters.items():
        if master in macros:
            flavour = "SRAM macros"
            leakage_typical = leakage_slow = macros[master][0]
        else:
            flavour = flavour_of(master)
            if flavour is None:
                continue
            if master not in typical or master not in slow:
                missing.add(master)
                continue
            leakage_typical = typical[master][0]
            leakage_slow = slow[master][0]
        for table in (by_flavour[flavour], by_unit[units[name]][flavour]):
            table[0] += 1
            table[1] += leakage_typical
            table[2] += leakage_slow
    if missing:
        raise SystemExit(f"leakage_report: no Liberty view of {', '.join(sorted(missing))}")
    return by_flavour, by_unit


def microwatts(watts):
    return f"{watts * 1e6:,.2f}"


def format_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def write_cell_table(path, typical, slow):
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("master\tflavour\tleakage_tt_w\tleakage_ss_w\tdelay_ss_ps\n")
        for master in sorted(slow):
            flavour = flavour_of(master)
            if flavour is None or master not in typical:
                continue
            delay = slow[master][1]
            handle.write(f"{master}\t{flavour}\t{typical[master][0]:.6e}\t{slow[master][0]:.6e}\t"
                         f"{delay if delay is not None else 0.0:.3f}\n")
    log(f"cell table written to {path}")


def gds_contents(path):
    """Count and place digest of the top cell's shapes by layer, and of its instances by cell, Vt aside."""
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(path)
    top = layout.top_cell()
    contents = collections.defaultdict(lambda: [0, 0])
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        entry = contents[f"shapes {info.layer}/{info.datatype}"]
        for shape in top.shapes(layer).each():
            entry[0] += 1
            entry[1] = (entry[1] + hash(str(shape))) & DIGEST_MASK
    for instance in top.each_inst():
        name = CELL_NAME.sub("_ASAP7_75t", layout.cell(instance.cell_index).name)
        entry = contents[("via " if name.startswith("VIA_") else "cell ") + name]
        entry[0] += instance.size()
        entry[1] = (entry[1] + hash(f"{name} {instance.dcplx_trans}")) & DIGEST_MASK
    return {key: tuple(entry) for key, entry in contents.items() if entry[0]}


def compare_gds(closed, recovered):
    """The recovered GDS must hold the closed one's wires, vias and cells in the same places, Vt aside."""
    log(f"comparing {recovered} with {closed}")
    before = gds_contents(closed)
    after = gds_contents(recovered)
    none = (0, 0)
    differences = [key for key in sorted(set(before) | set(after)) if before.get(key, none) != after.get(key, none)]
    for group in ("shapes", "via", "cell"):
        keys = [key for key in before if key.startswith(group + " ")]
        log(f"{group}: {len(keys)} kinds, {sum(before[key][0] for key in keys):,} in the closed GDS")
    for key in differences[:20]:
        log(f"differs: {key}: {before.get(key, none)[0]:,} closed, {after.get(key, none)[0]:,} recovered"
            + (", same count in other places" if before.get(key, none)[0] == after.get(key, none)[0] else ""))
    if differences or not before:
        log(f"FAIL, {len(differences)} layers or cells differ")
        return 1
    log("PASS, wires, vias and cells are unchanged in count and place")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Estimate standard-cell and macro leakage by Vt and by unit.")
    parser.add_argument("--liberty-dir", help="folder of the kit's NLDM Liberty files")
    parser.add_argument("--gds", nargs=2, metavar=("CLOSED", "RECOVERED"),
                        help="only compare the recovered GDS with the closed one")
    parser.add_argument("--lef", nargs="+", default=[], help="cell and macro LEFs, for pin directions")
    parser.add_argument("--before", help="DEF of the closed design")
    parser.add_argument("--after", help="DEF after recovery")
    parser.add_argument("--left", help="table of cells left above RVT, with the reason (written by the ECO)")
    parser.add_argument("--cell-table", help="write each cell's leakage and nominal SS delay to this file")
    parser.add_argument("--report", help="write the report to this file as well")
    args = parser.parse_args()

    if args.gds:
        return compare_gds(*args.gds)
    if not args.liberty_dir:
        raise SystemExit("leakage_report: --liberty-dir is needed")
    typical = read_corner(args.liberty_dir, "TT")
    slow = read_corner(args.liberty_dir, "SS")
    if args.cell_table:
        write_cell_table(args.cell_table, typical, slow)
    if not args.after:
        return 0
    if not args.lef:
        raise SystemExit("leakage_report: --lef is needed to assign cells to units")
    macros = read_macros(args.liberty_dir)
    outputs = read_directions(args.lef)

    designs = {}
    for label, path in (("before", args.before), ("after", args.after)):
        if path:
            masters, connections = read_def(path)
            units = assign_units(masters, connections, outputs)
            designs[label] = (masters, units) + summarize(masters, units, typical, slow, macros)
    labels = list(designs)
    lines = ["Leakage estimate", "", "Standard cells take the state-independent leakage of their Liberty view. The SRAM",
             "macros have a typical view only, which also stands for SS. Figures are in uW.", ""]

    # Leakage by flavour
    header = ["Flavour"]
    for label in labels:
        header += [f"cells {label}", f"TT {label}", f"SS {label}"]
    rows = []
    totals = {label: [0, 0.0, 0.0] for label in labels}
    for flavour in ("RVT", "LVT", "SLVT", "SRAM macros"):
        row = [flavour]
        for label in labels:
            count, leakage_typical, leakage_slow = designs[label][2].get(flavour, [0, 0.0, 0.0])
            row += [f"{count:,}", microwatts(leakage_typical), microwatts(leakage_slow)]
            totals[label][0] += count
            totals[label][1] += leakage_typical
            totals[label][2] += leakage_slow
        rows.append(row)
    row = ["Total"]
    for label in labels:
        row += [f"{totals[label][0]:,}", microwatts(totals[label][1]), microwatts(totals[label][2])]
    rows.append(row)
    lines += ["By flavour", "", format_table(header, rows), ""]

    # Leakage and Vt mix by unit
    last = labels[-1]
    unit_names = sorted(designs[last][3], key=lambda unit: -sum(entry[1] for entry in designs[last][3][unit].values()))
    header = ["Unit"] + [f"TT {label}" for label in labels] + [f"SS {last}", "cells", "RVT", "LVT", "SLVT"]
    rows = []
    for unit in unit_names:
        row = [unit]
        for label in labels:
            row.append(microwatts(sum(entry[1] for entry in designs[label][3].get(unit, {}).values())))
        entries = designs[last][3][unit]
        row.append(microwatts(sum(entry[2] for entry in entries.values())))
        cells = sum(entries[flavour][0] for flavour in ("RVT", "LVT", "SLVT"))
        row.append(f"{cells:,}")
        for flavour in ("RVT", "LVT", "SLVT"):
            row.append(f"{100.0 * entries[flavour][0] / cells:.1f}%" if cells else "-")
        rows.append(row)
    lines += ["By unit", "", "A gate without a unit in its name counts toward the unit of the nearest named cell that it drives.",
              "", format_table(header, rows), ""]

    # Cells that stay above RVT, and why
    if args.left:
        reasons = collections.defaultdict(collections.Counter)
        kinds = collections.Counter()
        with open(args.left, encoding="utf-8") as handle:
            next(handle)
            for line in handle:
                instance, master, reason = line.rstrip("\n").split("\t")[:3]
                unit = designs[last][1].get(instance, "ports and ties")
                key = f"{flavour_of(master)}, {reason}"
                reasons[unit][key] += 1
                kinds[key] += 1
        header = ["Unit"] + sorted(kinds)
        rows = [[unit] + [f"{reasons[unit][key]:,}" for key in sorted(kinds)]
                for unit in sorted(reasons, key=lambda unit: -sum(reasons[unit].values()))]
        rows.append(["Total"] + [f"{kinds[key]:,}" for key in sorted(kinds)])
        lines += ["Cells left above RVT", "", format_table(header, rows), ""]

    report = "\n".join(lines)
    print(report)
    if args.report:
        with open(args.report, "w", encoding="utf-8") as handle:
            handle.write(report + "\n")
        log(f"report written to {args.report}")

    # Leakage must fall
    if len(labels) == 2:
        before, after = totals["before"][1], totals["after"][1]
        log(f"TT leakage {microwatts(before)} uW before, {microwatts(after)} uW after "
            f"({100.0 * (after - before) / before:+.1f}%)")
        if after >= before:
            log("FAIL, leakage did not fall")
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
