#!/usr/bin/env python3
"""Die size and macro placement of kodiak_eca"""

import argparse
import math
import re
import sys
from collections import defaultdict

# Channels and checks, in um
LANE_CHANNEL_MIN = 12.0
BUFFER_CHANNEL = 15.0
MATRIX_CHANNEL = 20.0
LANE_BAND_TOP = 45.0
CLEAR_PIN_EDGE = 8.0
TAPPED_ROW_SPAN = 14.0

# Kit grid
ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
M4_PITCH = 0.048

# Orientations that turn the west edge east, in the names of place_macro and of DEF
MIRRORS_X = {"R0": False, "MX": False, "MY": True, "R180": True, "N": False, "FS": False, "FN": True, "S": True}

ACCUMULATOR = "fakeregfile_64x64"
MATRIX = "fakeram_256x64"
SAMPLE_BUFFER = "fakeram_256x128"


def read_lef(paths):
    """Size and pin edge of every macro in the LEF files."""
    cells = {}
    for path in paths:
        name = None
        pin_use = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    name = "properties"
                elif words[0] == "MACRO" and name != "properties":
                    name = words[1]
                    cells[name] = {"size": None, "pin_x": []}
                elif name == "properties":
                    if words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                        name = None
                elif name and words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin_use = "signal"
                elif name and words[0] == "USE" and pin_use:
                    pin_use = words[1].rstrip(";").lower()
                elif name and words[0] == "RECT" and pin_use == "signal":
                    x1, x2 = float(words[1]), float(words[3])
                    cells[name]["pin_x"].append((x1 + x2) / 2)
                elif name and words[0] == "END" and len(words) > 1:
                    if words[1] == name:
                        name = None
                    pin_use = None
    return cells


def read_def(path):
    """Die, rows, components and pins of a DEF."""
    design = {"units": 1000, "die": None, "components": [], "pins": {}}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    design["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                design["components"].append(parse_component(statement))
            else:
                name, location = parse_pin(statement)
                design["pins"][name] = location
            statement = []
    scale = design["units"]
    design["die"] = tuple(value / scale for value in design["die"])
    for component in design["components"]:
        if component["location"]:
            component["location"] = tuple(value / scale for value in component["location"])
    for name, location in design["pins"].items():
        if location:
            design["pins"][name] = tuple(value / scale for value in location)
    return design


def parse_component(words):
    component = {"name": words[1].replace("\\", ""), "master": words[2], "location": None, "orient": "N"}
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            component["location"] = (float(words[index + 2]), float(words[index + 3]))
            component["orient"] = words[index + 5]
    return component


def parse_pin(words):
    location = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            location = (float(words[index + 2]), float(words[index + 3]))
    return words[1].replace("\\", ""), location


def size_die(netlist, cells, utilization):
    """A 3:2 die whose core holds the netlist's cells and macros at the given utilization."""
    area = 0.0
    count = 0
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_]\S*)\s*\(")
    with open(netlist) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) in cells:
                width, height = cells[match.group(1)]["size"]
                area += width * height
                count += 1

    # Height on a step that holds whole rows and puts macro pins on M4 tracks at both edges
    step = 8 * ROW_HEIGHT
    assert abs(step / M4_PITCH - round(step / M4_PITCH)) < 1e-9
    height = round((area / (utilization / 100) / 1.5) ** 0.5 / step) * step
    width = 1.5 * height
    return count, area, width, height


def last_number(text):
    numbers = re.findall(r"\d+", text)
    return int(numbers[-1]) if numbers else 0


def lane_pairs(accumulators):
    """Group the accumulator macros by lane, real part first."""
    lanes = defaultdict(list)
    for name in accumulators:
        parts = re.split(r"\.(?![^\[]*\])", name)
        lanes[".".join(parts[:-2])].append(name)
    pairs = []
    for lane in sorted(lanes, key=last_number):
        members = sorted(lanes[lane])
        real = [name for name in members if re.search(r"(^|[._])(re|real)([._\[]|$)", name)]
        imaginary = [name for name in members if name not in real]
        if len(members) != 2 or len(real) != 1:
            sys.exit(f"floorplan: lane {lane} has no clear real and imaginary macro: {members}")
        pairs.append((real[0], imaginary[0]))
    return pairs


def snap(value, step):
    return round(value / step) * step


