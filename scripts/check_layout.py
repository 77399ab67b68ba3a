#!/usr/bin/env python3
# Layout checks of a routed level

import argparse
import re
import sys


class ParseError(Exception):
    pass


PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "ENDCAP")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NET_KEYWORDS = {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PROPERTY", "SHIELDNET", "PATTERN",
                "ESTCAP", "ORIGINAL", "FREQUENCY", "XTALK", "FIXEDBUMP", "VOLTAGE", "COMPONENTPIN"}
ROUTING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def progress(message):
    print(f"check_layout: {message}", flush=True)


def lef_lines(path):
    """Yield the words of each LEF line, without comments and quoted text."""
    quoted = False
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            kept = []
            for index, part in enumerate(line.split('"')):
                if index:
                    quoted = not quoted
                if not quoted:
                    kept.append(part)
            words = " ".join(kept).split("#")[0].split()
            if words:
                yield number, words


def read_lef(paths):
    """Return the routing layers in order, each via's layers, the sites and the macros."""
    library = {"layers": [], "vias": {}, "sites": {}, "macros": {}}
    for path in paths:
        progress(f"reading {path}")
        block = None
        name = None
        pin = None
        layer_type = None
        for number, words in lef_lines(path):
            keyword = words[0]
            if block is None:
                if keyword in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                    block = name = keyword
                elif keyword in ("LAYER", "VIA", "SITE", "MACRO", "VIARULE", "NONDEFAULTRULE") and len(words) > 1:
                    block, name = keyword, words[1]
                    layer_type = None
                    if block == "VIA":
                        library["vias"][name] = set()
                    elif block == "MACRO":
                        library["macros"][name] = {"class": "", "size": None}
                continue
            if keyword == "END" and len(words) > 1 and words[1] == name and pin is None:
                if block == "LAYER" and layer_type == "ROUTING":
                    library["layers"].append(name)
                block = name = None
                continue
            if block == "LAYER" and keyword == "TYPE":
                layer_type = layer_type or words[1]
            elif block == "VIA" and keyword == "LAYER":
                library["vias"][name].add(words[1])
            elif block == "SITE" and keyword == "SIZE":
                library["sites"][name] = (float(words[1]), float(words[3]))
            elif block == "MACRO":
                macro = library["macros"][name]
                if keyword == "PIN":
                    pin = words[1]
                elif keyword == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                    pin = None
                elif keyword == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif keyword == "SIZE" and pin is None:
                    if len(words) < 4 or words[2] != "BY":
                        raise ParseError(f"{path} line {number}: SIZE is not 'SIZE w BY h'")
                    macro["size"] = (float(words[1]), float(words[3]))
        if block is not None:
            raise ParseError(f"{path}: {block} {name} has no END")
    if not library["layers"]:
        raise ParseError("no routing layer in the LEF files")
    return library


class Layout:
    """The parts of a routed DEF that the checks read."""

    def __init__(self, library):
        self.library = library
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.vias = {}
        self.pins = {}
        self.wires = {}
        self.special = []
        self.routed_nets = 0
        self.net_count = 0


def statements(handle, section, counter):
    """Yield the statements of a section, each from '- ' to ';', as words."""
    words = []
    for line in handle:
        counter[0] += 1
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        if text.startswith(f"END {section}"):
            if words:
                raise ParseError(f"{section}: statement without ';' before END, line {counter[0]}")
            return
        if not words and not text.startswith("- "):
            raise ParseError(f"{section}: line {counter[0]} starts no statement: {text[:60]}")
        words.extend(text.split())
        if words[-1] == ";":
            yield words[1:-1]
            words = []
        elif words[-1].endswith(";"):
            words[-1] = words[-1][:-1]
            yield words[1:]
            words = []
    raise ParseError(f"{section}: no END {section}")


def skip_points(words, index):
    """Step over '( x y [ext] )' and return the index after it."""
    if words[index] != "(":
        raise ParseError(f"expected '(' at '{' '.join(words[index:index + 4])}'")
    end = words.index(")", index)
    if not 3 <= end - index <= 4:
        raise ParseError(f"bad point '{' '.join(words[index:end + 1])}'")
    return end + 1


