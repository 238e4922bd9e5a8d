"""DEF of a routed layout, by section and entry."""

import re

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")
SECTION_START = re.compile(r"^(%s) (\d+) ;\n$" % "|".join(SECTIONS))


class DefError(Exception):
    pass


class Layout:
    """Text of a DEF: the lines between sections as they are, and each section's entries by name."""

    def __init__(self, path):
        self.path = path
        self.parts = []
        self.sections = {}
        with open(path) as source:
            lines = source.readlines()
        index = 0
        text = []
        while index < len(lines):
            match = SECTION_START.match(lines[index])
            if not match:
                text.append(lines[index])
                index += 1
                continue
            self.parts.append(("text", text))
            text = []
            name = match.group(1)
            entries, index = self._read_section(lines, index + 1, name)
            if len(entries) != int(match.group(2)):
                raise DefError(f"{path}: {name} declares {match.group(2)} entries and holds {len(entries)}")
            self.sections[name] = entries
            self.parts.append(("section", name))
        self.parts.append(("text", text))
        missing = [name for name in ("COMPONENTS", "NETS") if name not in self.sections]
        if missing:
            raise DefError(f"{path}: no {' or '.join(missing)} section")

    def _read_section(self, lines, index, name):
        entries = {}
        entry = []
        while index < len(lines):
            line = lines[index]
            index += 1
            if line == f"END {name}\n":
                if entry:
                    raise DefError(f"{self.path}: {name} ends inside an entry")
                return entries, index
            if not entry and not line.lstrip().startswith("- "):
                raise DefError(f"{self.path}: unexpected line in {name}: {line.strip()[:80]}")
            entry.append(line)
            if line.rstrip().endswith(";"):
                key = entry[0].split()[1]
                if key in entries:
                    raise DefError(f"{self.path}: {name} lists {key} twice")
                entries[key] = "".join(entry)
                entry = []
        raise DefError(f"{self.path}: {name} has no end")

    def write(self, path):
        with open(path, "w") as output:
            for kind, value in self.parts:
                if kind == "text":
                    output.writelines(value)
                    continue
                entries = self.sections[value]
                output.write(f"{value} {len(entries)} ;\n")
                output.writelines(entries.values())
                output.write(f"END {value}\n")

    def header(self):
        """Every line outside the four sections, in order."""
        return [line for kind, value in self.parts if kind == "text" for line in value]


def net_connections(entry):
    """Pins of a net entry, before its routing and properties."""
    head = re.split(r"\s\+ ", entry, maxsplit=1)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def net_routing(entry):
    """Routing of a net entry from its ROUTED keyword on, or an empty string."""
    position = entry.find("+ ROUTED")
    return entry[position:] if position >= 0 else ""


def component_fields(entry):
    """Master, placement status, location and orientation of a component entry."""
    words = entry.split()
    master = words[2]
    match = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?", entry)
    if not match:
        raise DefError(f"component {words[1]} has no placement")
    return master, match.group(1), match.group(2), match.group(3), match.group(4)
