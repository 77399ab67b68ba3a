#!/usr/bin/env python3
# Hand-off view check

import argparse
import hashlib
import os
import re
import subprocess
import sys

CORNERS = ("slow", "typical", "fast")
MODES = ("func25", "func10", "shift")
# Each mode is written for both grades, with core_clk's period in ps
GRADES = {"": 1176.0, "_1ghz": 1000.0}
CORNER_VOLTS = {"slow": 0.63, "typical": 0.7, "fast": 0.77}
SIZE_TOLERANCE_UM = 0.001


class Views:
    def __init__(self, folder, level):
        self.folder = folder
        self.level = level
        self.faults = []

    def path(self, name):
        return os.path.join(self.folder, name)

    def fault(self, text):
        self.faults.append(text)
        print(f"handoff: {self.level}: FAIL {text}")

    def note(self, text):
        print(f"handoff: {self.level}: {text}")


def expand_bus(name, msb, lsb):
    low, high = sorted((msb, lsb))
    return [f"{name}[{index}]" for index in range(low, high + 1)]


def read_text(views, name):
    path = views.path(name)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        views.fault(f"{name} is missing or empty")
        return None
    with open(path, errors="replace") as handle:
        return handle.read()


# LEF: macro name, size and pins
def check_lef(views):
    text = read_text(views, f"{views.level}.lef")
    if text is None:
        return None, set()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M)
    if not macro or macro.group(1) != views.level:
        views.fault("the LEF has no macro of the level's name")
        return None, set()
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        views.fault("the LEF macro has no SIZE")
        return None, set()
    signals, supplies = set(), set()
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.S | re.M):
        use = re.search(r"USE\s+(\w+)", pin)
        if not re.search(r"^\s*(RECT|POLYGON)\b", pin, re.M):
            views.fault(f"LEF pin {name} has no shape")
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies.add(name)
        else:
            signals.add(name)
    if supplies != {"VDD", "VSS"}:
        views.fault(f"LEF supply pins are {sorted(supplies)}, expected VDD and VSS")
    outline = (float(size.group(1)), float(size.group(2)))
    views.note(f"LEF {outline[0]:.3f} x {outline[1]:.3f} um, {len(signals)} signal pins")
    return outline, signals


# Liberty: one cell of the level's name at each corner, with the LEF's pins
def check_liberty(views, signals):
    digests = {}
    for corner in CORNERS:
        name = f"{views.level}_{corner}.lib"
        text = read_text(views, name)
        if text is None:
            continue
        digests[corner] = hashlib.sha256(text.encode()).hexdigest()
        library = re.search(r"^library\s*\(\s*\"?([\w.]+)\"?\s*\)", text, re.M)
        if not library or library.group(1) != f"{views.level}_{corner}":
            views.fault(f"{name} is not the library {views.level}_{corner}")
        volts = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
        if not volts or abs(float(volts.group(1)) - CORNER_VOLTS[corner]) > 1e-6:
            views.fault(f"{name} has nominal voltage {volts.group(1) if volts else 'none'}, "
                        f"expected {CORNER_VOLTS[corner]} V")
        cell = re.search(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)
        if not cell or cell.group(1) != views.level:
            views.fault(f"{name} has no cell {views.level}")
            continue
        pins = set(re.findall(r"\bpin\s*\(\s*\"([^\"]+)\"\s*\)", text[cell.end():]))
        arcs = len(re.findall(r"\btiming_type\s*:", text[cell.end():]))
        if pins != signals:
            views.fault(f"{name} pins differ from the LEF: only in Liberty "
                        f"{sorted(pins - signals)[:5]}, only in LEF {sorted(signals - pins)[:5]}")
        if arcs == 0:
            views.fault(f"{name} has no timing arcs")
        views.note(f"{name}: {len(pins)} pins, {arcs} timing groups")
    if len(set(digests.values())) != len(digests):
        views.fault("two corners' Liberty files are equal")