def plan(design, cells):
    """Place every macro as the floorplan of the specification describes."""
    x0, y0, x1, y1 = design["die"]
    width = x1 - x0
    by_master = defaultdict(list)
    for component in design["components"]:
        by_master[component["master"]].append(component["name"])
    placement = {}

    # Lane band along the south edge
    # The pairs share the width evenly, and the backs of neighbouring pairs stand one to two sites apart. That
    # leaves no sliver of rows too short for a tap cell, and keeps the macros' M1 to M3 obstructions at spacing,
    # which they break when they stand closer than a site.
    pairs = lane_pairs(by_master[ACCUMULATOR])
    macro_width, macro_height = cells[ACCUMULATOR]["size"]
    pitch = width / len(pairs)
    for index, (real, imaginary) in enumerate(pairs):
        left = snap(x0 + index * pitch, SITE_WIDTH)
        next_left = snap(x0 + (index + 1) * pitch, SITE_WIDTH)
        back = math.floor((next_left - SITE_WIDTH - macro_width) / SITE_WIDTH + 1e-6) * SITE_WIDTH
        placement[real] = (left, y0, "MY")
        placement[imaginary] = (back, y0, "R0")
    channel = min(placement[imaginary][0] - placement[real][0] - macro_width for real, imaginary in pairs)
    if channel < LANE_CHANNEL_MIN:
        sys.exit(f"floorplan: lane channel of {channel:.1f} um is under {LANE_CHANNEL_MIN} um")

    # Sample buffers in the north east, one pin channel between them
    buffer_width, buffer_height = cells[SAMPLE_BUFFER]["size"]
    buffers = sorted(by_master[SAMPLE_BUFFER], key=last_number)
    right = x1 - buffer_width
    left = right - BUFFER_CHANNEL - buffer_width
    top = y1 - buffer_height
    if top < y0 + macro_height + TAPPED_ROW_SPAN:
        sys.exit("floorplan: the sample buffers reach into the lane band")
    placement[buffers[0]] = (snap(left, SITE_WIDTH), top, "MY")
    placement[buffers[1]] = (snap(right, SITE_WIDTH), top, "R0")

    # Matrix banks at the north centre, pins facing the solve unit between them
    matrix_width, matrix_height = cells[MATRIX]["size"]
    banks = sorted(by_master[MATRIX], key=last_number)
    centre = x0 + width / 2
    placement[banks[0]] = (snap(centre - MATRIX_CHANNEL / 2 - matrix_width, SITE_WIDTH), y1 - matrix_height, "MY")
    placement[banks[1]] = (snap(centre + MATRIX_CHANNEL / 2, SITE_WIDTH), y1 - matrix_height, "R0")

    return placement, {"pairs": len(pairs), "pitch": pitch, "lane_channel": channel}


def outline(cells, master, x, y, orient):
    w, h = cells[master]["size"]
    return (x, y, x + w, y + h)


def pin_side(cells, master, orient):
    w, _ = cells[master]["size"]
    pins = cells[master]["pin_x"]
    west = sum(1 for x in pins if x < w / 2) >= len(pins) / 2
    return "west" if west != MIRRORS_X[orient] else "east"


def overlaps(a, b, margin=0.0):
    return a[0] < b[2] + margin and b[0] < a[2] + margin and a[1] < b[3] + margin and b[1] < a[3] + margin


