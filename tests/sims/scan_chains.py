#!/usr/bin/env python3
# Scan chain tracer for gate-level netlists

import argparse
import json
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBdhHoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]|\S")

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
PLAIN_FLOP = re.compile(r"^DFF")
CLOCK_GATE = re.compile(r"^ICG")
TEST_MUX = re.compile(r"^AO22")


def say(text):
    print(f"scan-chains: {text}", flush=True)


def tokens_of(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return TOKEN.findall(text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.at = 0

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.at]
        if expected is not None and token != expected:
            context = " ".join(self.tokens[max(0, self.at - 8):self.at + 4])
            raise SyntaxError(f"expected '{expected}', found '{token}' near: {context}")
        self.at += 1
        return token

    def range_(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            self.take()
            width, value = token.split("'")
            value = value.lstrip("sS")
            digits = value[1:].replace("_", "")
            base = {"b": 2, "d": 10, "h": 16, "o": 8}[value[0].lower()]
            number = int(digits, base) if not re.search(r"[xXzZ]", digits) else None
            count = int(width)
            return [f"1'b{(number >> index) & 1}" if number is not None else "1'bx"
                    for index in range(count - 1, -1, -1)]
        name = plain(self.take())
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def module(self):
        self.take("module")
        module = Module(plain(self.take()))
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.port_order.append(plain(token))
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                span = self.range_() if self.peek() == "[" else None
                while True:
                    name = plain(self.take())
                    if span:
                        module.ranges[name] = span
                    if token != "wire":
                        module.direction[name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns += list(zip(left, right))
            else:
                cell = token
                if self.peek() == "#":
                    depth = 0
                    self.take("#")
                    while True:
                        part = self.take()
                        depth += part == "("
                        depth -= part == ")"
                        if depth == 0:
                            break
                instance = plain(self.take())
                pins = {}
                self.take("(")
                while self.peek() != ")":
                    if self.take() == ",":
                        continue
                    pin = plain(self.take())
                    self.take("(")
                    pins[pin] = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances[instance] = (cell, pins)


def read_netlists(paths):
    modules = {}
    for path in paths:
        say(f"reading {path}")
        parser = Parser(tokens_of(path))
        while parser.peek() is not None:
            module = parser.module()
            modules[module.name] = module
    return modules


def read_cell_pins(paths):
    pins = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for found in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, flags=re.S):
            directions = pins.setdefault(found.group(1), {})
            for declared in re.finditer(r"\b(input|output)\b([^;)]*)", found.group(2)):
                names = re.sub(r"\[[^\]]*\]|\b(logic|wire|reg)\b", " ", declared.group(2))
                for name in re.split(r"[\s,]+", names.strip()):
                    if name:
                        directions[name] = declared.group(1)
    return pins


class Design:
    def __init__(self, modules, cell_pins, top):
        self.modules = modules
        self.cell_pins = cell_pins
        self.top = top
        self.drivers = {}
        for module in modules.values():
            self.drivers[module.name] = self.index_drivers(module)

    def cell_direction(self, cell, pin):
        base = re.sub(r"_ASAP7_75t_[A-Z]+$", "_ASAP7_75t_R", cell)
        if base not in self.cell_pins:
            raise KeyError(f"no model of cell {cell}")
        return self.cell_pins[base].get(pin)

    def index_drivers(self, module):
        drivers = {}
        for name, direction in module.direction.items():
            if direction == "input":
                for bit in module.bits(name):
                    drivers[bit] = ("port", bit)
        for left, right in module.assigns:
            drivers[left] = ("assign", right)
        for instance, (cell, pins) in module.instances.items():
            child = self.modules.get(cell)
            for pin, bits in pins.items():
                if child is not None:
                    if child.direction.get(pin) != "output":
                        continue
                    inner = child.bits(pin)
                    for net, inner_bit in zip(bits, inner):
                        drivers[net] = ("child", instance, inner_bit)
                elif self.cell_direction(cell, pin) == "output":
                    for net in bits:
                        drivers[net] = ("cell", instance, pin)
        return drivers

    def scan_flops(self, module_name, path=()):
        module = self.modules[module_name]
        for instance, (cell, _) in module.instances.items():
            if cell in self.modules:
                yield from self.scan_flops(cell, path + (instance,))
            elif SCAN_FLOP.match(cell):
                yield path + (instance,)

    def module_at(self, path):
        name = self.top
        for instance in path:
            name = self.modules[name].instances[instance][0]
        return self.modules[name]

    def step_back(self, path, net):
        """Follow a net to its driver, across the hierarchy"""
        while True:
            module = self.module_at(path)
            driver = self.drivers[module.name].get(net)
            if driver is None:
                return ("open", path, net)
            if driver[0] == "assign":
                net = driver[1]
                if net.startswith("1'b"):
                    return ("constant", path, net)
                continue
            if driver[0] == "child":
                path = path + (driver[1],)
                net = driver[2]
                continue
            if driver[0] == "port":
                if not path:
                    return ("top_port", path, net)
                parent = self.module_at(path[:-1])
                name = net.split("[")[0]
                bits = parent.instances[path[-1]][1].get(name, [])
                inner = module.bits(name)
                if net not in inner or not bits:
                    return ("open", path, net)
                net = bits[inner.index(net)]
                path = path[:-1]
                if net.startswith("1'b"):
                    return ("constant", path, net)
                continue
            instance, pin = driver[1], driver[2]
            return ("cell", path, instance, pin)

    def trace_chain(self, scan_out):
        """Walk back from a scan output to its scan input"""
        path, net = (), scan_out
        flops = []
        inversions = 0
        seen = set()
        while True:
            found = self.step_back(path, net)
            if found[0] == "top_port":
                return flops, inversions, found[2], None
            if found[0] in ("open", "constant"):
                where = "/".join(found[1] + (found[2],))
                problem = "undriven" if found[0] == "open" else f"tied to {found[2]}"
                return flops, inversions, None, f"net {where} is {problem}"
            _, path, instance, pin = found
            cell, pins = self.module_at(path).instances[instance]
            name = "/".join(path + (instance,))
            if BUFFER.match(cell):
                net = pins["A"][0]
            elif INVERTER.match(cell):
                inversions += 1
                net = pins["A"][0]
            elif SCAN_FLOP.match(cell) and pin == "QN":
                key = path + (instance,)
                if key in seen:
                    return flops, inversions, None, f"loop at {name}"
                seen.add(key)
                flops.append(key)
                inversions += 1
                if not pins.get("SI"):
                    return flops, inversions, None, f"{name} has no scan input"
                net = pins["SI"][0]
                if net.startswith("1'b"):
                    return flops, inversions, None, f"{name} scan input tied to {net}"
            elif cell.startswith("TIE"):
                return flops, inversions, None, f"tied off by {cell} {name}"
            else:
                return flops, inversions, None, f"reached {cell} {name} pin {pin}"

    def clock_root(self, flop):
        """Find the test mux or port that clocks a flop"""
        path, instance = flop[:-1], flop[-1]
        net = self.module_at(path).instances[instance][1]["CLK"][0]
        for _ in range(64):
            found = self.step_back(path, net)
            if found[0] != "cell":
                return "/".join(found[1] + (found[2],))
            _, path, instance, pin = found
            cell, pins = self.module_at(path).instances[instance]
            if TEST_MUX.match(cell):
                return "/".join(path + (instance,))
            if CLOCK_GATE.match(cell):
                net = pins["CLK"][0]
            elif BUFFER.match(cell) or INVERTER.match(cell):
                net = pins["A"][0]
            else:
                return "/".join(path + (instance,))
        return "too deep"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--out", required=True, help="folder for chains.json and chains.svh")
    parser.add_argument("--netlists", nargs="+", required=True)
    options = parser.parse_args()

    modules = read_netlists(options.netlists)
    if options.top not in modules:
        say(f"FAIL: no module {options.top}")
        return 1
    design = Design(modules, read_cell_pins(options.models), options.top)
    top = modules[options.top]
    outputs = top.bits("scan_out")
    inputs = top.bits("scan_in")
    all_flops = set(design.scan_flops(options.top))
    say(f"{len(all_flops)} scan flops, {len(outputs)} scan outputs")
    for module in modules.values():
        plain_flops = sum(1 for cell, _ in module.instances.values() if PLAIN_FLOP.match(cell))
        say(f"{module.name}: {plain_flops} flops without a scan input")

    # Trace every chain back from its output
    chains = []
    problems = []
    on_chain = {}
    for index, scan_out in enumerate(reversed(outputs)):
        flops, inversions, start, problem = design.trace_chain(scan_out)
        flops.reverse()
        expected = f"scan_in[{index}]"
        if problem is None and start != expected:
            problem = f"starts at {start}, not {expected}"
        if problem is None and not flops:
            problem = "holds no scan flop"
        roots = sorted({design.clock_root(flop) for flop in flops})
        if problem is None and len(roots) != 1:
            problem = f"mixes clock roots {', '.join(roots)}"
        for flop in flops:
            if flop in on_chain:
                problem = problem or f"shares {'/'.join(flop)} with chain {on_chain[flop]}"
            on_chain[flop] = index
        places = sorted({"/".join(flop[:-1]) or options.top for flop in flops})
        chain = {
            "index": index,
            "length": len(flops),
            "inverters": inversions - len(flops),
            "inverts": inversions % 2,
            "root": roots[0] if len(roots) == 1 else "",
            "level": ",".join(places),
            "first": "/".join(flops[0]) if flops else "",
            "last": "/".join(flops[-1]) if flops else "",
            "problem": problem or "",
        }
        chains.append(chain)
        if problem:
            problems.append(f"chain {index}: {problem}")
            say(f"chain {index}: BROKEN after {len(flops)} flops: {problem}")
        else:
            say(f"chain {index}: {len(flops)} flops in {chain['level']} clocked through {chain['root']}, "
                f"{inversions - len(flops)} inverters, scan_out[{index}] {'inverted' if inversions % 2 else 'true'}")

    # Every scan flop belongs to exactly one chain
    stray = sorted(all_flops - set(on_chain))
    if stray:
        problems.append(f"{len(stray)} scan flops on no chain, such as {'/'.join(stray[0])}")
        say(f"{len(stray)} scan flops on no chain, such as {'/'.join(stray[0])}")
    if len(inputs) != len(outputs):
        problems.append("scan_in and scan_out differ in width")

    os.makedirs(options.out, exist_ok=True)
    with open(os.path.join(options.out, "chains.json"), "w") as handle:
        json.dump({"top": options.top, "chains": chains, "problems": problems}, handle, indent=1)
    count = len(chains)
    traced = [0 if chain["problem"] else 1 for chain in chains]
    with open(os.path.join(options.out, "chains.svh"), "w") as handle:
        handle.write(f"localparam int CHAINS = {count};\n")
        handle.write("localparam int CHAIN_LENGTH [CHAINS] = '{%s};\n"
                     % ", ".join(str(chain["length"]) for chain in chains))
        handle.write("localparam bit CHAIN_INVERTS [CHAINS] = '{%s};\n"
                     % ", ".join(str(chain["inverts"]) for chain in chains))
        handle.write("localparam bit CHAIN_TRACED [CHAINS] = '{%s};\n"
                     % ", ".join(str(flag) for flag in traced))
        notes = [chain["problem"].replace("\\", "/").replace('"', "'") for chain in chains]
        handle.write("localparam string CHAIN_PROBLEM [CHAINS] = '{%s};\n"
                     % ", ".join(f'"{note}"' for note in notes))
    say(f"wrote {options.out}/chains.svh")
    if problems:
        say(f"FAIL: {len(problems)} problems in the chains")
        return 1
    say(f"PASS: {count} chains, {len(all_flops)} scan flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
