#!/usr/bin/env python3
"""Quarter-wave phasor table

Prints the case items of quarter_sine() in rtl/phasor_rom.sv: round(32767 sin(2 pi m / 512)) for m = 0 to 128,
rounded half away from zero. With --check it compares them with the file instead and fails on a difference.
"""

import argparse
import math
import re
import sys


def round_half_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


def quarter_table():
    return [round_half_away(32767 * math.sin(2 * math.pi * m / 512)) for m in range(129)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", metavar="SV", help="compare with the table in this file")
    arguments = parser.parse_args()
    table = quarter_table()

    # Confirm the quarter wave rebuilds every phasor of bins -1 and +1
    for n in range(512):
        quadrant, offset = (n >> 7) & 3, n & 127
        magnitude = table[offset] if quadrant in (0, 2) else table[128 - offset]
        sine = -magnitude if quadrant >= 2 else magnitude
        assert sine == round_half_away(32767 * math.sin(2 * math.pi * n / 512)), n

    lines = [f"            8'd{m:<3}: magnitude = 15'd{value};" for m, value in enumerate(table)]
    if not arguments.check:
        print("\n".join(lines))
        return 0

    print(f"phasor table: checking {arguments.check}")
    found = {}
    with open(arguments.check) as source:
        for line in source:
            match = re.match(r"\s*8'd(\d+)\s*:\s*magnitude = 15'd(\d+);", line)
            if match:
                found[int(match.group(1))] = int(match.group(2))
    misses = [m for m in range(129) if found.get(m) != table[m]]
    print(f"phasor table: {129 - len(misses)} of 129 entries match")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
