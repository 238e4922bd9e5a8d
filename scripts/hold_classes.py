#!/usr/bin/env python3
"""Hold buffers by endpoint class."""

import argparse
import collections
import os
import re
import sys
import time

CLOCK_PORTS = ("clk", "pclk")
HOLD_NAME = re.compile(r"^hold\d+$")
REPAIR_NAME = re.compile(r"^rebuffer\d+$")
SINGLE_INPUT = re.compile(r"^(BUF|INV|HB)")
MACROS = ("fakeregfile_64x64", "fakeram_256x64", "fakeram_256x128")
CELL_LEFS = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
CLASSES = ("sram", "scan", "functional", "gate_enable", "crossing", "other", "mixed")
CLASS_TITLES = {
    "sram": "SRAM input",
    "scan": "scan input",
    "functional": "functional D",
    "gate_enable": "clock-gate enable",
    "crossing": "crossing",
    "other": "other",
    "mixed": "mixed",
}


class DefError(Exception):
    pass


def progress(message):
    print(f"hold_classes: {message}", file=sys.stderr, flush=True)


def read_lefs(paths):
    """Class, area and pin directions of every macro in the LEFs."""
    masters = {}
    for path in paths:
        name = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    name, pin = words[1], None
                    masters[name] = {"class": "CORE", "area": 0.0, "pins": {}, "clock_pins": set()}
                elif name is None:
                    continue
                elif key == "CLASS" and pin is None:
                    masters[name]["class"] = words[1]
                elif key == "SIZE":
                    masters[name]["area"] = float(words[1]) * float(words[3])
                elif key == "PIN":
                    pin = words[1]
                elif key == "DIRECTION" and pin:
                    masters[name]["pins"][pin] = words[1]
                elif key == "USE" and pin and words[1] == "CLOCK":
                    masters[name]["clock_pins"].add(pin)
                elif key == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif key == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def read_def(path):
    """Components, ports and net connections of a DEF, with its section counts checked."""
    components = {}
    ports = {}
    nets = []
    declared = {}
    ended = set()
    section = None
    net = None
    in_connections = False
    port = None
    with open(path) as def_file:
        for line in def_file:
            stripped = line.lstrip()
            if not stripped:
                continue
            head = stripped[0]

            # Routing and geometry lines
            if head in "+N(" and section == "NETS":
                if head == "(" and in_connections:
                    tokens = stripped.split()
                    net[1].extend(connections(tokens, path))
                    in_connections = "+" not in tokens
                elif head == "+" or head == "N":
                    in_connections = False
                if stripped.rstrip().endswith(";"):
                    in_connections = False
                continue

            words = stripped.split()
            if head == "-":
                if section == "COMPONENTS":
                    components[words[1]] = words[2]
                elif section == "PINS":
                    port = words[1]
                    ports[port] = None
                    if "DIRECTION" in words:
                        ports[port] = words[words.index("DIRECTION") + 1]
                elif section == "NETS":
                    net = (words[1], [])
                    nets.append(net)
                    net[1].extend(connections(words[2:], path))
                    in_connections = not stripped.rstrip().endswith(";") and "+" not in words
                continue
            if section == "PINS" and "DIRECTION" in words and port is not None:
                ports[port] = words[words.index("DIRECTION") + 1]
                continue

            key = words[0]
            if key in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and len(words) >= 2:
                section = key
                declared[key] = int(words[1])
            elif key == "END" and len(words) > 1:
                ended.add(words[1])
                if words[1] == section:
                    section = None

    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in declared or name not in ended:
            raise DefError(f"{path}: section {name} missing or not closed (truncated DEF?)")
    if "DESIGN" not in ended:
        raise DefError(f"{path}: no END DESIGN (truncated DEF?)")
    counts = {"COMPONENTS": len(components), "PINS": len(ports), "NETS": len(nets)}
    for name, found in counts.items():
        if found != declared[name]:
            raise DefError(f"{path}: {name} declares {declared[name]} entries, {found} read")
    return components, ports, nets


def connections(tokens, path):
    """(instance, pin) pairs in a run of DEF net tokens, up to the first '+' or ';'."""
    pairs = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("+", ";"):
            break
        if token == "(":
            if index + 3 >= len(tokens) or tokens[index + 3] != ")":
                raise DefError(f"{path}: unparsed net connection near {' '.join(tokens[index:index + 4])}")
            pairs.append((tokens[index + 1], tokens[index + 2]))
            index += 4
            continue
        index += 1
    return pairs


