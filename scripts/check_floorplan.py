#!/usr/bin/env python3
# Floorplan and scan checks of a placed partition

import argparse
import fnmatch
import re
import subprocess
import sys


class ParseError(Exception):
    pass


def tcl_list(text):
    """Split a Tcl list into its elements, keeping nested lists as text."""
    items = []
    position = 0
    while position < len(text):
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            break
        if text[position] == "{":
            depth = 1
            start = position + 1
            position += 1
            while depth:
                if position >= len(text):
                    raise ParseError(f"open brace in list: {text[:60]}")
                if text[position] == "{":
                    depth += 1
                elif text[position] == "}":
                    depth -= 1
                position += 1
            items.append(text[start:position - 1])
        else:
            start = position
            while position < len(text) and not text[position].isspace():
                position += 1
            items.append(text[start:position].replace("\\", ""))
    return items


def read_settings(path):
    """Evaluate the flow's settings in tclsh and return its variables."""
    script = (
        f"source {{{path}}}\n"
        "foreach name [lsort [info vars]] {\n"
        "  if {[array exists $name] || $name in {argv argv0 argc env tcl_interactive"
        " tcl_library tcl_patchLevel tcl_version auto_path errorCode errorInfo tcl_pkgPath"
        " tcl_platform}} continue\n"
        "  puts [list $name [string map [list \\n { }] [set $name]]]\n"
        "}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        raise ParseError(f"settings {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, value = tcl_list(line)
        settings[name] = value
    return settings


def read_lef(paths):
    """Return the size and class of each macro and the direction of its pins."""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"class": "", "size": (0.0, 0.0), "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = ""
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def def_statements(lines, start, section):
    """Collect the statements of one section, from '- ' to ';'."""
    statements = []
    current = None
    for number in range(start, len(lines)):
        line = lines[number].strip()
        if line.startswith(f"END {section}"):
            if current is not None:
                raise ParseError(f"{section}: statement without ';' before END")
            return statements, number
        if not line:
            continue
        if current is None:
            if not line.startswith("- "):
                raise ParseError(f"{section}: line {number + 1} does not start a statement: {line[:60]}")
            current = line
        else:
            current += " " + line
        if current.endswith(";"):
            statements.append(current[2:-1].strip())
            current = None
    raise ParseError(f"{section}: no END {section}")


def read_def(path):
    """Read the parts of a DEF that the checks need."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    known_sections = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS",
                      "BLOCKAGES", "SPECIALNETS", "SCANCHAINS", "FILLS", "STYLES", "GCELLGRID"}
    design = {"units": None, "die": None, "rows": [], "components": {}, "pins": {},
              "nets": {}, "special_layers": set()}
    number = 0
    while number < len(lines):
        line = lines[number].strip()
        words = line.split()
        if not words or line.startswith("#"):
            number += 1
            continue
        keyword = words[0]
        if keyword in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "TRACKS",
                       "GCELLGRID", "HISTORY"):
            number += 1
        elif keyword == "UNITS":
            design["units"] = int(words[3])
            number += 1
        elif keyword == "DIEAREA":
            values = [int(value) for value in re.findall(r"-?\d+", line)]
            if len(values) != 4:
                raise ParseError(f"DIEAREA is no rectangle: {line}")
            design["die"] = values
            number += 1
        elif keyword == "ROW":
            if len(words) < 12 or words[6] != "DO" or words[10] != "STEP":
                raise ParseError(f"ROW is not of the form ROW name site x y orient DO n BY 1 STEP dx dy: {line}")
            design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            number += 1
        elif keyword == "COMPONENTS":
            statements, number = def_statements(lines, number + 1, "COMPONENTS")
            for statement in statements:
                match = re.match(r"(\S+)\s+(\S+)(.*)", statement)
                if not match:
                    raise ParseError(f"COMPONENTS: {statement[:60]}")
                name, master, rest = match.groups()
                place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
                design["components"][name] = {
                    "master": master,
                    "status": place.group(1) if place else "UNPLACED",
                    "location": (int(place.group(2)), int(place.group(3))) if place else None,
                }
            number += 1
        elif keyword == "PINS":
            statements, number = def_statements(lines, number + 1, "PINS")
            for statement in statements:
                name = statement.split()[0]
                layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
                place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
                use = re.search(r"\+\s+USE\s+(\S+)", statement)
                direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
                design["pins"][name] = {
                    "layer": layer.group(1) if layer else None,
                    "location": (int(place.group(2)), int(place.group(3))) if place else None,
                    "use": use.group(1) if use else "SIGNAL",
                    "direction": direction.group(1) if direction else None,
                }
            number += 1
        elif keyword == "NETS":
            statements, number = def_statements(lines, number + 1, "NETS")
            for statement in statements:
                name = statement.split()[0]
                body = statement.split("+")[0]
                terminals = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
                design["nets"][name] = terminals
            number += 1
        elif keyword == "SPECIALNETS":
            statements, number = def_statements(lines, number + 1, "SPECIALNETS")
            for statement in statements:
                for layer in re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD\s+\S+)\s+(M\d+)", statement):
                    design["special_layers"].add(layer)
            number += 1
        elif keyword in known_sections:
            end = next((index for index in range(number + 1, len(lines))
                        if lines[index].strip().startswith(f"END {keyword}")), None)
            if end is None:
                raise ParseError(f"{keyword}: no END {keyword}")
            number = end + 1
        elif keyword == "END" and len(words) > 1 and words[1] == "DESIGN":
            break
        else:
            raise ParseError(f"line {number + 1}: unknown statement {line[:60]}")
    for part in ("units", "die"):
        if design[part] is None:
            raise ParseError(f"no {part.upper()} statement")
    if not design["rows"] or not design["components"] or not design["pins"] or not design["nets"]:
        raise ParseError("ROW, COMPONENTS, PINS or NETS is missing")
    return design


class Checks:
    def __init__(self):
        self.failed = 0

    def report(self, name, passed, detail):
        print(f"check_floorplan: {'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        if not passed:
            self.failed += 1


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    return int(match.group(1)) if match else None


def pin_edge(location, die):
    x, y = location
    distances = {"bottom": y - die[1], "top": die[3] - y, "left": x - die[0], "right": die[2] - x}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    arguments = parser.parse_args()

    print(f"check_floorplan: reading {arguments.settings}", flush=True)
    try:
        settings = read_settings(arguments.settings)
        lefs = [settings["tech_lef"]] + tcl_list(settings["cell_lefs"])
        print(f"check_floorplan: reading {len(lefs)} LEF files", flush=True)
        macros = read_lef(lefs)
        print(f"check_floorplan: reading {arguments.def_file}", flush=True)
        design = read_def(arguments.def_file)
    except (ParseError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"check_floorplan: FAIL input: {error}", flush=True)
        return 1

    checks = Checks()
    units = design["units"]
    die = design["die"]
    components = design["components"]

    # Measure the core from the rows
    core = [min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]), 0, 0]
    row_height = round(float(settings["row_height"]) * units)
    for x, y, count, step in design["rows"]:
        core[2] = max(core[2], x + count * step)
        core[3] = max(core[3], y + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2

    # Check that every master is known and every cell is placed
    unknown = sorted({part["master"] for part in components.values() if part["master"] not in macros})
    unplaced = [name for name, part in components.items() if part["location"] is None]
    checks.report("masters", not unknown, f"{len(components)} cells, unknown masters {unknown[:5]}")
    checks.report("placed", not unplaced, f"{len(unplaced)} cells without a place {unplaced[:3]}")
    if unknown or unplaced:
        return 1

    # Check utilization against the floorplan target
    physical = ("CORE WELLTAP", "ENDCAP", "CORE SPACER")
    cell_area = sum(macros[part["master"]]["size"][0] * macros[part["master"]]["size"][1]
                    for part in components.values()
                    if not macros[part["master"]]["class"].startswith(physical))
    target = float(settings["core_utilization"])
    growth = float(settings["utilization_growth"])
    utilization = cell_area / core_area
    checks.report("utilization", target - 0.005 <= utilization <= target + growth,
                  f"{100 * utilization:.1f}% of {core_area:.0f} um2, planned {100 * target:.0f}% "
                  f"plus at most {100 * growth:.0f} points of repair")

    # Check the keep-out between core and die, and that no macro needs a halo
    outside = []
    for name, part in components.items():
        x, y = part["location"]
        width, height = macros[part["master"]]["size"]
        if x < core[0] or y < core[1] or x + width * units > core[2] + 1 or y + height * units > core[3] + 1:
            outside.append(name)
    blocks = [name for name, part in components.items() if macros[part["master"]]["class"].startswith("BLOCK")]
    margin = float(settings["core_margin"])
    margins_ok = all(abs(value - margin * units) <= 1 for value in
                     (core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]))
    checks.report("keep-out", margins_ok and not outside,
                  f"core {margin} um inside the die on every side, {len(outside)} cells outside the core "
                  f"{outside[:3]}")
    checks.report("halos", not blocks, f"{len(blocks)} macros, so no halo is needed")

    # Check each signal pin against its planned edge and layer
    plan = [("bottom", tcl_list(settings["core_side_ports"])),
            ("top", tcl_list(settings["north_ports"])),
            ("left", tcl_list(settings["west_ports"])),
            ("right", tcl_list(settings["east_ports"]))]
    span = float(settings["north_pin_span"]) * units
    centre = (die[0] + die[2]) / 2
    pin_layers = {settings["horizontal_pin_layer"], settings["vertical_pin_layer"]}
    misplaced = []
    unplanned = []
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edges = [edge for edge, patterns in plan if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if len(edges) != 1:
            unplanned.append(name)
            continue
        if pin["location"] is None or pin["layer"] not in pin_layers:
            misplaced.append(f"{name} (unplaced or on {pin['layer']})")
            continue
        edge = pin_edge(pin["location"], die)
        if edge != edges[0]:
            misplaced.append(f"{name} on the {edge} edge, planned {edges[0]}")
        elif edge == "top" and abs(pin["location"][0] - centre) > span / 2:
            misplaced.append(f"{name} outside the centre {settings['north_pin_span']} um of the north edge")
    checks.report("pin sides", not misplaced, f"{len(misplaced)} misplaced {misplaced[:4]}")
    checks.report("pin plan", not unplanned, f"{len(unplanned)} pins in no group or in several {unplanned[:4]}")

    # Check the layers of pins and supply straps
    top_layer = layer_number(settings["max_routing_layer"])
    bottom_layer = layer_number(settings["min_routing_layer"])
    used = {pin["layer"] for pin in design["pins"].values() if pin["layer"]} | design["special_layers"]
    beyond = sorted(layer for layer in used if not bottom_layer <= (layer_number(layer) or 0) <= top_layer)
    checks.report("routing layers", not beyond,
                  f"pins and straps on {sorted(used)}, allowed "
                  f"{settings['min_routing_layer']} to {settings['max_routing_layer']}")
    supplies = {name: pin for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    supply_layers = {pin["layer"] for pin in supplies.values()}
    checks.report("supply pins", bool(supplies) and supply_layers == {settings["supply_pin_layer"]},
                  f"{sorted(supplies)} on {sorted(layer for layer in supply_layers if layer)}")

    # Index the connections for the scan checks
    pin_net = {}
    net_terminals = design["nets"]
    for net, terminals in net_terminals.items():
        for instance, pin in terminals:
            pin_net[(instance, pin)] = net

    def direction(instance, pin):
        if instance == "PIN":
            return "INPUT" if design["pins"].get(pin, {}).get("direction") == "OUTPUT" else "OUTPUT"
        return macros[components[instance]["master"]]["pins"].get(pin, "")

    def driver(net):
        for instance, pin in net_terminals.get(net, []):
            if direction(instance, pin) == "OUTPUT":
                return instance, pin
        return None

    def clock_root(instance, roots):
        net = pin_net.get((instance, "CLK"))
        for _ in range(32):
            source = driver(net) if net else None
            if source is None or source[0] == "PIN":
                return None
            if source[0] in roots:
                return source[0]
            master = macros[components[source[0]]["master"]]["pins"]
            net = pin_net.get((source[0], "CLK" if "CLK" in master else "A"))
        return None

    def scan_loads(net):
        """SI pins and output ports that a net reaches, through buffers and inverters."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in net_terminals.get(current, []):
                if instance == "PIN":
                    if direction(instance, pin) == "INPUT":
                        found.append(("PIN", pin))
                    continue
                master = components[instance]["master"]
                if pin == "SI":
                    found.append((instance, pin))
                elif pin == "A" and re.match(r"(BUF|INV|HB)", master):
                    output = pin_net.get((instance, "Y"))
                    if output:
                        pending.append(output)
        return found

    chains = [tcl_list(chain) for chain in tcl_list(settings["scan_chains"])]
    roots = [chain[1] for chain in chains]
    scan_flops = {name for name, part in components.items() if part["master"].startswith("SDF")}
    on_chain = {}
    for domain, root, scan_in, scan_out in chains:
        members = []
        problem = ""
        net = pin_net.get(("PIN", scan_in))
        ends_at = None
        while net and not problem:
            loads = scan_loads(net)
            flops = [load for load in loads if load[0] != "PIN"]
            ports = [load[1] for load in loads if load[0] == "PIN"]
            if ports and not flops:
                ends_at = scan_out if scan_out in ports else ports[0]
                break
            if len(flops) != 1:
                problem = f"{len(flops)} scan inputs after {members[-1] if members else scan_in}"
                break
            flop = flops[0][0]
            if flop in on_chain or flop in members:
                problem = f"{flop} is linked twice"
                break
            members.append(flop)
            net = pin_net.get((flop, "QN"))
        if not net and not problem:
            problem = f"chain stops at {members[-1] if members else scan_in}"
        for flop in members:
            on_chain[flop] = domain
        foreign = [flop for flop in members if clock_root(flop, roots) != root]
        checks.report(f"chain {domain}", not problem and ends_at == scan_out,
                      f"{len(members)} flops from {scan_in} to {ends_at or 'nowhere'}, planned {scan_out}"
                      + (f", {problem}" if problem else ""))
        checks.report(f"chain {domain} domain", bool(members) and not foreign,
                      f"{len(members)} flops, {len(foreign)} of them clocked from outside {root} {foreign[:3]}")
    missing = sorted(scan_flops - set(on_chain))
    checks.report("scan flops", not missing, f"{len(scan_flops)} scan flops, {len(missing)} on no chain {missing[:3]}")

    print(f"check_floorplan: {checks.failed} checks failed", flush=True)
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