# Netlist: the module of the level with the LEF's pins as ports
def check_netlist(views, signals):
    text = read_text(views, f"{views.level}.v")
    if text is None:
        return
    module = re.search(rf"^module\s+{views.level}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        views.fault(f"the netlist has no module {views.level}")
        return
    ports = set()
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", module.group(2), re.M):
        for name in (item.strip() for item in names.split(",")):
            if msb:
                ports.update(expand_bus(name, int(msb), int(lsb)))
            else:
                ports.add(name)
    ports -= {"VDD", "VSS"}
    if ports != signals:
        views.fault(f"netlist ports differ from the LEF: only in netlist {sorted(ports - signals)[:5]}, "
                    f"only in LEF {sorted(signals - ports)[:5]}")
    cells = len(re.findall(r"^\s*\w+_ASAP7_75t_\w+\s", module.group(2), re.M))
    views.note(f"netlist: {len(ports)} ports, {cells} cell instances, fill included")


# SPEF: one file a corner, naming the level and its ports
def check_spef(views, signals):
    for corner in CORNERS:
        name = f"{views.level}_{corner}.spef"
        path = views.path(name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            views.fault(f"{name} is missing or empty")
            continue
        ports = set()
        design = None
        nets = 0
        with open(path, errors="replace") as handle:
            section = None
            for line in handle:
                if line.startswith("*DESIGN "):
                    design = line.split('"')[1] if '"' in line else line.split()[1]
                elif line.startswith("*PORTS"):
                    section = "ports"
                elif line.startswith("*D_NET"):
                    section = "nets"
                    nets += 1
                elif line.startswith("*") and not line.startswith("*PORTS") and section == "ports":
                    section = None
                elif section == "ports" and line.strip():
                    ports.add(line.split()[0].replace("\\", ""))
        if design != views.level:
            views.fault(f"{name} names design {design}")
        missing = signals - ports
        if missing:
            views.fault(f"{name} lacks {len(missing)} ports, {sorted(missing)[:5]}")
        views.note(f"{name}: {nets} nets")


# SDC: one file a mode and grade, with the level's clocks and port budgets
def check_sdc(views):
    for suffix, period in GRADES.items():
        texts = {}
        for mode in MODES:
            name = f"{views.level}_{mode}{suffix}.sdc"
            text = read_text(views, name)
            if text is None:
                continue
            texts[mode] = text
            if not re.search(rf"^current_design\s+{views.level}\b", text, re.M):
                views.fault(f"{name} is not written for {views.level}")
            clocks = re.findall(r"^create_clock\s.*-name\s+core_clk\s.*$", text, re.M)
            if not clocks:
                views.fault(f"{name} has no core_clk")
            else:
                found = re.search(r"-period\s+([0-9.]+)", clocks[0])
                if not found:
                    views.fault(f"{name}: core_clk has no period")
                elif abs(float(found.group(1)) - period) > 0.05:
                    views.fault(f"{name}: core_clk period {found.group(1)} ps, the grade's is {period:.1f}")
            if re.search(r"\bat_mean_arrival\b|^\s*source\s", text, re.M):
                views.fault(f"{name} still calls a procedure or sources a file")
            delays = len(re.findall(r"^set_(input|output)_delay\b", text, re.M))
            if delays == 0:
                views.fault(f"{name} has no port budgets")
            views.note(f"{name}: {delays} port delays")
        if "shift" in texts and "func25" in texts and texts["shift"] == texts["func25"]:
            views.fault(f"shift{suffix} and func25{suffix} constraints are equal")


# GDS: one top cell of the level's name on the LEF's outline
def check_gds(views, outline):
    path = views.path(f"{views.level}.gds")
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        views.fault(f"{views.level}.gds is missing or empty")
        return
    python = os.environ.get("PYTHON_EXE") or "python3"
    probe = ("import klayout.db as db, sys\n"
             "layout = db.Layout(); layout.read(sys.argv[1])\n"
             "for cell in layout.top_cells():\n"
             "    box = cell.dbbox()\n"
             "    print(cell.name, box.left, box.bottom, box.right, box.top)\n")
    result = subprocess.run([python, "-c", probe, path], capture_output=True, text=True)
    if result.returncode != 0:
        views.fault(f"the GDS cannot be read: {result.stderr.strip()[-200:]}")
        return
    tops = [line.split() for line in result.stdout.splitlines() if line.strip()]
    if len(tops) != 1 or tops[0][0] != views.level:
        views.fault(f"GDS top cells are {[top[0] for top in tops]}, expected {views.level} alone")
        return
    left, bottom, right, top = map(float, tops[0][1:])
    views.note(f"GDS {views.level}: {right - left:.3f} x {top - bottom:.3f} um")
    if outline and (abs(left) > SIZE_TOLERANCE_UM or abs(bottom) > SIZE_TOLERANCE_UM
                    or abs(right - left - outline[0]) > SIZE_TOLERANCE_UM
                    or abs(top - bottom - outline[1]) > SIZE_TOLERANCE_UM):
        views.fault(f"GDS extent ({left}, {bottom}, {right}, {top}) is not the LEF outline {outline}")


# The partition abstract must be the one the top was closed with
def check_abstract(views, closed_with):
    for name in ["fhr_port.lef"] + [f"fhr_port_{corner}.lib" for corner in CORNERS]:
        shipped, used = views.path(name), os.path.join(closed_with, name)
        if not os.path.isfile(used):
            views.fault(f"the top's view {used} is missing")
            continue
        if not os.path.isfile(shipped):
            continue
        with open(shipped, "rb") as first, open(used, "rb") as second:
            if first.read() != second.read():
                views.fault(f"{name} differs from the view the top was closed with")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="hand-off folder of one level")
    parser.add_argument("--level", required=True, choices=("fhr_port", "fhr_top"))
    parser.add_argument("--closed-with", help="the top's partition views, for the partition")
    args = parser.parse_args()

    views = Views(args.folder, args.level)
    outline, signals = check_lef(views)
    check_liberty(views, signals)
    check_netlist(views, signals)
    check_spef(views, signals)
    check_sdc(views)
    check_gds(views, outline)
    if args.closed_with:
        check_abstract(views, args.closed_with)

    if views.faults:
        print(f"handoff: {args.level}: FAIL, {len(views.faults)} faults")
        return 1
    print(f"handoff: {args.level}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
