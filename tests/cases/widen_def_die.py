#!/usr/bin/env python3
# Planted fault: a copy of a DEF with its die widened to the east

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--east", type=float, required=True, help="um added to the die's east edge")
    arguments = parser.parse_args()

    print(f"widen_def_die: {arguments.def_file}, die {arguments.east:g} um wider to the east", flush=True)
    units = None
    widened = None
    with open(arguments.def_file) as source, open(arguments.out, "w") as out:
        for line in source:
            words = line.split()

            # Read the database units before the die
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])

            # Move the die's east edge
            elif words[:1] == ["DIEAREA"] and widened is None:
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                if units is None or len(values) != 4:
                    print(f"widen_def_die: no UNITS before a rectangular DIEAREA: {line.strip()}", flush=True)
                    return 1
                west, south, east, north = values
                east += round(arguments.east * units)
                widened = f"DIEAREA ( {west} {south} ) ( {east} {north} ) ;\n"
                line = widened
            out.write(line)

    if widened is None:
        print(f"widen_def_die: no DIEAREA in {arguments.def_file}", flush=True)
        return 1
    print(f"widen_def_die: wrote {arguments.out} with {widened.strip()}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