def unit_of(instance):
    """Top-level instance prefix of a flat instance name."""
    name = instance.replace("\\", "")
    return name.split(".", 1)[0] if "." in name else "top"


class Design:
    def __init__(self, components, ports, nets, masters):
        missing = sorted({master for master in components.values() if master not in masters})
        if missing:
            raise DefError(f"no LEF view for {len(missing)} cells, e.g. {', '.join(missing[:5])}")
        self.components = components
        self.ports = ports
        self.masters = masters
        self.net_names = []
        self.drivers = []
        self.loads = []
        self.pin_net = {}
        for name, pins in nets:
            index = len(self.net_names)
            self.net_names.append(name)
            driver = None
            loads = []
            for instance, pin in pins:
                self.pin_net[(instance, pin)] = index
                if instance == "PIN":
                    direction = ports.get(pin)
                    if direction == "INPUT":
                        driver = ("PIN", pin)
                    else:
                        loads.append(("PIN", pin))
                    continue
                if instance not in components:
                    raise DefError(f"net {name} names unknown instance {instance}")
                direction = masters[components[instance]]["pins"].get(pin)
                if direction is None:
                    raise DefError(f"net {name}: {components[instance]} has no pin {pin}")
                if direction == "OUTPUT":
                    driver = (instance, pin)
                else:
                    loads.append((instance, pin))
            self.drivers.append(driver)
            self.loads.append(loads)

    def master(self, instance):
        return self.masters[self.components[instance]]

    def kind(self, instance):
        if instance == "PIN":
            return "port"
        master_name = self.components[instance]
        master = self.masters[master_name]
        if master["class"].startswith("BLOCK"):
            return "macro"
        if master_name.startswith("ICG"):
            return "gate"
        if master["clock_pins"]:
            return "register"
        return "logic"

    def outputs(self, instance):
        master = self.master(instance)
        for pin, direction in master["pins"].items():
            if direction == "OUTPUT" and (instance, pin) in self.pin_net:
                yield self.pin_net[(instance, pin)]

    def inputs(self, instance):
        master = self.master(instance)
        for pin, direction in master["pins"].items():
            if direction == "INPUT" and (instance, pin) in self.pin_net:
                yield pin, self.pin_net[(instance, pin)]


def trace_clocks(design):
    """Clock of every register, gate and macro, traced from the clock ports through the tree."""
    domain = {}
    summary = {}
    for clock in CLOCK_PORTS:
        start = design.pin_net.get(("PIN", clock))
        if start is None:
            raise DefError(f"clock port {clock} drives no net")
        stats = collections.Counter()
        cells = collections.Counter()
        seen = {start}
        queue = collections.deque([start])
        while queue:
            net = queue.popleft()
            stats["nets"] += 1
            for instance, pin in design.loads[net]:
                if instance == "PIN":
                    stats["ports"] += 1
                    continue
                kind = design.kind(instance)
                master = design.master(instance)
                if kind in ("register", "macro") and pin in master["clock_pins"] | {"clk", "rclk", "wclk"}:
                    previous = domain.setdefault(instance, clock)
                    if previous != clock:
                        raise DefError(f"{instance} is clocked by both {previous} and {clock}")
                    stats["registers" if kind == "register" else "macro pins"] += 1
                    continue
                if kind == "gate" and pin == "CLK":
                    domain[instance] = clock
                    stats["clock gates"] += 1
                elif kind == "logic":
                    cells[design.components[instance]] += 1
                    stats["tree cells"] += 1
                else:
                    stats["data pins"] += 1
                    continue
                for out in design.outputs(instance):
                    if out not in seen:
                        seen.add(out)
                        queue.append(out)
        summary[clock] = (stats, cells)
    return domain, summary


