#!/usr/bin/env python3
# Copy of a LEF without one pin

import re
import sys


def main():
    if len(sys.argv) != 4:
        print("usage: drop_lef_pin.py IN.lef PIN OUT.lef")
        return 2
    source, pin, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    pattern = re.compile(rf"^\s*PIN\s+{re.escape(pin)}\s*$.*?^\s*END\s+{re.escape(pin)}\s*$\n", re.S | re.M)
    text, count = pattern.subn("", text)
    if count != 1:
        print(f"drop_lef_pin: {pin} found {count} times in {source}")
        return 1
    with open(target, "w") as handle:
        handle.write(text)
    print(f"drop_lef_pin: wrote {target} without {pin}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
