#!/usr/bin/env python3
"""Hand-off view check."""

import argparse
import glob
import hashlib
import os
import re
import sys
import tomllib

TOP = "kodiak_eca"
CORNERS = ("ss", "ff")

# Modes with timing models, and the stem of each mode's file and library names
# The func models keep the names that the integration notes give them.
MODEL_NAMES = {"func": TOP, "shift": f"{TOP}_shift"}

# Where the table says "north centre", a pin may stand this share of the die width off the centre
CENTRE_TOLERANCE = 0.01

# Points at which the models' arcs are compared: an ideal clock edge and the sign-off load on outputs
COMPARE_SLEW_PS = 0.0
COMPARE_LOAD_FF = 10.0

# The model's mean clock latency may differ this much from sign-off's mean sink latency. Sign-off times the
# clock through its input driver with derated delays, and the model carries nominal delays without the driver.
# At SS the two differ by about 5%, and a model of the wrong corner by about 45%.
LATENCY_TOLERANCE = 0.15

# Ports whose arcs are printed for both corners, and for the shift models the first and last chain's
SAMPLE_OUTPUTS = ("m_axis_tdata[0]", "m_axis_tvalid", "s_axis_tready", "prdata[0]", "scan_out[0]")
SAMPLE_INPUTS = ("s_axis_tdata[0]", "m_axis_tready", "pwdata[0]")
SAMPLE_SCAN_BITS = (0, -1)

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def note(message):
    print(f"check_views: {message}")


# Sign-off configuration

def read_config(path, seen=None):
    """The [[mode]] entries and [vars] of a configuration, with those of its included files."""
    seen = seen or set()
    path = os.path.normpath(path)
    if path in seen:
        return [], {}
    seen.add(path)
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    modes = []
    variables = {}
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        included_modes, included_variables = read_config(include, seen)
        modes += included_modes
        variables.update(included_variables)
    modes += config.get("mode", [])
    variables.update(config.get("vars", {}))
    return modes, variables


def expand(path, variables):
    """A configuration path with its variables and wildcards resolved, as sign-off reads it."""
    def value(match):
        name = match.group(1) or match.group(2)
        if name in variables:
            return str(variables[name])
        if name in os.environ:
            return os.environ[name]
        raise SystemExit(f"check_views: {path} names ${name}, which is neither a [vars] entry nor set")
    path = re.sub(r"\$\{(\w+)\}|\$(\w+)", value, path)
    if "*" in path:
        return sorted(glob.glob(path))
    return [path]


def config_mode(config, name):
    modes, variables = read_config(config)
    for mode in modes:
        if mode["name"] == name:
            return mode, variables
    raise SystemExit(f"check_views: {config} has no mode {name}")


def tcl_word(text):
    text = str(text)
    if text and re.fullmatch(r"[\w.:/+-]+", text):
        return text
    return "{" + text + "}"


# Port table and floorplan of the documents

def rst_simple_tables(text):
    """Every simple table of an RST text, as lists of rows of cells, the header row first."""
    lines = text.splitlines()
    tables = []
    index = 0
    while index < len(lines):
        if not re.fullmatch(r"=+( +=+)+", lines[index].strip()):
            index += 1
            continue
        border = lines[index]
        columns = [(match.start(), match.end()) for match in re.finditer(r"=+", border)]
        rows = []
        borders = 1
        index += 1
        while index < len(lines) and borders < 3:
            line = lines[index]
            if line.strip() == border.strip():
                borders += 1
            elif line.strip():
                cells = []
                for number, (start, end) in enumerate(columns):
                    stop = columns[number + 1][0] if number + 1 < len(columns) else len(line)
                    cells.append(line[start:stop].strip())
                if cells[0] == "" and rows:
                    rows[-1] = [" ".join(filter(None, pair)) for pair in zip(rows[-1], cells)]
                else:
                    rows.append(cells)
            index += 1
        tables.append(rows)
    return tables


def read_port_table(path):
    with open(path) as handle:
        text = handle.read()
    for table in rst_simple_tables(text):
        if table and table[0][:3] == ["Port", "Dir", "Width"]:
            header = table[0]
            ports = {}
            for row in table[1:]:
                entry = dict(zip(header, row))
                entry["Port"] = entry["Port"].strip("`")
                entry["Width"] = int(entry["Width"])
                ports[entry["Port"]] = entry
            break
    else:
        raise SystemExit(f"check_views: {path} has no port table")
    shift = re.search(r"``shift`` mode each port gets half of the (\d+(?:\.\d+)?) ns period", text)
    driver = re.search(r"Inputs are driven by an? (\w+)", text)
    load = re.search(r"outputs drive (\d+(?:\.\d+)?) fF", text)
    if not (shift and driver and load):
        raise SystemExit(f"check_views: {path} does not state the shift period, the input driver and the output load")
    return ports, float(shift.group(1)) * 1000.0, driver.group(1), float(load.group(1))


def set_scan_width(table, chains, path):
    """Scan width of a build configuration, which the interface must state."""
    with open(path) as handle:
        stated = {int(value) for value in re.findall(r"\(``SCAN_CHAINS`` is (\d+)\)", handle.read())}
    if chains not in stated:
        fail(f"the interface states no scan width of {chains} (``SCAN_CHAINS`` is {sorted(stated)})")
    for port in ("scan_in", "scan_out"):
        table[port]["Width"] = chains
    note(f"scan ports {chains} bits wide, as the interface states for this configuration")


def set_core_period(table, period, path):
    """Core period of a build configuration, which the interface must state."""
    with open(path) as handle:
        stated = {float(value) for value in re.findall(r"\(``clk`` period of (\d+(?:\.\d+)?) ps\)", handle.read())}
    if period not in stated:
        fail(f"the interface states no clk period of {period:g} ps (it states {sorted(stated)})")
    table["clk"]["Budget"] = f"{period:g} ps period"
    note(f"clk period {period:g} ps, as the interface states for this configuration")