def launch_domains(design, domain, start_net, memo):
    """Clocks (or 'port') that launch data onto a net, through combinational logic."""
    if start_net in memo:
        return memo[start_net]
    stack = [(start_net, False)]
    on_stack = set()
    while stack:
        net, expanded = stack.pop()
        if net in memo:
            continue
        driver = design.drivers[net]
        if driver is None:
            memo[net] = frozenset()
            continue
        instance, pin = driver
        if instance == "PIN":
            memo[net] = frozenset([clock_of_port(pin)])
            continue
        kind = design.kind(instance)
        if kind in ("register", "macro"):
            memo[net] = frozenset([domain.get(instance, "unclocked")])
            continue
        if kind == "gate":
            memo[net] = frozenset()
            continue
        inputs = [input_net for _, input_net in design.inputs(instance)]
        if expanded:
            on_stack.discard(net)
            merged = set()
            for input_net in inputs:
                merged |= memo.get(input_net, frozenset())
            memo[net] = frozenset(merged)
            continue
        if net in on_stack:
            # Break a combinational loop here; its other entry completes the set.
            memo[net] = frozenset()
            continue
        on_stack.add(net)
        stack.append((net, True))
        for input_net in inputs:
            if input_net not in memo:
                stack.append((input_net, False))
    return memo[start_net]


def clock_of_port(port):
    if port in CLOCK_PORTS:
        return "clock"
    return "port"


def endpoint(design, domain, instance, pin):
    """Base class and capture clock of one timing endpoint pin, or None for a combinational input."""
    if instance == "PIN":
        return ("output port", None, "")
    kind = design.kind(instance)
    if kind == "macro":
        pin_group = re.sub(r"\[\d+\]$", "", pin)
        return ("sram", domain.get(instance), f"{design.components[instance]} {pin_group}")
    if kind == "gate":
        if pin == "ENA":
            return ("gate_enable", domain.get(instance), "")
        return ("gate " + pin, domain.get(instance), "")
    if kind == "register":
        if pin == "SI":
            return ("scan", domain.get(instance), "")
        if pin == "D":
            return ("functional", domain.get(instance), "")
        return (f"register {pin}", domain.get(instance), "")
    return None


def endpoints_of_net(design, domain, start_net, memo):
    """Endpoint classes reached from a net through combinational logic and buffers."""
    if start_net in memo:
        return memo[start_net]
    found = set()
    seen = {start_net}
    stack = [start_net]
    while stack:
        net = stack.pop()
        if net in memo and net != start_net:
            found |= memo[net]
            continue
        for instance, pin in design.loads[net]:
            end = endpoint(design, domain, instance, pin)
            if end is not None:
                found.add(end + (unit_of(instance) if instance != "PIN" else pin,))
                continue
            for out in design.outputs(instance):
                if out not in seen:
                    seen.add(out)
                    stack.append(out)
    memo[start_net] = frozenset(found)
    return memo[start_net]


def input_net(design, buffer):
    nets = [net for _, net in design.inputs(buffer)]
    if len(nets) != 1:
        raise DefError(f"{buffer} has {len(nets)} connected inputs")
    return nets[0]


def classify(design, domain, hold_buffers, repair_buffers, in_chains):
    """Class, sinks and unit of every hold buffer."""
    endpoint_memo = {}
    launch_memo = {}
    rows = []
    for buffer in sorted(hold_buffers, key=lambda name: int(name[4:])):
        # Walk forward through the chain to the real sinks
        # Later setup repair splits some chains with its own buffers and inverter pairs, so the walk passes
        # through those too and counts them apart.
        chain = {buffer}
        sinks = []
        stack = list(design.outputs(buffer))
        while stack:
            net = stack.pop()
            for instance, pin in design.loads[net]:
                if instance in hold_buffers or instance in repair_buffers:
                    if instance not in chain:
                        chain.add(instance)
                        stack.extend(design.outputs(instance))
                else:
                    sinks.append((instance, pin))
        for instance in chain:
            if instance in repair_buffers:
                in_chains.add(instance)

        # Walk back to the first driver that is not a hold or repair buffer
        root = input_net(design, buffer)
        while design.drivers[root] and (design.drivers[root][0] in hold_buffers
                                        or design.drivers[root][0] in repair_buffers):
            root = input_net(design, design.drivers[root][0])
        launches = launch_domains(design, domain, root, launch_memo)

        # Class of each sink, direct or behind logic
        ends = set()
        behind = "none"
        pins = set()
        for instance, pin in sinks:
            end = endpoint(design, domain, instance, pin)
            if end is not None:
                ends.add(end + (unit_of(instance) if instance != "PIN" else pin,))
                pins.add((instance, pin))
                continue
            single = SINGLE_INPUT.match(design.components[instance])
            if not single:
                behind = "logic"
            elif behind == "none":
                behind = "inverter or buffer"
            for out in design.outputs(instance):
                if single:
                    pins.update(load for load in design.loads[out] if endpoint(design, domain, *load))
                ends |= endpoints_of_net(design, domain, out, endpoint_memo)
        classes = set()
        units = set()
        for base, capture, _, unit in ends:
            units.add(unit if base != "output port" else "port")
            if base == "functional" and capture and any(
                    launch in CLOCK_PORTS and launch != capture for launch in launches):
                classes.add("crossing")
            elif base in ("sram", "scan", "functional", "gate_enable"):
                classes.add(base)
            else:
                classes.add("other")
        if not classes:
            classes.add("other")
        label = next(iter(classes)) if len(classes) == 1 else "mixed"
        unit = next(iter(units)) if len(units) == 1 else ("several" if units else "none")
        master_name = design.components[buffer]
        rows.append({
            "buffer": buffer,
            "cell": master_name,
            "area": design.masters[master_name]["area"],
            "class": label,
            "classes": "+".join(sorted(classes)),
            "unit": unit,
            "sinks": len(sinks),
            "behind": behind,
            "endpoint_pins": pins,
            "launch": "+".join(sorted(launches)) or "none",
            "detail": ";".join(sorted({f"{base}@{capture}" for base, capture, _, _ in ends})),
            "macro_pins": ";".join(sorted({macro_pin for _, _, macro_pin, _ in ends if macro_pin})),
        })
    return rows


