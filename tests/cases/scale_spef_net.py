#!/usr/bin/env python3
# Planted fault: one net of a SPEF file with its wires made longer

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pin", required=True, help="instance:pin on the net, as in the netlist")
    parser.add_argument("--factor", type=float, required=True)
    arguments = parser.parse_args()
    instance, pin = arguments.pin.rsplit(":", 1)

    print(f"scale_spef_net: {arguments.spef}, net at {arguments.pin}, wires x{arguments.factor:g}", flush=True)
    with open(arguments.spef) as source:
        lines = source.readlines()

    # Find the instance in the name map
    names = {}
    in_map = False
    for line in lines:
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and line.startswith("*") and len(line.split()) == 2:
            index, name = line.split()
            names[name.replace("\\", "")] = index
        elif in_map and line.strip():
            break
    terminal = f"{names.get(instance, instance)}:{pin}"

    # Scale the net that reaches the pin
    start = None
    scaled = None
    for number, line in enumerate(lines):
        words = line.split()
        if line.startswith("*D_NET"):
            start = number
        elif start is not None and words[:2] == ["*I", terminal]:
            scaled = start
            break
    if scaled is None:
        print(f"scale_spef_net: no net reaches {arguments.pin}", flush=True)
        return 1
    words = lines[scaled].split()
    words[2] = f"{float(words[2]) * arguments.factor:g}"
    lines[scaled] = " ".join(words) + "\n"
    section = None
    for number in range(scaled + 1, len(lines)):
        words = lines[number].split()
        if not words:
            continue
        if words[0] in ("*CONN", "*CAP", "*RES", "*INDUC"):
            section = words[0]
        elif words[0] == "*END":
            break
        elif section in ("*CAP", "*RES"):
            words[-1] = f"{float(words[-1]) * arguments.factor:g}"
            lines[number] = " ".join(words) + "\n"

    with open(arguments.out, "w") as out:
        out.writelines(lines)
    print(f"scale_spef_net: wrote {arguments.out} with net {lines[scaled].split()[1]} scaled", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