def routing(words, index, layout, special, record):
    """Read the segments after ROUTED and call record(layer, kind, shape) for each."""
    layers = set(layout.library["layers"])
    while index < len(words):
        if words[index] == "NEW":
            index += 1
        if words[index] == "+":
            return index
        layer = words[index]
        if layer not in layers:
            raise ParseError(f"unknown routing layer '{layer}'")
        index += 2 if special else 1
        shape = ""
        points = 0
        vias = []
        while index < len(words) and words[index] != "NEW":
            word = words[index]
            if word == "+":
                if words[index + 1] not in ("SHAPE", "STYLE", "MASK"):
                    break
                if words[index + 1] == "SHAPE":
                    shape = words[index + 2]
                index += 3
            elif word == "(":
                index = skip_points(words, index)
                points += 1
            elif word in ("TAPER", "VIRTUAL") or word in ORIENTATIONS:
                index += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif word == "RECT":
                index = words.index(")", index) + 1
            elif word == "DO":
                index += 7
            elif word in layout.vias or word in layout.library["vias"]:
                vias.append(word)
                index += 1
            else:
                raise ParseError(f"unknown via or keyword '{word}'")
        record(layer, "wire" if points >= 2 else "patch", shape)
        for via in vias:
            for via_layer in layout.vias.get(via) or layout.library["vias"][via]:
                if via_layer in layers:
                    record(via_layer, "via", shape)
    return index


def read_def(path, library):
    layout = Layout(library)
    known = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "TRACKS", "GCELLGRID", "HISTORY"}
    skipped = {"PROPERTYDEFINITIONS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "BLOCKAGES", "SCANCHAINS",
               "FILLS", "STYLES"}
    counter = [0]
    progress(f"reading {path}")
    with open(path) as handle:
        for line in handle:
            counter[0] += 1
            text = line.strip()
            words = text.split()
            if not words or text.startswith("#"):
                continue
            keyword = words[0]
            if keyword in known:
                continue
            if keyword == "UNITS":
                layout.units = int(words[3])
            elif keyword == "DIEAREA":
                values = [int(value) for value in re.findall(r"-?\d+", text)]
                if len(values) != 4:
                    raise ParseError(f"DIEAREA is no rectangle: {text}")
                layout.die = values
            elif keyword == "ROW":
                if len(words) < 12 or words[6] != "DO" or words[10] != "STEP":
                    raise ParseError(f"line {counter[0]}: ROW is not 'ROW name site x y orient DO n BY 1 STEP dx dy'")
                layout.rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif keyword == "VIAS":
                for statement in statements(handle, "VIAS", counter):
                    found = set()
                    for index, word in enumerate(statement):
                        if word == "LAYERS":
                            found.update(statement[index + 1:index + 4])
                        elif word in ("RECT", "POLYGON"):
                            found.add(statement[index + 1])
                    layout.vias[statement[0]] = found
            elif keyword == "COMPONENTS":
                for statement in statements(handle, "COMPONENTS", counter):
                    name, master = statement[0], statement[1]
                    placed = None
                    for index, word in enumerate(statement):
                        if word in ("PLACED", "FIXED", "COVER"):
                            placed = (int(statement[index + 2]), int(statement[index + 3]), statement[index + 5])
                    layout.components[name] = (master, placed)
            elif keyword == "PINS":
                for statement in statements(handle, "PINS", counter):
                    use = "SIGNAL"
                    for index, word in enumerate(statement):
                        if word == "USE":
                            use = statement[index + 1]
                        elif word == "LAYER":
                            layout.pins.setdefault(statement[0], set()).add((statement[index + 1], use))
            elif keyword == "NETS":
                for statement in statements(handle, "NETS", counter):
                    read_net(statement, layout, counter[0])
            elif keyword == "SPECIALNETS":
                for statement in statements(handle, "SPECIALNETS", counter):
                    read_special_net(statement, layout, counter[0])
            elif keyword in skipped:
                for line in handle:
                    counter[0] += 1
                    if line.strip().startswith(f"END {keyword}"):
                        break
                else:
                    raise ParseError(f"{keyword}: no END {keyword}")
            elif keyword == "END" and len(words) > 1 and words[1] == "DESIGN":
                break
            else:
                raise ParseError(f"line {counter[0]}: unknown statement {text[:60]}")
        else:
            raise ParseError("no END DESIGN")
    for part, value in (("UNITS", layout.units), ("DIEAREA", layout.die)):
        if value is None:
            raise ParseError(f"no {part} statement")
    if not layout.components:
        raise ParseError("no COMPONENTS")
    progress(f"{len(layout.components)} components, {layout.net_count} nets, {counter[0]} lines")
    return layout