def count_crossing_registers(design, domain):
    """Registers whose D is launched, in part, by the other clock."""
    memo = {}
    counts = collections.Counter()
    for instance, capture in domain.items():
        if design.kind(instance) != "register" or (instance, "D") not in design.pin_net:
            continue
        launches = launch_domains(design, domain, design.pin_net[(instance, "D")], memo)
        if any(launch in CLOCK_PORTS and launch != capture for launch in launches):
            counts[capture] += 1
    return counts


def table(title, header, body):
    widths = [max(len(str(row[column])) for row in [header] + body) for column in range(len(header))]
    lines = [title]
    for row in [header] + body:
        cells = [str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  " + "  ".join(cells))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
    parser.add_argument("--out", default="build/analysis/hold_classes.tsv", help="per-buffer TSV")
    args = parser.parse_args()
    started = time.time()

    # Read the kit views and the layout
    lefs = [os.path.join(args.lef_dir, name) for name in CELL_LEFS + [f"{macro}.lef" for macro in MACROS]]
    for path in lefs:
        if not os.path.isfile(path):
            raise DefError(f"missing LEF {path}")
    masters = read_lefs(lefs)
    progress(f"read {len(masters)} LEF macros")
    components, ports, nets = read_def(args.def_file)
    progress(f"read {len(components)} components, {len(ports)} ports, {len(nets)} nets "
             f"({time.time() - started:.1f} s)")
    design = Design(components, ports, nets, masters)

    # Clock domains
    domain, clock_summary = trace_clocks(design)
    for clock, (stats, _) in clock_summary.items():
        progress(f"{clock}: " + ", ".join(f"{count} {name}" for name, count in sorted(stats.items())))

    # Hold buffers
    hold_buffers = {name for name in components if HOLD_NAME.match(name)}
    if not hold_buffers:
        raise DefError(f"{args.def_file}: no hold<N> instances; this DEF predates hold repair or is not the layout's")
    repair_buffers = {name for name, master in components.items()
                      if REPAIR_NAME.match(name) and SINGLE_INPUT.match(master)}
    progress(f"{len(hold_buffers)} hold buffers, {len(repair_buffers)} repair buffers and inverters")
    in_chains = set()
    rows = classify(design, domain, hold_buffers, repair_buffers, in_chains)
    crossing_registers = count_crossing_registers(design, domain)

    # Write the TSV
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    fields = ["buffer", "cell", "area", "class", "classes", "unit", "sinks", "behind", "launch", "detail", "macro_pins"]
    with open(args.out, "w") as tsv:
        tsv.write("\t".join(fields) + "\n")
        for row in rows:
            tsv.write("\t".join(f"{row[field]:.4f}" if field == "area" else str(row[field]) for field in fields) + "\n")

    # Summaries
    total_area = sum(row["area"] for row in rows)
    by_class = collections.Counter(row["class"] for row in rows)
    area_by_class = collections.Counter()
    for row in rows:
        area_by_class[row["class"]] += row["area"]
    pins_by_class = collections.defaultdict(set)
    for row in rows:
        pins_by_class[row["class"]] |= row["endpoint_pins"]
    body = [[CLASS_TITLES[name], by_class[name], f"{100.0 * by_class[name] / len(rows):.1f}",
             f"{area_by_class[name]:.1f}", len(pins_by_class[name])] for name in CLASSES]
    body.append(["total", len(rows), "100.0", f"{total_area:.1f}",
                 len(set().union(*pins_by_class.values()))])
    print(table(f"Hold buffers by endpoint class ({args.def_file})",
                ["class", "buffers", "%", "area um2", "endpoints"], body))
    print("  (endpoints: pins that a chain reaches directly or through one inverter or buffer)")

    mixed = collections.Counter(row["classes"] for row in rows if row["class"] == "mixed")
    if mixed:
        print()
        print(table("Mixed buffers by class set", ["classes", "buffers"],
                    [[name, count] for name, count in mixed.most_common()]))

    other = collections.Counter(row["detail"] for row in rows if row["class"] == "other")
    if other:
        print()
        print(table("Other buffers by sink pins", ["sink pins", "buffers"],
                    [[" + ".join(sorted({item.split("@")[0] for item in name.split(";")})), count]
                     for name, count in other.most_common()]))

    macro_pins = collections.Counter(row["macro_pins"] for row in rows if row["class"] == "sram")
    print()
    print(table("SRAM input buffers by macro pin", ["macro pins", "buffers"],
                [[name, count] for name, count in sorted(macro_pins.items())]))

    units = sorted({row["unit"] for row in rows})
    shown = [name for name in CLASSES if by_class[name]]
    body = []
    for unit in units:
        selected = [row for row in rows if row["unit"] == unit]
        counts = collections.Counter(row["class"] for row in selected)
        body.append([unit, len(selected)] + [counts[name] for name in shown])
    print()
    print(table("Hold buffers by unit of their sinks", ["unit", "buffers"] + shown, body))

    cells = collections.Counter(row["cell"] for row in rows)
    print()
    print(table("Hold buffer cells", ["cell", "buffers", "area um2"],
                [[name, count, f"{count * masters[name]['area']:.1f}"] for name, count in cells.most_common()]))

    body = []
    for clock, (stats, tree_cells) in clock_summary.items():
        body.append([clock, stats["registers"], stats["clock gates"], stats["macro pins"], stats["tree cells"]])
    print()
    print(table("Clock domains from the tree", ["clock", "registers", "clock gates", "macro pins", "tree cells"], body))

    chain_cells = collections.Counter(components[name] for name in in_chains)
    chain_area = sum(masters[components[name]]["area"] for name in in_chains)
    delay_cells = sorted(name for name in repair_buffers if components[name].startswith("HB"))
    print()
    print(f"Repair buffers and inverters inside hold chains: {len(in_chains)} of {len(repair_buffers)}, "
          f"{chain_area:.1f} um2 ({', '.join(f'{count} {cell}' for cell, count in chain_cells.most_common(4))})")
    print(f"Delay cells among repair buffers: {len(delay_cells)}, "
          f"{sum(1 for name in delay_cells if name in in_chains)} of them inside hold chains")
    print("Registers with a D launched by the other clock: "
          + ", ".join(f"{crossing_registers[clock]} on {clock}" for clock in CLOCK_PORTS))

    registers = [name for name in components if design.kind(name) == "register"]
    unclocked = [name for name in registers if name not in domain]
    behind = collections.Counter(row["behind"] for row in rows)
    print()
    print(f"Hold buffers with sinks behind one more cell: {behind['inverter or buffer']} behind an inverter or "
          f"buffer, {behind['logic']} behind other logic")
    print(f"Registers reached by no clock: {len(unclocked)}" + (f" (e.g. {unclocked[0]})" if unclocked else ""))
    print(f"TSV: {args.out}")
    progress(f"done in {time.time() - started:.1f} s")


if __name__ == "__main__":
    try:
        main()
    except (DefError, OSError, ValueError, IndexError) as error:
        print(f"hold_classes: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
