#!/usr/bin/env python3
# Rate mux without synchronizers

import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()

    # Keep the module's ports and replace its body with a plain select
    header = re.search(r"module\s+fhr_clock_mux_rate\b.*?\);", text, flags=re.S)
    if header is None or "select_slow" not in header.group(0):
        print(f"unsynchronized-mux: no fhr_clock_mux_rate ports found in {source}")
        return 1
    body = (
        "\n\n  logic unused_reset;\n\n"
        "  assign unused_reset = rst_n;\n"
        "  assign clk_out = select_slow ? clk_slow : clk_fast;\n"
        "  assign restart = 1'b0;\n\n"
        "endmodule\n"
    )
    with open(target, "w") as handle:
        handle.write("// Rate clock mux without synchronizers\n\n" + header.group(0) + body)
    print(f"unsynchronized-mux: wrote {target}, select drives the output directly")
    return 0


if __name__ == "__main__":
    sys.exit(main())