def read_net(words, layout, line):
    name = words[0]
    use = "SIGNAL"
    index = 1
    layers = {}
    layout.net_count += 1

    def record(layer, kind, shape):
        layers[layer] = layers.get(layer, 0) + 1

    try:
        while index < len(words):
            word = words[index]
            if word == "(":
                index = words.index(")", index) + 1
            elif word == "+":
                keyword = words[index + 1]
                if keyword in ROUTING_KEYWORDS:
                    index = routing(words, index + 2, layout, False, record)
                elif keyword == "USE":
                    use = words[index + 2]
                    index += 3
                elif keyword in NET_KEYWORDS:
                    index += 3
                else:
                    raise ParseError(f"unknown net attribute '+ {keyword}'")
            else:
                raise ParseError(f"unexpected '{word}'")
    except (ParseError, ValueError, IndexError) as error:
        raise ParseError(f"NETS {name} ending at line {line}: {error}")
    if layers:
        layout.routed_nets += 1
    kind = "clock" if use == "CLOCK" else "signal"
    for layer, count in layers.items():
        entry = layout.wires.setdefault((kind, layer), [0, name])
        entry[0] += count


def read_special_net(words, layout, line):
    name = words[0]
    use = ""
    index = 1
    segments = []

    def record(layer, kind, shape):
        segments.append((layer, kind, shape))

    try:
        while index < len(words):
            word = words[index]
            if word == "(":
                index = words.index(")", index) + 1
            elif word == "+":
                keyword = words[index + 1]
                if keyword in ROUTING_KEYWORDS:
                    index = routing(words, index + 2, layout, True, record)
                elif keyword in ("RECT", "POLYGON"):
                    segments.append((words[index + 2], "shape", ""))
                    index += 3
                    while index < len(words) and words[index] == "(":
                        index = skip_points(words, index)
                elif keyword == "USE":
                    use = words[index + 2]
                    index += 3
                elif keyword in NET_KEYWORDS or keyword == "SHAPE":
                    index += 3
                else:
                    raise ParseError(f"unknown special net attribute '+ {keyword}'")
            else:
                raise ParseError(f"unexpected '{word}'")
    except (ParseError, ValueError, IndexError) as error:
        raise ParseError(f"SPECIALNETS {name} ending at line {line}: {error}")
    layout.special.append((name, use, segments))