def read_pin_plan(path):
    """Layer of each edge, the shares of the north edge, and the supply pins' layer, from the specification."""
    with open(path) as handle:
        text = handle.read()
    plan = {}
    for table in rst_simple_tables(text):
        if table and table[0] == ["Edge", "Pins"]:
            for edge, pins in table[1:]:
                layer = re.search(r"\((M\d)\)", pins)
                if layer:
                    plan[edge.lower()] = layer.group(1)
                for side in ("west", "east"):
                    share = re.search(rf"over the {side} (\d+)%", pins)
                    if share:
                        plan[f"north {side} share"] = float(share.group(1)) / 100.0
    supply = re.search(r"The supply pins are the (M\d) straps", text)
    if supply:
        plan["supply"] = supply.group(1)
    missing = [key for key in ("west", "east", "north", "north west share", "north east share", "supply")
               if key not in plan]
    if missing:
        raise SystemExit(f"check_views: {path} gives no {', '.join(missing)} in its pin plan")
    return plan


def port_bits(name, width):
    return [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]


# LEF and DEF

def read_lef(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    size = None
    pins = {}
    current = None
    layer = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE" and size is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            current = {"direction": None, "use": "SIGNAL", "shapes": []}
            pins[words[1]] = current
        elif current is not None and words[0] == "END" and len(words) > 1 and words[1] in pins:
            current = None
        elif current is not None and words[0] == "DIRECTION":
            current["direction"] = words[1]
        elif current is not None and words[0] == "USE":
            current["use"] = words[1]
        elif current is not None and words[0] == "LAYER":
            layer = words[1]
        elif current is not None and words[0] == "RECT":
            current["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
    return size, pins


def read_def_pins(path):
    scale = 1000.0
    die = None
    pins = {}
    in_pins = False
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) / scale for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            elif words[0] == "PINS":
                in_pins = True
            elif in_pins and words[:2] == ["END", "PINS"]:
                break
            elif in_pins and words[0] == "-":
                current = {"name": words[1], "special": "SPECIAL" in words, "shapes": [], "place": None}
                pins[words[1]] = current
            elif in_pins and current is not None:
                layer = re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                place = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if layer:
                    current["shapes"].append((layer.group(1), tuple(float(layer.group(n)) / scale for n in range(2, 6))))
                if place:
                    current["place"] = (float(place.group(2)) / scale, float(place.group(3)) / scale, place.group(4))
    return die, pins


def format_rect(rect):
    return "(" + ", ".join(f"{value:.3f}" for value in rect) + ")"


def pin_side(rect, width, height):
    left, bottom, right, top = rect
    sides = []
    if abs(left) < 1e-3:
        sides.append("west")
    if abs(right - width) < 1e-3:
        sides.append("east")
    if abs(top - height) < 1e-3:
        sides.append("north")
    if abs(bottom) < 1e-3:
        sides.append("south")
    return sides


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.arguments[0] if self.arguments else ""


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = [token[1:-1] if token.startswith('"') else token for token in LIBERTY_TOKEN.findall(text)]
    position = 0

    def parse_body(group):
        nonlocal position
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                group.attributes[name] = tokens[position + 1]
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position])
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, arguments)
                    parse_body(child)
                    position += 1
                    group.groups.append(child)
                else:
                    group.attributes[name] = arguments
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                raise SystemExit(f"check_views: {path}: cannot read Liberty near '{name}'")

    root = Group("root", [])
    parse_body(root)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise SystemExit(f"check_views: {path} holds {len(libraries)} libraries")
    return libraries[0]


def liberty_ports(library):
    cells = [cell for cell in library.find("cell") if cell.name() == TOP]
    if len(cells) != 1:
        raise SystemExit(f"check_views: library {library.name()} has no single cell {TOP}")
    cell = cells[0]
    widths = {}
    for bus_type in library.find("type"):
        widths[bus_type.name()] = (int(bus_type.attributes["bit_from"]), int(bus_type.attributes["bit_to"]))
    ports = {}
    for pin in cell.find("pin"):
        ports[pin.name()] = (pin.attributes.get("direction"), pin)
    for bus in cell.find("bus"):
        high, low = widths[bus.attributes["bus_type"]]
        for bit in range(min(high, low), max(high, low) + 1):
            ports[f"{bus.name()}[{bit}]"] = (bus.attributes.get("direction"), bus)
        for pin in bus.find("pin"):
            ports[pin.name() if "[" in pin.name() else f"{bus.name()}[{pin.name()}]"] = (
                pin.attributes.get("direction", bus.attributes.get("direction")), pin)
    supplies = [pin.name() for pin in cell.find("pg_pin")]
    return cell, ports, supplies


def liberty_buses(library):
    """Bit range of each bus of the cell, as its bus type declares it."""
    cell = [cell for cell in library.find("cell") if cell.name() == TOP][0]
    types = {bus_type.name(): bus_type for bus_type in library.find("type")}
    buses = {}
    for bus in cell.find("bus"):
        bus_type = types.get(bus.attributes.get("bus_type"))
        if bus_type is None:
            buses[bus.name()] = None
        else:
            buses[bus.name()] = (int(bus_type.attributes["bit_from"]), int(bus_type.attributes["bit_to"]))
    return buses


def numbers(text):
    return [float(value) for value in text.split(",")]


