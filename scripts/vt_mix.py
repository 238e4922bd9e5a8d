#!/usr/bin/env python3
"""Vt mix of a netlist or DEF."""

import argparse
import collections
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL_NAME = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SLVT_MAX_PCT = 28.0
RVT_MIN_PCT = 35.0


def verilog_instances(text):
    """Instance counts by cell, expanded through the hierarchy from the top module."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S):
        body = match.group(2)
        counts = collections.Counter()
        for statement in body.split(";"):
            instance = re.match(r"\s*(\\\S+|[A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\])?\s*\(",
                                statement, flags=re.S)
            if instance and instance.group(1) not in ("input", "output", "inout", "wire", "reg", "assign",
                                                      "supply0", "supply1", "tri", "logic"):
                counts[instance.group(1)] += 1
        modules[match.group(1)] = counts
    used = {cell for counts in modules.values() for cell in counts}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise SystemExit(f"vt_mix: expected one top module, found {tops or 'none'}")

    def expand(name, depth=0):
        if depth > 64:
            raise SystemExit(f"vt_mix: module {name} instantiates itself")
        total = collections.Counter()
        for cell, count in modules[name].items():
            if cell in modules:
                for leaf, leaf_count in expand(cell, depth + 1).items():
                    total[leaf] += count * leaf_count
            else:
                total[cell] += count
        return total

    return expand(tops[0])


def def_instances(text):
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, flags=re.S | re.M)
    if not section:
        raise SystemExit("vt_mix: the DEF has no COMPONENTS section")
    counts = collections.Counter()
    for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)", section.group(1), flags=re.M):
        counts[match.group(1)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="Count cells by Vt flavour and hold the mix to its limits.")
    parser.add_argument("design", help="a Verilog netlist (.v) or a DEF (.def)")
    parser.add_argument("--recovered", action="store_true",
                        help=f"also require RVT to be at least {RVT_MIN_PCT:g}%% of cells, as after leakage recovery")
    args = parser.parse_args()

    print(f"vt_mix: reading {args.design}")
    with open(args.design, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    is_def = args.design.endswith(".def") or re.search(r"^\s*DESIGN\s+\S+\s*;", text, flags=re.M)
    cells = def_instances(text) if is_def else verilog_instances(text)

    # Sort cells into flavours
    flavour_counts = collections.Counter()
    physical = 0
    other = collections.Counter()
    for cell, count in cells.items():
        match = CELL_NAME.search(cell)
        if not match:
            other[cell] += count
        elif PHYSICAL_ONLY.match(cell):
            physical += count
        else:
            flavour_counts[FLAVOURS[match.group(1)]] += count
    total = sum(flavour_counts.values())
    print(f"vt_mix: {total} standard cells counted; {physical} tap, fill and decap cells "
          f"and {sum(other.values())} other instances ({len(other)} kinds, macros among them) left out")
    if total == 0:
        print("vt_mix: FAIL, no standard cell found")
        return 1

    # Report the mix
    print(f"{'flavour':8} {'cells':>8} {'share':>8}")
    for flavour in ("RVT", "LVT", "SLVT", "SRAM"):
        print(f"{flavour:8} {flavour_counts[flavour]:8d} {100.0 * flavour_counts[flavour] / total:7.2f}%")

    # Hold the mix to its limits
    failures = []
    slvt_pct = 100.0 * flavour_counts["SLVT"] / total
    rvt_pct = 100.0 * flavour_counts["RVT"] / total
    if slvt_pct > SLVT_MAX_PCT:
        failures.append(f"SLVT is {slvt_pct:.2f}% of cells, over {SLVT_MAX_PCT:g}%")
    if args.recovered and rvt_pct < RVT_MIN_PCT:
        failures.append(f"RVT is {rvt_pct:.2f}% of cells, under {RVT_MIN_PCT:g}%")
    for failure in failures:
        print(f"vt_mix: FAIL, {failure}")
    if not failures:
        limits = f"SLVT at most {SLVT_MAX_PCT:g}%" + (f", RVT at least {RVT_MIN_PCT:g}%" if args.recovered else "")
        print(f"vt_mix: PASS ({limits})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
