#!/usr/bin/env python3
"""Compare the port paths of a database as one-corner and several-corner timing sessions read them.

Each table comes from one session of the leakage ECO's script (make port-sessions) and holds the reference pins
that the session's constraints chose for each mode, and every port's worst setup and hold slack in each scene.
A session that loads several corners is compared, scene by scene, with the one-corner session of the same corner,
which is how sign-off times the design. The report gives the reference pins of each session and every port whose
slack differs by more than the tolerance. A table that can't be read, or a scene or port missing from the
session it is compared with, stops the comparison with an error.
"""

import argparse
import re
import sys

HEADER = re.compile(r"^# Port paths with (.+) loaded, written by ")


def read_table(path):
    """Corners, {mode: [reference pins]} and {(mode, corner, port): (setup, hold)} of one table."""
    corners = None
    references = {}
    ports = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = HEADER.match(line)
            if match:
                corners = tuple(match.group(1).split(" and "))
                continue
            fields = line.split("\t")
            if fields[0] == "reference" and len(fields) == 3:
                references.setdefault(fields[1], []).append(fields[2])
            elif fields[0] == "port" and len(fields) == 6:
                try:
                    slacks = tuple(None if value == "none" else float(value) for value in fields[4:6])
                except ValueError:
                    sys.exit(f"port_sessions: {path}:{number}: slack is not a number: {line}")
                ports[(fields[1], fields[2], fields[3])] = slacks
            else:
                sys.exit(f"port_sessions: {path}:{number}: unparsed line: {line}")
    if corners is None:
        sys.exit(f"port_sessions: {path}: no header naming the session's corners")
    if not ports:
        sys.exit(f"port_sessions: {path}: no port paths")
    return corners, references, ports


def compare(several, single, tolerance):
    """Lines of differences between a several-corner session and a one-corner one, scene by scene."""
    corners, _, ports = several
    (corner,), _, alone = single
    lines = []
    mine_keys = {key for key in ports if key[1] == corner}
    for key in sorted(mine_keys ^ set(alone)):
        session = f"{corner} session" if key in mine_keys else f"{' and '.join(corners)} session"
        sys.exit(f"port_sessions: {key[2]} of mode {key[0]} at {corner} is missing from the {session}")
    for mode in sorted({key[0] for key in mine_keys}):
        keys = sorted(key for key in mine_keys if key[0] == mode)
        moved = []
        for key in keys:
            for check, mine, theirs in zip(("setup", "hold"), ports[key], alone[key]):
                if (mine is None) != (theirs is None):
                    sys.exit(f"port_sessions: {key[2]} has a {check} path at {corner} in one session only")
                if mine is not None and abs(mine - theirs) > tolerance:
                    moved.append((mine - theirs, check, key[2], theirs, mine))
        count = len({row[2] for row in moved})
        lines.append(f"{mode} at {corner}: {count} of {len(keys)} ports differ by more than {tolerance:g} ps "
                     f"({' and '.join(corners)} loaded against {corner} alone)")
        for change, check, port, theirs, mine in sorted(moved, key=lambda row: (-abs(row[0]), row[2], row[1])):
            lines.append(f"  {port:<20} {check:<5} {theirs:8.2f} ps alone, {mine:8.2f} ps with both, {change:+7.2f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="tables of make port-sessions, one a session")
    parser.add_argument("--tolerance", type=float, default=1.0, help="difference in ps that is reported")
    arguments = parser.parse_args()

    sessions = [read_table(path) for path in arguments.tables]
    single = {session[0][0]: session for session in sessions if len(session[0]) == 1}
    several = [session for session in sessions if len(session[0]) > 1]
    if not several:
        sys.exit("port_sessions: no session with several corners to compare")

    print("Reference pins of the port delays, by session and mode")
    for corners, references, _ in sessions:
        for mode in sorted(references):
            print(f"  {' and '.join(corners):<10} {mode:<6} {', '.join(sorted(references[mode]))}")
    print()
    for session in several:
        for corner in session[0]:
            if corner not in single:
                sys.exit(f"port_sessions: no one-corner session at {corner} to compare with")
            print("\n".join(compare(session, single[corner], arguments.tolerance)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