def table_value(library, table, slew, load):
    """A delay table's value at an input slew and an output load, interpolated and clamped to its range."""
    templates = {template.name(): template for template in library.find("lu_table_template")}
    template = templates.get(table.name())
    axes = {}
    for number in ("1", "2"):
        variable = template.attributes.get(f"variable_{number}") if template else None
        index = table.attributes.get(f"index_{number}") or (template.attributes.get(f"index_{number}") if template else None)
        if variable and index:
            axes[number] = (variable, numbers(index[0]))
    rows = [numbers(row) for row in table.attributes["values"]]
    point = {"input_net_transition": slew, "related_pin_transition": slew,
             "total_output_net_capacitance": load, "constrained_pin_transition": slew}

    def locate(values, wanted):
        if len(values) == 1:
            return 0, 0, 0.0
        wanted = min(max(wanted, values[0]), values[-1])
        for low in range(len(values) - 1):
            if values[low + 1] >= wanted:
                return low, low + 1, (wanted - values[low]) / (values[low + 1] - values[low])
        return len(values) - 2, len(values) - 1, 1.0

    if "2" not in axes:
        low, high, share = locate(axes["1"][1], point[axes["1"][0]]) if "1" in axes else (0, 0, 0.0)
        flat = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return flat[low] + share * (flat[high] - flat[low])
    low1, high1, share1 = locate(axes["1"][1], point[axes["1"][0]])
    low2, high2, share2 = locate(axes["2"][1], point[axes["2"][0]])

    def row_value(row):
        return rows[row][low2] + share2 * (rows[row][high2] - rows[row][low2])

    return row_value(low1) + share1 * (row_value(high1) - row_value(low1))


def arc_values(library, pin, timing_type, related, late=True,
               tables=("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")):
    """Worst value of a pin's arcs of one type at the compare point. Early arcs carry an sdf_cond."""
    # An output's tables count its own pin capacitance into the load, as a timer at the top does
    load = COMPARE_LOAD_FF + (float(pin.attributes.get("capacitance", 0.0))
                              if pin.attributes.get("direction") == "output" else 0.0)
    found = []
    for timing in pin.find("timing"):
        if timing.attributes.get("timing_type") != timing_type:
            continue
        if related is not None and timing.attributes.get("related_pin") != related:
            continue
        if ("sdf_cond" in timing.attributes) == late:
            continue
        for table in timing.groups:
            if table.kind in tables:
                found.append(table_value(library, table, COMPARE_SLEW_PS, load))
    if not found:
        return None
    return max(found) if late else min(found)


# Netlist, SPEF and SDC