class Checks:
    def __init__(self):
        self.failed = 0

    def report(self, name, passed, detail):
        print(f"check_layout: {'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        if not passed:
            self.failed += 1


def logic_cells(layout):
    """Split the components into logic cells, physical-only cells and blocks."""
    macros = layout.library["macros"]
    unknown = sorted({master for master, _ in layout.components.values() if master not in macros})
    if unknown:
        raise ParseError(f"masters missing from the LEF files: {unknown[:5]}")
    logic, physical, blocks = [], [], []
    for name, (master, placed) in layout.components.items():
        cell_class = macros[master]["class"]
        if cell_class.startswith("BLOCK"):
            blocks.append(name)
        elif cell_class.startswith(PHYSICAL_CLASSES):
            physical.append(name)
        else:
            logic.append(name)
    return logic, physical, blocks


def core_area(layout):
    sites = layout.library["sites"]
    area = 0.0
    for site, _, _, count, _ in layout.rows:
        if site not in sites:
            raise ParseError(f"site {site} is in no LEF file")
        width, height = sites[site]
        area += count * width * height
    if not area:
        raise ParseError("no ROW statements")
    return area


def cell_area(layout, names):
    macros = layout.library["macros"]
    total = 0.0
    for name in names:
        width, height = macros[layout.components[name][0]]["size"]
        total += width * height
    return total


def check_slvt(checks, layout, limit):
    logic, physical, blocks = logic_cells(layout)
    flavours = {"SL": 0, "L": 0, "R": 0}
    strays = []
    for name in logic:
        match = re.search(r"_(SL|L|R)$", layout.components[name][0])
        if match:
            flavours[match.group(1)] += 1
        else:
            strays.append(layout.components[name][0])
    if strays:
        raise ParseError(f"logic cells of no threshold flavour: {sorted(set(strays))[:5]}")
    total = sum(flavours.values())
    if not total:
        raise ParseError("no logic cells")
    share = flavours["SL"] / total
    checks.report("SLVT share", share <= limit,
                  f"{flavours['SL']} SLVT of {total} logic cells ({100 * share:.2f}%), "
                  f"{flavours['L']} LVT, {flavours['R']} RVT, limit {100 * limit:.0f}%")
    progress(f"the share leaves out {len(physical)} taps, fillers and decaps, which hold no logic and take "
             f"the flavour of the rows they fill, and {len(blocks)} blocks, which are counted in their own layouts")


def check_utilization(checks, layout, scan_layout, target, tolerance):
    area = core_area(layout)
    scan_area = core_area(scan_layout)
    sized = cell_area(scan_layout, logic_cells(scan_layout)[0]) / scan_area
    final = cell_area(layout, logic_cells(layout)[0]) / area
    checks.report("utilization at the floorplan", abs(sized - target) <= tolerance,
                  f"{100 * sized:.2f}% of the {scan_area:.1f} um2 core with the scan flops in, "
                  f"target {100 * target:.0f}% within {100 * tolerance:.1f} points")
    progress(f"utilization of the routed layout {100 * final:.2f}% of {area:.1f} um2, "
             f"{100 * (final - sized):+.2f} points over the floorplan")
    if abs(area - scan_area) > 0.01 * scan_area:
        checks.report("core area", False, f"the routed core ({area:.0f} um2) is not the sized one ({scan_area:.0f} um2)")


def check_layers(checks, layout, top_layer, strap_layers, rail_layers):
    order = layout.library["layers"]
    limit = order.index(top_layer)
    if not layout.routed_nets:
        checks.report("routing layers", False, f"none of the {layout.net_count} nets has a routed wire")
    for kind in ("signal", "clock"):
        used = {layer: entry for (wire_kind, layer), entry in layout.wires.items() if wire_kind == kind}
        if not used:
            continue
        above = sorted((layer for layer in used if order.index(layer) > limit), key=order.index)
        example = f", such as {used[above[0]][1]} on {above[0]}" if above else ""
        checks.report(f"{kind} layers", not above,
                      f"{kind} wires and vias on {sorted(used, key=order.index)}, "
                      f"none allowed above {top_layer}{example}")
    pin_layers = {layer for shapes in layout.pins.values() for layer, _ in shapes}
    above = sorted(layer for layer in pin_layers if order.index(layer) > limit)
    checks.report("pin layers", not above, f"pins on {sorted(pin_layers, key=order.index)}, none allowed above {top_layer}")

    straps, rails, others = {}, {}, {}
    supplies = set()
    for name, use, segments in layout.special:
        if use in ("POWER", "GROUND"):
            supplies.add(name)
        for layer, kind, shape in segments:
            if kind == "wire" and shape == "STRIPE":
                straps[layer] = straps.get(layer, 0) + 1
            elif kind == "wire" and shape == "FOLLOWPIN":
                rails[layer] = rails.get(layer, 0) + 1
            else:
                others[layer] = others.get(layer, 0) + 1
    if not supplies:
        checks.report("supply straps", False, "no power or ground net in SPECIALNETS")
        return
    stray_straps = sorted(set(straps) - set(strap_layers), key=order.index)
    missing = [layer for layer in strap_layers if layer not in straps]
    checks.report("supply straps", not stray_straps and not missing,
                  f"straps of {sorted(supplies)} on {sorted(straps, key=order.index)}, planned {strap_layers}"
                  + (f", none on {missing}" if missing else ""))
    stray_rails = sorted(set(rails) - set(rail_layers), key=order.index)
    checks.report("supply rails", bool(rails) and not stray_rails,
                  f"rails on {sorted(rails, key=order.index)}, planned {rail_layers}")
    above = sorted((layer for layer in others if order.index(layer) > limit), key=order.index)
    checks.report("supply vias and patches", not above,
                  f"on {sorted(others, key=order.index)}, none allowed above {top_layer}")


def check_channels(checks, layout, partition_master, sram_master, limit):
    macros = layout.library["macros"]
    units = layout.units

    def box(name):
        master, placed = layout.components[name]
        if placed is None:
            raise ParseError(f"{name} is not placed")
        width, height = macros[master]["size"]
        if placed[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = placed[0] / units, placed[1] / units
        return x, y, x + width, y + height

    partitions = {}
    pairs = {}
    for name, (master, _) in layout.components.items():
        if master == partition_master:
            match = re.search(r"u_port(\d+)$", name)
            if match:
                partitions[int(match.group(1))] = box(name)
        elif master == sram_master:
            match = re.search(r"u_column(\d+)\D*u_sram_([ab])$", name)
            if match:
                pairs.setdefault(int(match.group(1)), {})[match.group(2)] = box(name)
    whole = [column for column, pair in pairs.items() if len(pair) == 2]
    if len(partitions) != 8 or len(whole) != 8:
        raise ParseError(f"expected 8 partitions and 8 SRAM pairs, found {len(partitions)} and {len(whole)}")
    progress(f"8 partitions of {partition_master} and 8 pairs of {sram_master}")

    channels = []
    ordered = [partitions[port] for port in sorted(partitions, key=lambda port: partitions[port][0])]
    for number, (left, right) in enumerate(zip(ordered, ordered[1:])):
        channels.append(("between partitions", f"partitions {number} to {number + 1}", right[0] - left[2]))
    columns = sorted(pairs, key=lambda column: min(pairs[column]["a"][0], pairs[column]["b"][0]))
    previous = None
    for number, column in enumerate(columns):
        west, east = sorted(pairs[column].values())
        channels.append(("ring channels", f"column {column}", east[0] - west[2]))
        if previous is not None:
            channels.append(("between pairs", f"pairs {number - 1} to {number}", west[0] - previous))
        previous = east[2]
    sram_boxes = [box for pair in pairs.values() for box in pair.values()]
    die = [value / units for value in layout.die]
    channels.append(("row gap", "SRAM row to partition row",
                     min(box[1] for box in partitions.values()) - max(box[3] for box in sram_boxes)))
    channels.append(("north band", "partitions to the north edge", die[3] - max(box[3] for box in partitions.values())))
    channels.append(("south band", "south edge to the SRAMs", min(box[1] for box in sram_boxes) - die[1]))

    # Bays at the ends of both rows
    for row, boxes in (("SRAM row", sram_boxes), ("partition row", list(partitions.values()))):
        channels.append(("end bays", f"west end of the {row}", min(box[0] for box in boxes) - die[0]))
        channels.append(("end bays", f"east end of the {row}", die[2] - max(box[2] for box in boxes)))
    progress("end bays: " + ", ".join(f"{label} {width:.3f} um" for group, label, width in channels
                                      if group == "end bays"))

    for kind in ("between partitions", "ring channels", "between pairs", "row gap", "north band", "south band",
                 "end bays"):
        found = sorted((width, label) for group, label, width in channels if group == kind)
        widest, label = found[-1]
        overlap = found[0][0] < 0
        checks.report(f"channels {kind}", not overlap and widest <= limit + 1e-6,
                      f"{len(found)} of {found[0][0]:.3f} to {widest:.3f} um, widest {label}, limit {limit:.0f} um"
                      + (", macros overlap or stand outside the die" if overlap else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("port", "top"), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--scan-def", help="the partition with its scan flops, as sized at the floorplan")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--top-layer", required=True)
    parser.add_argument("--strap-layers", nargs="+", required=True)
    parser.add_argument("--rail-layers", nargs="+", required=True)
    parser.add_argument("--slvt-limit", type=float, required=True)
    parser.add_argument("--utilization", type=float)
    parser.add_argument("--utilization-tolerance", type=float)
    parser.add_argument("--channel-limit", type=float)
    arguments = parser.parse_args()
    if arguments.level == "port" and None in (arguments.scan_def, arguments.utilization,
                                               arguments.utilization_tolerance):
        parser.error("the partition needs --scan-def, --utilization and --utilization-tolerance")
    if arguments.level == "top" and arguments.channel_limit is None:
        parser.error("the top needs --channel-limit")

    checks = Checks()
    try:
        library = read_lef(arguments.lef)
        for layer in [arguments.top_layer] + arguments.strap_layers + arguments.rail_layers:
            if layer not in library["layers"]:
                raise ParseError(f"{layer} is no routing layer of the LEF files")
        layout = read_def(arguments.def_file, library)
        check_slvt(checks, layout, arguments.slvt_limit)
        if arguments.level == "port":
            scan_layout = read_def(arguments.scan_def, library)
            check_utilization(checks, layout, scan_layout, arguments.utilization, arguments.utilization_tolerance)
        else:
            check_channels(checks, layout, "fhr_port", "fakeram7_256x256", arguments.channel_limit)
        check_layers(checks, layout, arguments.top_layer, arguments.strap_layers, arguments.rail_layers)
    except (ParseError, OSError, ValueError, IndexError, KeyError, TypeError) as error:
        print(f"check_layout: FAIL input: {error}", flush=True)
        return 1

    print(f"check_layout: {arguments.level}: {checks.failed} checks failed", flush=True)
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
