#!/usr/bin/env python3
# Netlist copy with one scan link cut or swapped

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "sims"))

import scan_chains  # noqa: E402


def say(text):
    print(f"scan-link-fault: {text}", flush=True)


def instance_span(text, name):
    """Character span of one instance statement, found by its name"""
    pattern = (r"\\" + re.escape(name) + r"\s") if re.search(r"[^A-Za-z0-9_]", name) else (r"\b" + re.escape(name) + r"\b")
    found = list(re.finditer(pattern + r"\s*\(", text))
    if len(found) != 1:
        raise ValueError(f"instance {name} found {len(found)} times")
    start = found[0].start()
    return start, text.index(";", start) + 1


def pin_span(text, span, pin):
    start, stop = span
    found = re.compile(r"\." + re.escape(pin) + r"\s*\(").search(text, start, stop)
    if found is None:
        raise ValueError(f"no pin {pin}")
    depth = 0
    for index in range(found.end() - 1, stop):
        depth += {"(": 1, ")": -1}.get(text[index], 0)
        if depth == 0:
            return found.end(), index
    raise ValueError(f"pin {pin} is not closed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", choices=["cut", "swap", "swap-pins"], required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--target", required=True, help="netlist to copy and change")
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--instance", help="instance whose bus pins are swapped")
    parser.add_argument("--pin", default="scan_in")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    with open(options.target) as handle:
        text = handle.read()

    if options.mode == "swap-pins":
        # Exchange the two bits that drive a bus pin of one instance
        span = instance_span(text, options.instance)
        start, stop = pin_span(text, span, options.pin)
        bits = [bit.strip() for bit in text[start:stop].strip().strip("{}").split(",")]
        if len(bits) != 2:
            say(f"FAIL: {options.instance}.{options.pin} has {len(bits)} bits, expected 2")
            return 1
        text = text[:start] + "{" + bits[1] + ",\n    " + bits[0] + "}" + text[stop:]
        say(f"swapped the links into {options.instance}.{options.pin}: {bits[0]} and {bits[1]}")
    else:
        # Pick links in the middle of a traced chain
        modules = scan_chains.read_netlists(options.netlists)
        design = scan_chains.Design(modules, scan_chains.read_cell_pins(options.models), options.top)
        scan_out = list(reversed(modules[options.top].bits("scan_out")))[options.chain]
        flops, _, _, problem = design.trace_chain(scan_out)
        if problem or len(flops) < 4:
            say(f"FAIL: chain {options.chain} cannot be traced: {problem}")
            return 1
        flops.reverse()
        middle = len(flops) // 2
        first = flops[middle][-1]
        span = instance_span(text, first)
        start, stop = pin_span(text, span, "SI")
        if options.mode == "cut":
            text = text[:start] + text[stop:]
            say(f"cut the scan input of {first}, flop {middle + 1} of {len(flops)} in chain {options.chain}")
        else:
            second = flops[middle + 1][-1]
            first_net = text[start:stop]
            other = pin_span(text, instance_span(text, second), "SI")
            second_net = text[other[0]:other[1]]
            for (begin, end), net in sorted([((start, stop), second_net), (other, first_net)], reverse=True):
                text = text[:begin] + net + text[end:]
            say(f"swapped the scan inputs of {first} and {second}, flops {middle + 1} and {middle + 2} "
                f"of {len(flops)} in chain {options.chain}")

    with open(options.out, "w") as handle:
        handle.write(text)
    say(f"wrote {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
