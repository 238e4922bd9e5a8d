#!/usr/bin/env python3
"""Paths from scan_en in sign-off's timing facts.

Reads the sta.tsv files that a sign-off run leaves in timing/MODE/CORNER/ and prints, for each file and each kind
of check, how many endpoint slacks start at scan_en, the worst of them and the worst of all endpoints. It reads
only what sign-off wrote, and fails on a file with no slack rows.

    python3 scripts/scan_en_paths.py build/signoff/full/timing/shift/{SS,FF}/sta.tsv
"""
import collections
import sys


def main(paths):
    if not paths:
        raise SystemExit("scan_en_paths: name one or more sta.tsv files")
    for path in paths:
        starting = collections.defaultdict(list)
        every = collections.defaultdict(list)
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack":
                    continue
                if len(fields) < 7:
                    raise SystemExit(f"scan_en_paths: {path}:{number}: a slack row with {len(fields)} fields")
                kind, slack, endpoint, startpoint = fields[2], float(fields[4]), fields[5], fields[6]
                every[kind].append(slack)
                if startpoint == "scan_en" or startpoint.startswith("scan_en/"):
                    starting[kind].append((slack, endpoint))
        if not every:
            raise SystemExit(f"scan_en_paths: {path} holds no slack rows")
        print(path)
        for kind in sorted(every):
            rows = starting.get(kind, [])
            text = f"  {kind}: {len(rows)} of {len(every[kind])} endpoints from scan_en"
            if rows:
                worst = min(rows)
                text += f", worst {worst[0] * 1000:.1f} ps at {worst[1]}"
            text += f"; worst of all {min(every[kind]) * 1000:.1f} ps"
            print(text)


if __name__ == "__main__":
    main(sys.argv[1:])
