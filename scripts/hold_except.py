#!/usr/bin/env python3
"""Hold the weight hold configuration's frozen except list to the ECO's change list.

Sign-off's frozen check refuses an excepted name that changed nothing it keeps. New gates stand on no start
cell's place and join no clock net, so only the new registers (clock tree sinks) and the nets are listed.
"""

import argparse
import re
import sys
import tomllib

from hold_check import read_changes
from hold_def import DefError

FILL = re.compile(r"^(FILLER|DECAP|HOLD_FILL)")
LISTED = ("cell_added", "net_added", "net_reconnected")


def changed_names(path):
    names = {}
    cells = 0
    try:
        changes = read_changes(path)
    except DefError as error:
        sys.exit(f"hold-except: {error}")
    for kind in LISTED:
        for name, reason in changes[kind].items():
            if kind == "cell_added":
                if FILL.match(name):
                    continue
                cells += 1
                if not reason.startswith("register beside"):
                    continue
            names.setdefault(name.replace("\\", ""), set()).add(kind)
    return names, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="sign-off configuration with the [frozen] table")
    parser.add_argument("changes", help="change list of the ECO (kind, name, reason)")
    arguments = parser.parse_args()

    with open(arguments.config, "rb") as source:
        frozen = tomllib.load(source).get("frozen", {})
    if "except" not in frozen:
        sys.exit(f"hold-except: {arguments.config} has no [frozen] except list")
    listed = set(frozen["except"])
    changed, cells = changed_names(arguments.changes)

    # Count what sign-off's goals bound
    registers = sum(1 for kinds in changed.values() if "cell_added" in kinds)
    nets = sum(1 for kinds in changed.values() if kinds & {"net_added", "net_reconnected"})
    print(f"hold-except: {cells} cells added ({registers} registers) and {nets} nets added or reconnected, "
          "fill aside")

    # Compare both ways
    missing = sorted(set(changed) - listed)
    extra = sorted(listed - set(changed))
    for name in missing:
        print(f"hold-except: changed but not excepted: {name}")
    for name in extra:
        print(f"hold-except: excepted but not changed: {name}")
    if missing or extra:
        print("hold-except: FAIL")
        return 1
    print(f"hold-except: the {len(listed)} names of the except list are exactly the ECO's changes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
