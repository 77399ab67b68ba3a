#!/usr/bin/env python3
# RTL copy with one register out of reset

import re
import sys


def main():
    source, register, target = sys.argv[1], sys.argv[2], sys.argv[3]
    with open(source) as handle:
        lines = handle.readlines()

    # Find the register's assignment inside a reset branch
    depth = 0
    in_reset = False
    found = []
    for number, line in enumerate(lines):
        if re.match(r"\s*if \(!\w*rst_n\) begin", line):
            in_reset = True
            depth = 0
        if in_reset:
            if re.match(rf"\s*{re.escape(register)}\s*<=", line):
                found.append(number)
            for word in re.findall(r"\b(begin|end)\b", line):
                depth += 1 if word == "begin" else -1
                if depth == 0:
                    in_reset = False
                    break
    if len(found) != 1:
        print(f"unreset-register: {len(found)} reset assignments of {register} in {source}, expected 1")
        return 1

    del lines[found[0]]
    with open(target, "w") as handle:
        handle.writelines(lines)
    print(f"unreset-register: wrote {target} without the reset of {register} (line {found[0] + 1})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