def check(design, cells, placement, report):
    """Report overlaps, pin facing and density; return the number of faults."""
    faults = 0
    x0, y0, x1, y1 = design["die"]
    masters = {component["name"]: component["master"] for component in design["components"]}
    boxes = {name: outline(cells, masters[name], *place) for name, place in placement.items()}
    report.append(f"die {x1 - x0:.2f} x {y1 - y0:.2f} um, aspect {(x1 - x0) / (y1 - y0):.3f}")

    # Overlaps and the die
    names = sorted(boxes)
    for index, name in enumerate(names):
        box = boxes[name]
        if box[0] < x0 - 1e-6 or box[1] < y0 - 1e-6 or box[2] > x1 + 1e-6 or box[3] > y1 + 1e-6:
            report.append(f"FAULT {name} leaves the die")
            faults += 1
        for other in names[index + 1:]:
            if overlaps(box, boxes[other], -1e-6):
                report.append(f"FAULT {name} overlaps {other}")
                faults += 1

    # Pin edges and the room in front of them
    report.append("")
    report.append(f"{'macro':48} {'cell':18} {'x':>8} {'y':>8} {'orient':6} {'pins':5} {'clear um':>8}")
    for name in names:
        box = boxes[name]
        side = pin_side(cells, masters[name], placement[name][2])
        facing = [other for other in boxes.values()
                  if other is not box and other[1] < box[3] - 1e-6 and box[1] < other[3] - 1e-6]
        if side == "west":
            clear = min([box[0] - other[2] for other in facing if other[2] <= box[0] + 1e-6] + [box[0] - x0])
        else:
            clear = min([other[0] - box[2] for other in facing if other[0] >= box[2] - 1e-6] + [x1 - box[2]])
        mark = "" if clear >= CLEAR_PIN_EDGE else "  FAULT pins face an obstacle"
        faults += bool(mark)
        report.append(f"{name:48} {masters[name]:18} {box[0]:8.2f} {box[1]:8.2f} {placement[name][2]:6} "
                      f"{side:5} {clear:8.2f}{mark}")

    # Density of the placed cells
    placed = [c for c in design["components"] if c["location"] and c["name"] not in boxes
              and c["master"] in cells and cells[c["master"]]["size"]]
    if placed:
        report.append("")
        macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes.values())
        cell_area = sum(cells[c["master"]]["size"][0] * cells[c["master"]]["size"][1] for c in placed)
        core_area = (x1 - x0) * (y1 - y0)
        report.append(f"cells {len(placed)}, {cell_area:.0f} um2; macros {macro_area:.0f} um2; "
                      f"utilization {100 * (cell_area + macro_area) / core_area:.1f}%")
        regions = {"lane band": (x0, y0, x1, y0 + LANE_BAND_TOP)}
        lane_macros = sorted((b for n, b in boxes.items() if masters[n] == ACCUMULATOR), key=lambda b: b[0])
        for index in range(0, len(lane_macros) - 1, 2):
            regions[f"lane channel {index // 2}"] = (lane_macros[index][2], y0, lane_macros[index + 1][0],
                                                     lane_macros[index][3])
        buffer_macros = sorted((b for n, b in boxes.items() if masters[n] == SAMPLE_BUFFER), key=lambda b: b[0])
        if len(buffer_macros) == 2:
            regions["buffer channel"] = (buffer_macros[0][2], buffer_macros[0][1], buffer_macros[1][0], y1)
        for region, box in regions.items():
            free = (box[2] - box[0]) * (box[3] - box[1])
            free -= sum(overlap_area(box, b) for b in boxes.values())
            used = sum(overlap_area(box, cell_box(cells, c)) for c in placed)
            report.append(f"density {region:18} {100 * used / max(free, 1e-9):5.1f}% of {free:7.0f} um2")
    return faults


def cell_box(cells, component):
    w, h = cells[component["master"]]["size"]
    x, y = component["location"]
    return (x, y, x + w, y + h)


def overlap_area(a, b):
    w = min(a[2], b[2]) - max(a[0], b[0])
    h = min(a[3], b[3]) - max(a[1], b[1])
    return w * h if w > 0 and h > 0 else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="size the die for this netlist")
    parser.add_argument("--utilization", type=float, default=66.0)
    parser.add_argument("--die", help="write DIE_AREA and CORE_AREA here")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tcl", help="write place_macro commands here")
    parser.add_argument("--report")
    arguments = parser.parse_args()
    cells = read_lef(arguments.lef)

    if arguments.netlist:
        count, area, width, height = size_die(arguments.netlist, cells, arguments.utilization)
        print(f"floorplan: {count} cells and macros, {area:.0f} um2; die {width:.3f} x {height:.3f} um, "
              f"utilization {100 * area / (width * height):.1f}%")
        with open(arguments.die, "w") as handle:
            handle.write(f"export DIE_AREA = 0 0 {width:.3f} {height:.3f}\n")
            handle.write(f"export CORE_AREA = 0 0 {width:.3f} {height:.3f}\n")
        return 0

    print(f"floorplan: reading {arguments.def_file}")
    design = read_def(arguments.def_file)
    report = []
    if arguments.tcl:
        placement, figures = plan(design, cells)
        report.append(f"{figures['pairs']} lane pairs at a pitch of {figures['pitch']:.2f} um, "
                      f"lane channel {figures['lane_channel']:.2f} um")
        with open(arguments.tcl, "w") as tcl:
            tcl.write("# Macro placement\n")
            for name, (x, y, orient) in sorted(placement.items()):
                tcl.write(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation {orient}\n")
        print(f"floorplan: {len(placement)} macros written to {arguments.tcl}")
    else:
        placement = {c["name"]: (c["location"][0], c["location"][1], c["orient"])
                     for c in design["components"]
                     if c["master"] in (ACCUMULATOR, MATRIX, SAMPLE_BUFFER) and c["location"]}
    faults = check(design, cells, placement, report)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"floorplan: {faults} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