def read_netlist_ports(path):
    ports = {}
    instances = set()
    in_module = False
    declaration = re.compile(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);")
    instance = re.compile(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            if line.startswith(f"module {TOP} "):
                in_module = True
                continue
            if not in_module:
                continue
            if line.startswith("endmodule"):
                break
            match = declaration.match(line)
            if match:
                for name in match.group(5).split(","):
                    name = name.strip()
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports[f"{name}[{bit}]"] = match.group(1)
                    else:
                        ports[name] = match.group(1)
                continue
            match = instance.match(line)
            if match:
                instances.add(match.group(1).lstrip("\\"))
    return ports, instances


def read_spef_ports(path):
    names = {}
    ports = {}
    design = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                break
            elif section == "map" and re.match(r"\*\d+ ", line):
                key, value = line.split(None, 1)
                names[key] = value.strip().replace("\\", "")
            elif section == "ports" and line.strip():
                words = line.split()
                if len(words) >= 2 and words[1] in ("I", "O", "B"):
                    ports[names.get(words[0], words[0]).replace("\\", "")] = words[1]
    return design, ports


def sdc_commands(path):
    with open(path) as handle:
        text = handle.read()
    joined = re.sub(r"\\\n\s*", " ", text)
    return [line.strip() for line in joined.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def objects(command, kind):
    found = []
    for match in re.finditer(rf"\[{kind}\s+(\{{[^}}]*\}}|[^\s\]]+)\]", command):
        found += match.group(1).strip("{}").split()
    return found


def option(command, name):
    match = re.search(rf"\s{name}\s+(\[get_\w+\s+\{{[^}}]*\}}\]|\[get_\w+\s+[^\]]+\]|\{{[^}}]*\}}|\S+)", command)
    if not match:
        return None
    value = match.group(1)
    inner = re.fullmatch(r"\[get_\w+\s+\{([^}]*)\}\]", value) or re.fullmatch(r"\[get_\w+\s+([^\]\s]+)\]", value)
    return inner.group(1).strip() if inner else value.strip("{}")


def read_sdc(path):
    sdc = {"clocks": {}, "delays": {}, "drivers": {}, "loads": {}, "case": {}, "hold_false_from": set(),
           "named_ports": set(), "references": set(), "helpers": []}
    for command in sdc_commands(path):
        word = command.split()[0]
        sdc["named_ports"].update(objects(command, "get_ports"))
        if word in ("source", "at_mean_arrival", "mean_clock_arrival", "proc", "foreach") \
                or "at_mean_arrival" in command or "mean_clock_arrival" in command:
            sdc["helpers"].append(command[:80])
        if word == "create_clock":
            for port in objects(command, "get_ports"):
                sdc["clocks"][option(command, "-name")] = (port, float(option(command, "-period")))
        elif word in ("set_input_delay", "set_output_delay"):
            value = float(command.split()[1])
            sides = [side for side in ("min", "max") if re.search(rf"\s-{side}\b", command)] or ["min", "max"]
            reference = option(command, "-reference_pin")
            if reference:
                sdc["references"].add(reference)
            for port in objects(command, "get_ports"):
                for side in sides:
                    sdc["delays"].setdefault(port, []).append(
                        {"kind": word, "side": side, "clock": option(command, "-clock"), "value": value,
                         "reference": reference})
        elif word == "set_driving_cell":
            for port in objects(command, "get_ports"):
                sdc["drivers"][port] = option(command, "-lib_cell")
        elif word == "set_load":
            value = float([token for token in command.split()[1:] if not token.startswith("-")][0])
            for port in objects(command, "get_ports"):
                sdc["loads"][port] = value
        elif word == "set_case_analysis":
            for port in objects(command, "get_ports"):
                sdc["case"][port] = command.split()[1]
        elif word == "set_false_path" and re.search(r"\s-hold\b", command):
            sources = command.split("-from", 1)[1].split(" -to ")[0] if "-from" in command else ""
            sdc["hold_false_from"].update(objects(sources, "get_ports"))
    return sdc


# Checks

def check_ports(table, lef_pins, netlist, pg_netlist, liberties, spef_ports):
    expected = {}
    for port, entry in table.items():
        direction = {"in": "input", "out": "output"}[entry["Dir"]]
        for bit in port_bits(port, entry["Width"]):
            expected[bit] = direction
    note(f"port table: {len(table)} ports, {len(expected)} bits")

    def compare(label, found):
        missing = sorted(set(expected) - set(found))
        extra = sorted(set(found) - set(expected))
        wrong = sorted(bit for bit in set(expected) & set(found) if found[bit] != expected[bit])
        for bit in missing:
            fail(f"{label}: port {bit} of the port table is missing")
        for bit in extra:
            fail(f"{label}: port {bit} is not in the port table")
        for bit in wrong:
            fail(f"{label}: port {bit} is {found[bit]}, the port table says {expected[bit]}")
        if not (missing or extra or wrong):
            note(f"{label}: {len(found)} port bits, names and directions as the port table")

    lef_signals = {name: pin["direction"].lower() for name, pin in lef_pins.items() if pin["use"] == "SIGNAL"}
    compare("LEF", lef_signals)
    compare("netlist", netlist)
    pg_signals = {name: direction for name, direction in pg_netlist.items() if name not in ("VDD", "VSS")}
    compare("netlist with supplies", pg_signals)
    for mode, models in liberties.items():
        for corner, (library, ports, supplies) in models.items():
            compare(f"Liberty {mode} {corner.upper()}", {name: direction for name, (direction, _) in ports.items()})
    for corner, ports in spef_ports.items():
        compare(f"SPEF {corner.upper()}", {name: {"I": "input", "O": "output", "B": "inout"}[kind]
                                            for name, kind in ports.items()})

    lef_supplies = sorted(name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND"))
    netlist_supplies = sorted(name for name, direction in pg_netlist.items() if name in ("VDD", "VSS"))
    if lef_supplies != ["VDD", "VSS"] or netlist_supplies != ["VDD", "VSS"]:
        fail(f"supplies: LEF has {lef_supplies}, netlist with supplies has {netlist_supplies}, both need VDD and VSS")
    if "VDD" in netlist or "VSS" in netlist:
        fail("netlist: the netlist without supplies has supply ports")
    for mode, models in liberties.items():
        for corner, (library, ports, supplies) in models.items():
            if sorted(supplies) != ["VDD", "VSS"]:
                fail(f"Liberty {mode} {corner.upper()}: supply pins {supplies}, expected VDD and VSS")


def check_model_ports(liberties, lef_pins):
    """Each other mode's models against the func model of their corner and against the LEF."""
    lef_signals = {name: pin["direction"].lower() for name, pin in lef_pins.items() if pin["use"] == "SIGNAL"}
    if "func" not in liberties:
        fail("Liberty: no func models to compare the other modes' models with")
        return
    for mode, models in liberties.items():
        if mode == "func":
            continue
        for corner, (library, ports, _) in models.items():
            label = f"Liberty {mode} {corner.upper()}"
            reference, reference_ports, _ = liberties["func"][corner]
            directions = {name: direction for name, (direction, _) in ports.items()}
            reference_directions = {name: direction for name, (direction, _) in reference_ports.items()}
            for other, found in (("the func model", reference_directions), ("the LEF", lef_signals)):
                for name in sorted(set(directions) | set(found)):
                    if directions.get(name) != found.get(name):
                        fail(f"{label}: port {name} is {directions.get(name, 'missing')} in the model and "
                             f"{found.get(name, 'missing')} in {other}")
            buses, reference_buses = liberty_buses(library), liberty_buses(reference)
            for name in sorted(set(buses) | set(reference_buses)):
                if buses.get(name) != reference_buses.get(name):
                    fail(f"{label}: bus {name} is {buses.get(name)}, in the func model {reference_buses.get(name)}")
            note(f"{label}: {len(directions)} port bits and {len(buses)} buses checked against the func model "
                 f"and the LEF")


def check_drop_in(lef_size, lef_pins, reference_path):
    before = len(failures)
    reference_size, reference_pins = read_lef(reference_path)
    if any(abs(a - b) > 1e-3 for a, b in zip(lef_size, reference_size)):
        fail(f"drop-in: outline {lef_size} differs from {reference_size} in {reference_path}")
    names, reference_names = set(lef_pins), set(reference_pins)
    for name in sorted(names - reference_names):
        fail(f"drop-in: pin {name} is not in {reference_path}")
    for name in sorted(reference_names - names):
        fail(f"drop-in: pin {name} of {reference_path} is missing")
    differing = 0
    for name in sorted(names & reference_names):
        pin, reference = lef_pins[name], reference_pins[name]
        for key in ("direction", "use"):
            if pin[key] != reference[key]:
                fail(f"drop-in: pin {name} has {key} {pin[key]}, {reference[key]} in {reference_path}")
        if pin["use"] == "SIGNAL" and sorted(pin["shapes"]) != sorted(reference["shapes"]):
            differing += 1
            if differing <= 5:
                fail(f"drop-in: pin {name} has shapes {sorted(pin['shapes'])}, "
                     f"{sorted(reference['shapes'])} in {reference_path}")
    if differing > 5:
        fail(f"drop-in: {differing} signal pins in all differ in their shapes")
    if len(failures) > before:
        return
    signals = sum(1 for pin in lef_pins.values() if pin["use"] == "SIGNAL")
    note(f"drop-in: outline {lef_size[0]:.3f} x {lef_size[1]:.3f} um and {signals} signal pins on their layers "
         f"and shapes as in {reference_path}")


def check_pins(table, plan, lef_size, lef_pins, def_die, def_pins):
    width, height = lef_size
    if def_die is None or any(abs(a - b) > 1e-3 for a, b in zip(lef_size, def_die)):
        fail(f"LEF size {lef_size} differs from the DEF die {def_die}")
    note(f"die {width:.2f} x {height:.2f} um")
    placed = 0
    for port, entry in table.items():
        edge = entry["Edge"]
        for bit in port_bits(port, entry["Width"]):
            pin = lef_pins.get(bit)
            if pin is None:
                continue
            shapes = pin["shapes"]
            if len(shapes) != 1:
                fail(f"LEF pin {bit} has {len(shapes)} shapes, one expected")
                if not shapes:
                    continue
            layer, rect = shapes[0]
            sides = pin_side(rect, width, height)
            side = edge.split()[0]
            wanted_layer = plan[side]
            if side not in sides:
                fail(f"LEF pin {bit} is on the {'/'.join(sides) or 'inside'} edge, the port table says {edge}")
            if layer != wanted_layer:
                fail(f"LEF pin {bit} is on {layer}, the specification puts {side} pins on {wanted_layer}")
            if rect[0] < -1e-3 or rect[1] < -1e-3 or rect[2] > width + 1e-3 or rect[3] > height + 1e-3:
                fail(f"LEF pin {bit} reaches outside the die")
            centre = (rect[0] + rect[2]) / 2.0
            if edge == "north centre" and abs(centre - width / 2.0) > CENTRE_TOLERANCE * width:
                fail(f"LEF pin {bit} is at x = {centre:.2f} um, not at the centre ({width / 2.0:.2f} um)")
            if edge == "north west" and centre > plan["north west share"] * width:
                fail(f"LEF pin {bit} is at x = {centre:.2f} um, beyond the west {plan['north west share']:.0%}")
            if edge == "north east" and centre < (1.0 - plan["north east share"]) * width:
                fail(f"LEF pin {bit} is at x = {centre:.2f} um, outside the east {plan['north east share']:.0%}")

            # Compare with the pin that the flow placed
            placed_pin = def_pins.get(bit)
            if placed_pin is None or placed_pin["place"] is None or len(placed_pin["shapes"]) != 1:
                fail(f"DEF has no single placed shape for pin {bit}")
                continue
            x, y, orientation = placed_pin["place"]
            def_layer, offsets = placed_pin["shapes"][0]
            if orientation != "N":
                fail(f"DEF pin {bit} has orientation {orientation}, which this check does not read")
                continue
            def_rect = (x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3])
            if def_layer != layer or any(abs(a - b) > 1e-3 for a, b in zip(def_rect, rect)):
                fail(f"LEF pin {bit} ({layer} {format_rect(rect)}) differs from the placed pin "
                     f"({def_layer} {format_rect(def_rect)})")
            else:
                placed += 1
    note(f"pins: edges and layers checked against the specification, {placed} pins equal to the placed DEF")

    for supply in ("VDD", "VSS"):
        pin = lef_pins.get(supply)
        if pin is None:
            continue
        layers = sorted({layer for layer, _ in pin["shapes"]}, key=lambda name: int(name[1:]))
        straps = [rect for layer, rect in pin["shapes"] if layer == plan["supply"]]
        if not straps:
            fail(f"LEF supply pin {supply} has no {plan['supply']} straps")
            continue
        note(f"supply {supply}: {len(straps)} {plan['supply']} straps; pin shapes on {', '.join(layers)}")


def check_sdc(mode, sdc, table, shift_period, driver, load, all_ports, instances, model=False):
    label = f"SDC {mode}" + (" (models)" if model else "")
    for port in sorted(sdc["named_ports"] - set(all_ports)):
        fail(f"{label}: names port {port}, which the views do not have")
    for helper in sdc["helpers"]:
        fail(f"{label}: does not stand alone: {helper}")
    for reference in sorted(sdc["references"]):
        if reference.rsplit("/", 1)[0] not in instances:
            fail(f"{label}: reference pin {reference} is not in the netlist")
    clock_ports = {port: name for name, (port, _) in sdc["clocks"].items()}
    periods = {name: period for name, (_, period) in sdc["clocks"].items()}
    checked = 0
    for port, entry in table.items():
        budget = entry["Budget"]
        clock_budget = re.match(r"(\d+(?:\.\d+)?) (ps|ns) period", budget)
        for bit in port_bits(port, entry["Width"]):
            checked += 1
            if entry["Dir"] == "in" and not model and sdc["drivers"].get(bit) != driver:
                fail(f"{label}: input {bit} is driven by {sdc['drivers'].get(bit)}, the interface says {driver}")
            if model and bit in sdc["drivers"]:
                fail(f"{label}: input {bit} has a driving cell")
            if entry["Dir"] == "out" and sdc["loads"].get(bit) != load:
                fail(f"{label}: output {bit} loads {sdc['loads'].get(bit)} fF, the interface says {load}")
            if clock_budget:
                period = float(clock_budget.group(1)) * (1000.0 if clock_budget.group(2) == "ns" else 1.0)
                if mode == "shift":
                    period = shift_period
                name = clock_ports.get(bit)
                if name is None:
                    fail(f"{label}: no clock on port {bit}")
                elif abs(periods[name] - period) > 1e-3:
                    fail(f"{label}: clock {name} has a period of {periods[name]} ps, expected {period}")
                continue
            delays = sdc["delays"].get(bit, [])
            if budget.startswith("asynchronous"):
                if not delays or bit not in sdc["hold_false_from"]:
                    fail(f"{label}: asynchronous input {bit} needs an input delay and no hold check")
                continue
            kind = "set_input_delay" if entry["Dir"] == "in" else "set_output_delay"
            for side in ("min", "max"):
                found = [delay for delay in delays if delay["kind"] == kind and delay["side"] == side]
                if not found:
                    fail(f"{label}: port {bit} has no {kind} -{side}")
                    continue
                for delay in found:
                    clock = delay["clock"]
                    if entry["Clock"] in ("clk", "pclk") and clock != entry["Clock"]:
                        fail(f"{label}: port {bit} is timed against {clock}, the port table says {entry['Clock']}")
                    if entry["Clock"] == "both" and clock not in ("clk", "pclk"):
                        fail(f"{label}: port {bit} is timed against {clock}, the port table says clk and pclk")
                    if clock not in periods:
                        fail(f"{label}: port {bit} is timed against {clock}, which is no clock")
                        continue
                    if not delay["reference"]:
                        fail(f"{label}: port {bit} has a delay with no reference pin")
                    if side == "min":
                        wanted = 0.0
                    elif budget.startswith("half the period") or mode == "shift":
                        wanted = periods[clock] / 2.0
                    else:
                        amount = re.match(r"(\d+(?:\.\d+)?) (ps|ns)$", budget)
                        wanted = float(amount.group(1)) * (1000.0 if amount.group(2) == "ns" else 1.0)
                    if abs(delay["value"] - wanted) > 1e-3:
                        fail(f"{label}: port {bit} {kind} -{side} is {delay['value']} ps, the budget is {wanted}")
    if mode == "func" and sdc["case"].get("scan_en") != "0":
        fail(f"{label}: scan_en is not held at 0")
    # The shift mode times scan_en against both clocks, so case analysis must leave it free
    if mode == "shift":
        if "scan_en" in sdc["case"]:
            fail(f"{label}: scan_en is held at {sdc['case']['scan_en']}, so no path from it is timed")
        clocks = {delay["clock"] for delay in sdc["delays"].get("scan_en", [])}
        if clocks != {"clk", "pclk"}:
            fail(f"{label}: scan_en is timed against {', '.join(sorted(clocks)) or 'no clock'}, not against clk and pclk")
    note(f"{label}: {checked} port bits against the port table, {len(sdc['named_ports'])} ports named, "
         f"{len(sdc['references'])} reference pins")
    return periods


def sdc_clocks(sdc):
    """The clock that each port's delays count from."""
    return {port: delays[0]["clock"] for port, delays in sdc["delays"].items() if delays}


def check_models(mode, liberties, period, signoff, clocks, scan_width):
    ss_library, ss_ports, _ = liberties["ss"]
    ff_library, ff_ports, _ = liberties["ff"]
    label = f"Liberty {mode}"
    for corner, (library, _, _) in liberties.items():
        attributes = library.attributes
        note(f"{label} {corner.upper()}: library {library.name()}, {attributes.get('nom_voltage')} V, "
             f"{attributes.get('nom_temperature')} C")
        if library.name() != f"{MODEL_NAMES[mode]}_{corner}":
            fail(f"{label} {corner.upper()}: library is named {library.name()}")
    if float(ss_library.attributes["nom_voltage"]) >= float(ff_library.attributes["nom_voltage"]):
        fail(f"{label}: the SS model's voltage is not below the FF model's")

    # No arc on scan_en in the func models, which hold it at 0 by case analysis, and setup and hold against both
    # clocks in the shift models, which leave it free
    for corner, (library, ports, _) in liberties.items():
        if mode == "func":
            if "scan_en" in ports and ports["scan_en"][1].find("timing"):
                fail(f"{label} {corner.upper()}: scan_en has timing arcs, so the model was written without the "
                     "mode's case analysis")
            continue
        if "scan_en" not in ports:
            fail(f"{label} {corner.upper()}: no scan_en pin")
            continue
        missing = [f"{kind} to {clock}" for clock in ("clk", "pclk") for kind in ("setup_rising", "hold_rising")
                   if arc_values(library, ports["scan_en"][1], kind, clock) is None]
        if missing:
            fail(f"{label} {corner.upper()}: scan_en has no {', '.join(missing)}")
        else:
            note(f"{label} {corner.upper()}: scan_en has setup and hold arcs to clk and pclk")

    # Clock-to-output at both corners
    compared = 0
    slower = []
    for port, (direction, pin) in ss_ports.items():
        if direction != "output" or port not in ff_ports:
            continue
        for related in ("clk", "pclk"):
            slow = arc_values(ss_library, pin, "rising_edge", related)
            fast = arc_values(ff_library, ff_ports[port][1], "rising_edge", related)
            if slow is None and fast is None:
                continue
            if slow is None or fast is None:
                fail(f"{label}: {related} to {port} exists at one corner only")
                continue
            compared += 1
            if fast >= slow:
                slower.append(f"{related} to {port} {fast:.1f} ps at FF, {slow:.1f} ps at SS")
    if compared == 0:
        fail(f"{label}: no clock-to-output arcs to compare")
    elif slower:
        fail(f"{label}: {len(slower)} of {compared} clock-to-output arcs are not faster at FF, such as {slower[0]}")
    else:
        note(f"{label}: {compared} clock-to-output arcs, each faster at FF than at SS")

    # Clock latency that the models carry
    latency = {}
    for corner, (library, ports, _) in liberties.items():
        for clock in ("clk", "pclk"):
            pin = ports[clock][1]
            early = arc_values(library, pin, "min_clock_tree_path", None, tables=("cell_rise",))
            late = arc_values(library, pin, "max_clock_tree_path", None, tables=("cell_rise",))
            if early is None or late is None:
                fail(f"{label} {corner.upper()}: {clock} has no clock tree path")
                continue
            latency[corner, clock] = (early, late)
            note(f"{label} {corner.upper()}: {clock} latency {early:.1f} ps early, {late:.1f} ps late")
    for clock in ("clk", "pclk"):
        if ("ss", clock) in latency and ("ff", clock) in latency and latency["ff", clock][1] >= latency["ss", clock][1]:
            fail(f"{label}: {clock} latency at FF is not below SS")
    for corner, (library, ports, _) in liberties.items():
        minimum = arc_values(library, ports["clk"][1], "minimum_period", "clk", late=True)
        if minimum is None:
            fail(f"{label} {corner.upper()}: clk has no minimum period")
        else:
            note(f"{label} {corner.upper()}: clk minimum period {minimum:.1f} ps")
            if minimum > period:
                fail(f"{label} {corner.upper()}: clk minimum period {minimum:.1f} ps is over {period} ps")

    # Sample arcs
    outputs = list(SAMPLE_OUTPUTS)
    inputs = list(SAMPLE_INPUTS)
    if mode == "shift":
        bits = sorted({range(scan_width)[index] for index in SAMPLE_SCAN_BITS})
        outputs += [f"scan_out[{bit}]" for bit in bits if f"scan_out[{bit}]" not in outputs]
        inputs += [f"scan_in[{bit}]" for bit in bits]
    print(f"{mode + ' arc':34} {'SS late':>9} {'FF late':>9} {'SS early':>9} {'FF early':>9}")
    for port in outputs + inputs:
        kinds = ("rising_edge",) if port in outputs else ("setup_rising", "hold_rising")
        for kind in kinds:
            related = clocks.get(port, "pclk" if port.startswith("p") else "clk")
            row = []
            for late in (True, False):
                for library, ports in ((ss_library, ss_ports), (ff_library, ff_ports)):
                    value = arc_values(library, ports[port][1], kind, related, late) if port in ports else None
                    row.append("-" if value is None else f"{value:.1f}")
            print(f"{related + ' ' + kind + ' ' + port:34} {row[0]:>9} {row[1]:>9} {row[2]:>9} {row[3]:>9}")

    # Compare with sign-off's clock latency
    for corner in CORNERS:
        facts = os.path.join(signoff, "timing", mode, corner.upper(), "sta.tsv")
        if not os.path.exists(facts):
            fail(f"sign-off timing {facts} is missing, so the models cannot be compared with it")
            continue
        sinks = []
        with open(facts) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "sink" and fields[1] == "clk":
                    sinks.append(float(fields[3]) * 1000.0)
        if not sinks or (corner, "clk") not in latency:
            fail(f"sign-off timing {facts} has no clk sinks")
            continue
        # Compare the latest paths, since the SRAMs are clocked ahead of the registers and set the model's earliest
        latest = max(sinks)
        model = latency[corner, "clk"][1]
        note(f"{label} {corner.upper()}: clk latency, model latest {model:.1f} ps, sign-off latest of {len(sinks)} "
             f"sinks {latest:.1f} ps (mean {sum(sinks) / len(sinks):.1f})")
        if abs(model - latest) > LATENCY_TOLERANCE * latest:
            fail(f"{label} {corner.upper()}: model clk latency {model:.1f} ps is more than {LATENCY_TOLERANCE:.0%} "
                 f"from sign-off's {latest:.1f} ps")


def check_scan_arcs(liberties, clocks, scan_width):
    """Setup and hold of every scan input, and clock-to-output of every scan output, against its chain's clock."""
    chains = {}
    for bit in range(scan_width):
        clock = clocks.get(f"scan_in[{bit}]")
        if clock not in ("clk", "pclk") or clocks.get(f"scan_out[{bit}]") != clock:
            fail(f"SDC shift (models): chain {bit} has no single clock "
                 f"({clock} at scan_in, {clocks.get(f'scan_out[{bit}]')} at scan_out)")
            continue
        chains[bit] = clock
    for corner, (library, ports, _) in liberties.items():
        label = f"Liberty shift {corner.upper()}"
        timed = 0
        for bit, clock in chains.items():
            other = "pclk" if clock == "clk" else "clk"
            wanted = ((f"scan_in[{bit}]", "setup_rising", (True,)),
                      (f"scan_in[{bit}]", "hold_rising", (True,)),
                      (f"scan_out[{bit}]", "rising_edge", (True, False)))
            missing = []
            for port, kind, sides in wanted:
                if port not in ports:
                    missing.append(port)
                    continue
                pin = ports[port][1]
                missing += [f"{'late' if late else 'early'} {kind} of {port}" for late in sides
                            if arc_values(library, pin, kind, clock, late) is None]
                if any(arc_values(library, pin, kind, other, late) is not None for late in (True, False)):
                    fail(f"{label}: {port} has a {kind} arc to {other}, though its chain runs on {clock}")
            for item in missing:
                fail(f"{label}: chain {bit} on {clock} has no {item}")
            timed += not missing
        counts = ", ".join(f"{list(chains.values()).count(clock)} on {clock}" for clock in ("clk", "pclk"))
        note(f"{label}: {timed} of {scan_width} chains with setup and hold at scan_in and clock-to-output at "
             f"scan_out, each to its own clock ({counts})")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check(arguments):
    views = arguments.views
    path = lambda name: os.path.join(views, name)
    model_sdc = {}
    for entry in arguments.model_sdc:
        mode, _, name = entry.partition("=")
        if mode not in MODEL_NAMES or not name:
            raise SystemExit(f"check_views: --model-sdc takes MODE=FILE with a mode of {', '.join(MODEL_NAMES)}, "
                             f"not {entry}")
        if mode not in arguments.modes:
            fail(f"models of mode {mode}, which sign-off does not have")
        model_sdc[mode] = name
    for mode in sorted(set(MODEL_NAMES) & set(arguments.modes) - set(model_sdc)):
        fail(f"sign-off has mode {mode}, whose models are not checked")
    needed = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v", f"{TOP}_pg.v"] \
        + [f"{TOP}_{corner}.spef" for corner in CORNERS] \
        + [f"{MODEL_NAMES[mode]}_{corner}.lib" for mode in model_sdc for corner in CORNERS] \
        + [f"{TOP}_{mode}.sdc" for mode in arguments.modes] + list(model_sdc.values())
    missing = [name for name in needed if not os.path.exists(path(name))]
    if missing:
        fail(f"views missing in {views}: {', '.join(missing)}")
        return

    table, shift_period, driver, load = read_port_table(arguments.interface)
    if arguments.scan_chains:
        set_scan_width(table, arguments.scan_chains, arguments.interface)
    if arguments.core_period:
        set_core_period(table, arguments.core_period, arguments.interface)
    plan = read_pin_plan(arguments.specification)
    note(f"reading views in {views}")

    if sha256(path(f"{TOP}.gds")) != sha256(arguments.gds):
        fail(f"GDS differs from the database's {arguments.gds}")
    else:
        note(f"GDS equal to {arguments.gds}")

    lef_size, lef_pins = read_lef(path(f"{TOP}.lef"))
    def_die, def_pins = read_def_pins(arguments.def_file)
    netlist, instances = read_netlist_ports(path(f"{TOP}.v"))
    pg_netlist, _ = read_netlist_ports(path(f"{TOP}_pg.v"))
    note(f"netlist: {len(instances)} instances")
    liberties = {}
    for mode in model_sdc:
        liberties[mode] = {}
        for corner in CORNERS:
            library = read_liberty(path(f"{MODEL_NAMES[mode]}_{corner}.lib"))
            liberties[mode][corner] = (library, *liberty_ports(library)[1:])
    spef_ports = {}
    for corner in CORNERS:
        design, ports = read_spef_ports(path(f"{TOP}_{corner}.spef"))
        if design != TOP:
            fail(f"SPEF {corner.upper()}: design is {design}")
        spef_ports[corner] = ports
    if sha256(path(f"{TOP}_ss.spef")) == sha256(path(f"{TOP}_ff.spef")):
        note("SPEF: SS and FF are the same extraction, since the kit's rules hold one model")

    check_ports(table, lef_pins, netlist, pg_netlist, liberties, spef_ports)
    check_model_ports(liberties, lef_pins)
    check_pins(table, plan, lef_size, lef_pins, def_die, def_pins)
    if arguments.drop_in:
        check_drop_in(lef_size, lef_pins, arguments.drop_in)

    all_ports = set(netlist)
    periods = {}
    for mode in arguments.modes:
        periods[mode] = check_sdc(mode, read_sdc(path(f"{TOP}_{mode}.sdc")), table, shift_period, driver, load,
                                  all_ports, instances)
    scan_width = table["scan_in"]["Width"]
    for mode, name in model_sdc.items():
        sdc = read_sdc(path(name))
        check_sdc(mode, sdc, table, shift_period, driver, load, all_ports, instances, model=True)
        period = periods.get(mode, {}).get("clk")
        if period is None:
            fail(f"SDC {mode}: no clk period")
            continue
        check_models(mode, liberties[mode], period, arguments.signoff, sdc_clocks(sdc), scan_width)
        if mode == "shift":
            check_scan_arcs(liberties[mode], sdc_clocks(sdc), scan_width)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    modes = commands.add_parser("modes", help="print the mode names of a sign-off configuration")
    modes.add_argument("config")
    files = commands.add_parser("sdc-files", help="print the SDC files of one mode")
    files.add_argument("config")
    files.add_argument("mode")
    variables = commands.add_parser("mode-variables", help="print the variables of one mode as a Tcl dict")
    variables.add_argument("config")
    variables.add_argument("mode")
    checks = commands.add_parser("check", help="check one set of views")
    checks.add_argument("--views", required=True)
    checks.add_argument("--def", dest="def_file", required=True)
    checks.add_argument("--gds", required=True, help="the database's own GDS")
    checks.add_argument("--modes", nargs="+", required=True)
    checks.add_argument("--model-sdc", nargs="+", required=True, metavar="MODE=FILE",
                        help="each mode's model constraints, relative to --views")
    checks.add_argument("--interface", default="doc/interface.rst")
    checks.add_argument("--specification", default="doc/specification.rst")
    checks.add_argument("--signoff", required=True, help="the sign-off folder of this database")
    checks.add_argument("--scan-chains", type=int, help="scan width of the build configuration")
    checks.add_argument("--core-period", type=float, help="clk period of the build configuration in ps")
    checks.add_argument("--drop-in", help="LEF of the block that these views must replace: same outline and pins")
    arguments = parser.parse_args()

    if arguments.command == "modes":
        # A configuration that is not written yet has no modes, and make then stops at the missing file
        if not os.path.exists(arguments.config):
            return 0
        print(" ".join(mode["name"] for mode in read_config(arguments.config)[0]))
        return 0
    if arguments.command == "sdc-files":
        mode, config_variables = config_mode(arguments.config, arguments.mode)
        files = [name for pattern in mode["sdc"] for name in expand(pattern, config_variables)]
        if not files or any(not os.path.exists(name) for name in files):
            raise SystemExit(f"check_views: mode {arguments.mode} of {arguments.config} names missing files {files}")
        print(" ".join(files))
        return 0
    if arguments.command == "mode-variables":
        mode, _ = config_mode(arguments.config, arguments.mode)
        print(" ".join(f"{tcl_word(name)} {tcl_word(value)}" for name, value in mode.get("vars", {}).items()))
        return 0

    check(arguments)
    if failures:
        print(f"check_views: {len(failures)} mismatches in {arguments.views}")
        return 1
    print(f"check_views: {arguments.views} passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
