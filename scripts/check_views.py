#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from pathlib import Path

# TOLERANCE
# Each model arc is compared with the block's own figure from the same timer on the same
# wires, found by our own path search with zero port budgets. The two differ only by the
# digits that the model prints (10 fs) and those of the net load at which an output table is
# read (1 aF, under 10 fs on the steepest table), so 1 ps leaves a margin of a hundred. A
# model of another corner, or of several corners at once, moves port arcs by hundreds of ps.
TOLERANCE_NS = 0.001

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SUPPLY_LAYER = "TopMetal2"
OBSTRUCTED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CORNER_CONDITIONS = {"slow": (1.08, 125.0), "typical": (1.2, 25.0), "fast": (1.32, -40.0)}
CSV_HEADER = "port,direction,layer,x_um,y_um,edge"


class Unreadable(Exception):
    pass


class Verdicts:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def __call__(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}") from error


def listed(faults, limit=5):
    shown = "; ".join(faults[:limit])
    return shown + (f"; and {len(faults) - limit} more" if len(faults) > limit else "")


# DEF
# Units, die, the pins with their shapes in database units, and the layers that routing uses.
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def placed_rect(rect, origin, orientation):
    corners = [ORIENTATIONS[orientation](x, y) for x, y in ((rect[0], rect[1]), (rect[2], rect[3]))]
    xs = [origin[0] + x for x, _ in corners]
    ys = [origin[1] + y for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def parse_def_pin(statement):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if not tokens or tokens[0] != "-":
        raise Unreadable(f"DEF pin statement: {statement[:80]}")
    pin = {"name": tokens[1], "direction": None, "use": "SIGNAL", "ports": []}
    shapes = []
    index = 2

    def point():
        nonlocal index
        if tokens[index] != "(" or tokens[index + 3] != ")":
            raise Unreadable(f"DEF pin {pin['name']}: point expected at '{' '.join(tokens[index:index + 4])}'")
        value = (int(tokens[index + 1]), int(tokens[index + 2]))
        index += 4
        return value

    while index < len(tokens):
        word = tokens[index]
        if word == "+":
            index += 1
            continue
        if word == "NET":
            index += 2
        elif word == "SPECIAL":
            index += 1
        elif word == "DIRECTION":
            pin["direction"] = tokens[index + 1]
            index += 2
        elif word == "USE":
            pin["use"] = tokens[index + 1]
            index += 2
        elif word == "PORT":
            if shapes:
                raise Unreadable(f"DEF pin {pin['name']}: shapes without a placement")
            index += 1
        elif word == "LAYER":
            layer = tokens[index + 1]
            index += 2
            low, high = point(), point()
            shapes.append((layer, low + high))
        elif word in ("FIXED", "PLACED", "COVER"):
            index += 1
            origin = point()
            orientation = tokens[index]
            if orientation not in ORIENTATIONS:
                raise Unreadable(f"DEF pin {pin['name']}: orientation {orientation}")
            index += 1
            pin["ports"].append([(layer, placed_rect(rect, origin, orientation)) for layer, rect in shapes])
            shapes = []
        else:
            raise Unreadable(f"DEF pin {pin['name']}: unread word '{word}'")
    if shapes or not pin["ports"] or pin["direction"] is None:
        raise Unreadable(f"DEF pin {pin['name']}: no placed shape or no direction")
    return pin


def read_def(path):
    layout = {"dbu": None, "die": None, "pins": {}, "layers": set()}
    section = None
    statement = ""
    route_words = re.compile(r"(?:\+\s*(?:ROUTED|FIXED|COVER)|\bNEW)\s+(\S+)")
    try:
        source = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}") from error
    with source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise Unreadable(f"{path}: the die is no rectangle")
                    layout["die"] = tuple(numbers)
                elif words[0] in ("PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "PINS" and statement.strip():
                    raise Unreadable(f"{path}: a pin statement runs into END PINS")
                section = None
                continue
            if section == "PINS":
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    pin = parse_def_pin(statement.strip().rstrip(";").strip())
                    layout["pins"][pin["name"]] = pin
                    statement = ""
            else:
                layout["layers"].update(route_words.findall(line))
    if layout["dbu"] is None or layout["die"] is None or not layout["pins"]:
        raise Unreadable(f"{path}: no units, die or pins")
    unknown = layout["layers"] - set(ROUTING_LAYERS)
    if unknown:
        raise Unreadable(f"{path}: routing on unknown layers {sorted(unknown)}")
    return layout


def edge_of(rect, die):
    edges = [edge for edge, touches in (("west", rect[0] == die[0]), ("east", rect[2] == die[2]),
                                        ("south", rect[1] == die[1]), ("north", rect[3] == die[3])) if touches]
    return edges[0] if len(edges) == 1 else "+".join(edges) or "inside"


# LEF
def read_lef(path):
    lines = read_text(path).splitlines()
    if not lines or not lines[0].startswith("# Generated by "):
        raise Unreadable(f"{path}: the first line does not say that the file is generated")
    lef = {"macro": None, "size": None, "pins": {}, "obstructions": {}}
    state = "top"
    pin = None
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path}:{number}"
        if state == "top":
            if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and words[-1] == ";":
                continue
            if words == ["UNITS"]:
                state = "units"
            elif words[0] == "MACRO" and len(words) == 2 and lef["macro"] is None:
                lef["macro"] = words[1]
                state = "macro"
            elif words == ["END", "LIBRARY"]:
                state = "done"
            else:
                raise Unreadable(f"{where}: unread line '{line.strip()}'")
        elif state == "units":
            if words[:2] == ["DATABASE", "MICRONS"]:
                continue
            if words == ["END", "UNITS"]:
                state = "top"
            else:
                raise Unreadable(f"{where}: unread line '{line.strip()}'")
        elif state == "macro":
            if words[0] in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY") and words[-1] == ";":
                if words[0] == "ORIGIN" and words[1:3] != ["0", "0"]:
                    raise Unreadable(f"{where}: origin {words[1]} {words[2]}, not 0 0")
            elif words[0] == "SIZE" and len(words) == 5 and words[2] == "BY":
                lef["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) == 2:
                pin = {"direction": None, "use": None, "shapes": []}
                lef["pins"][words[1]] = pin
                state = "pin"
            elif words == ["OBS"]:
                state = "obs"
            elif words == ["END", lef["macro"]]:
                state = "top"
            else:
                raise Unreadable(f"{where}: unread line '{line.strip()}'")
        elif state == "pin":
            if words[0] == "DIRECTION" and len(words) == 3:
                pin["direction"] = words[1]
            elif words[0] == "USE" and len(words) == 3:
                pin["use"] = words[1]
            elif words == ["PORT"]:
                state = "port"
            elif words[0] == "END" and len(words) == 2:
                state = "macro"
            else:
                raise Unreadable(f"{where}: unread line '{line.strip()}'")
        elif state in ("port", "obs"):
            if words[0] == "LAYER" and len(words) == 3:
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 6 and layer is not None:
                rect = tuple(float(word) for word in words[1:5])
                if state == "port":
                    pin["shapes"].append((layer, rect))
                else:
                    lef["obstructions"].setdefault(layer, []).append(rect)
            elif words == ["END"]:
                state = "pin" if state == "port" else "macro"
                layer = None
            else:
                raise Unreadable(f"{where}: unread line '{line.strip()}'")
        else:
            raise Unreadable(f"{where}: text after END LIBRARY")
    if state != "done" or lef["size"] is None:
        raise Unreadable(f"{path}: the macro or library does not end")
    return lef


def to_dbu(rect, dbu):
    return tuple(round(value * dbu) for value in rect)


def die_relative(rect, die):
    return (rect[0] - die[0], rect[1] - die[1], rect[2] - die[0], rect[3] - die[1])


def check_lef(verdict, layout, lef_path):
    lef = read_lef(lef_path)
    name = Path(lef_path).name
    die = layout["die"]
    dbu = layout["dbu"]
    size = to_dbu(lef["size"], dbu)
    verdict("lef_outline", size == (die[2] - die[0], die[3] - die[1]),
            f"{name}: {lef['size'][0]} x {lef['size'][1]} um against the die's {(die[2] - die[0]) / dbu} x {(die[3] - die[1]) / dbu}")

    faults = []
    signals = {pin_name: pin for pin_name, pin in layout["pins"].items() if pin["use"] == "SIGNAL"}
    for pin_name in sorted(set(signals) | {n for n, p in lef["pins"].items() if p["use"] not in ("POWER", "GROUND")}):
        pin, abstract = signals.get(pin_name), lef["pins"].get(pin_name)
        if pin is None or abstract is None:
            faults.append(f"{pin_name} only in the {'LEF' if pin is None else 'DEF'}")
            continue
        want = sorted((layer, die_relative(rect, die)) for port in pin["ports"] for layer, rect in port)
        have = sorted((layer, to_dbu(rect, dbu)) for layer, rect in abstract["shapes"])
        if have != want:
            faults.append(f"{pin_name} at {[(l, tuple(v / dbu for v in r)) for l, r in have]}, "
                          f"DEF {[(l, tuple(v / dbu for v in r)) for l, r in want]}")
        if abstract["direction"] != pin["direction"] or abstract["use"] != "SIGNAL":
            faults.append(f"{pin_name} {abstract['direction']} {abstract['use']}, DEF {pin['direction']} SIGNAL")
    verdict("lef_pins", not faults, f"{name}: " + (listed(faults) if faults else
            f"{len(signals)} signal pins on the DEF's layers and places"))

    faults = []
    supplies = {pin_name: pin for pin_name, pin in layout["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    for pin_name in sorted(set(supplies) | {n for n, p in lef["pins"].items() if p["use"] in ("POWER", "GROUND")}):
        pin, abstract = supplies.get(pin_name), lef["pins"].get(pin_name)
        if pin is None or abstract is None:
            faults.append(f"{pin_name} only in the {'LEF' if pin is None else 'DEF'}")
            continue
        want = sorted((layer, die_relative(rect, die)) for port in pin["ports"] for layer, rect in port)
        have = sorted((layer, to_dbu(rect, dbu)) for layer, rect in abstract["shapes"])
        if have != want or abstract["use"] != pin["use"]:
            faults.append(f"{pin_name}: {len(have)} {abstract['use']} shapes, DEF {len(want)} {pin['use']}")
        if any(layer != SUPPLY_LAYER for layer, _ in have):
            faults.append(f"{pin_name} has shapes off {SUPPLY_LAYER}")
    if not supplies:
        faults.append("the DEF has no supply pins")
    verdict("lef_supplies", not faults, f"{name}: " + (listed(faults) if faults else
            ", ".join(f"{n} {len(p['shapes'])} {SUPPLY_LAYER} straps" for n, p in sorted(lef["pins"].items())
                      if p["use"] in ("POWER", "GROUND"))))

    want = [layer for layer in OBSTRUCTED_LAYERS if layer in layout["layers"]]
    have = [layer for layer in ROUTING_LAYERS if layer in lef["obstructions"]]
    unknown = sorted(set(lef["obstructions"]) - set(ROUTING_LAYERS))
    verdict("lef_obstructions", have == want and not unknown,
            f"{name}: obstructions on {' '.join(have + unknown)}; the block routes {' '.join(sorted(layout['layers']))}")


# PIN FILE
def read_pins(path):
    lines = read_text(path).splitlines()
    if not lines or not lines[0].startswith("# Generated by "):
        raise Unreadable(f"{path}: the first line does not say that the file is generated")
    if len(lines) < 2 or lines[1] != CSV_HEADER:
        raise Unreadable(f"{path}: the second line is not '{CSV_HEADER}'")
    rows = {}
    for number, line in enumerate(lines[2:], 3):
        fields = line.split(",")
        if len(fields) != 6 or not all(fields):
            raise Unreadable(f"{path}:{number}: unread row '{line}'")
        port, direction, layer, x, y, edge = fields
        try:
            place = (float(x), float(y))
        except ValueError as error:
            raise Unreadable(f"{path}:{number}: unread place '{x},{y}'") from error
        if port in rows:
            raise Unreadable(f"{path}:{number}: {port} listed twice")
        rows[port] = {"direction": direction, "layer": layer, "place": place, "edge": edge, "line": number}
    return rows


def check_pins(verdict, layout, pins_path):
    rows = read_pins(pins_path)
    die = layout["die"]
    dbu = layout["dbu"]
    faults = []
    signals = {name: pin for name, pin in layout["pins"].items() if pin["use"] == "SIGNAL"}
    for name in sorted(set(signals) | set(rows)):
        pin, row = signals.get(name), rows.get(name)
        if pin is None or row is None:
            faults.append(f"{name} only in the {'pin file' if pin is None else 'DEF'}")
            continue
        shapes = [shape for port in pin["ports"] for shape in port]
        if len(shapes) != 1:
            faults.append(f"{name} has {len(shapes)} shapes in the DEF")
            continue
        layer, rect = shapes[0]
        centre = ((rect[0] + rect[2]) / 2 - die[0], (rect[1] + rect[3]) / 2 - die[1])
        want = {"direction": pin["direction"].lower(), "layer": layer,
                "place": tuple(round(value / dbu, 3) for value in centre), "edge": edge_of(rect, die)}
        for key, value in want.items():
            if row[key] != value:
                faults.append(f"{name} {key} {row[key]}, DEF {value}")
    verdict("pin_file", not faults, f"{Path(pins_path).name}: " + (listed(faults) if faults else
            f"{len(rows)} pins with the DEF's direction, layer, centre and edge"))


def check_revision(verdict, reference_path, pins_path):
    reference, rows = read_pins(reference_path), read_pins(pins_path)
    faults = []
    for edge in ("west", "east"):
        want = {name: row for name, row in reference.items() if row["edge"] == edge}
        have = {name: row for name, row in rows.items() if row["edge"] == edge}
        for name in sorted(set(want) | set(have)):
            if name not in want or name not in have:
                faults.append(f"{name} on the {edge} edge of only one revision")
            elif any(want[name][key] != have[name][key] for key in ("direction", "layer", "place")):
                faults.append(f"{name} {have[name]['layer']} at {have[name]['place']}, reference "
                              f"{want[name]['layer']} at {want[name]['place']}")
    verdict("revision_side_pins", not faults, f"{Path(pins_path).name}: " + (listed(faults) if faults else
            "west and east pins equal the reference's in name, layer and place"))

    def north(table):
        return [name for name, row in sorted(table.items(), key=lambda item: item[1]["place"][0]) if row["edge"] == "north"]
    want, have = north(reference), north(rows)
    verdict("revision_north_order", want == have and bool(want),
            f"{Path(pins_path).name}: north pins from west to east {' '.join(have)}, reference {' '.join(want)}")


# LIBERTY
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def read_liberty(path):
    text = read_text(path)
    if not text.startswith("/* Generated by "):
        raise Unreadable(f"{path}: the first line does not say that the file is generated")
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise Unreadable(f"{path}: unread text at offset {position}: {text[position:position + 40]!r}")
        token = match.group()
        position = match.end()
        if token.isspace() and "\n" in token:
            tokens.append("\n")
        elif not token.isspace() and not token.startswith("/*") and token != "\\\n":
            tokens.append(token.strip('"') if token.startswith('"') else token)

    def skip_newlines(index):
        while index < len(tokens) and tokens[index] == "\n":
            index += 1
        return index

    # write_timing_model leaves the semicolon off the area line, so a line end also closes
    # a simple attribute.
    def group(index):
        entries = []
        while True:
            index = skip_newlines(index)
            if index >= len(tokens):
                raise Unreadable(f"{path}: a group does not end")
            if tokens[index] == "}":
                return entries, index + 1
            name = tokens[index]
            if name in "(){}:;,":
                raise Unreadable(f"{path}: unexpected '{name}'")
            index += 1
            if tokens[index] == ":":
                value = tokens[index + 1]
                index += 2
                if tokens[index] not in (";", "\n"):
                    raise Unreadable(f"{path}: attribute {name} runs on at '{tokens[index]}'")
                entries.append((name, "attribute", value))
                index += 1
            elif tokens[index] == "(":
                arguments = []
                index += 1
                while tokens[index] != ")":
                    if tokens[index] not in (",", "\n"):
                        arguments.append(tokens[index])
                    index += 1
                index = skip_newlines(index + 1)
                if tokens[index] == "{":
                    body, index = group(index + 1)
                    entries.append((name, arguments, body))
                elif tokens[index] == ";":
                    entries.append((name, "complex", arguments))
                    index += 1
                else:
                    raise Unreadable(f"{path}: {name}(...) is followed by '{tokens[index]}'")
            else:
                raise Unreadable(f"{path}: '{name}' is followed by '{tokens[index]}'")

    index = skip_newlines(0)
    if tokens[index] != "library" or tokens[index + 1] != "(":
        raise Unreadable(f"{path}: no library group")
    tokens.append("}")
    body, end = group(0)
    if skip_newlines(end) != len(tokens):
        raise Unreadable(f"{path}: text after the library")
    if len(body) != 1 or body[0][0] != "library":
        raise Unreadable(f"{path}: more than one library")
    return body[0]


def attribute(entries, name):
    values = [value for key, kind, value in entries if key == name and kind == "attribute"]
    return values[0] if values else None


def groups(entries, name):
    return [(arguments, body) for key, arguments, body in entries if key == name and isinstance(arguments, list)]


def numbers(arguments):
    return [float(value) for argument in arguments for value in argument.replace(",", " ").split()]


def table_value(body, load):
    values = [numbers(arguments) for key, kind, arguments in body if key == "values" and kind == "complex"]
    index = [numbers(arguments) for key, kind, arguments in body if key == "index_1" and kind == "complex"]
    if len(values) != 1:
        raise Unreadable("a table without one values line")
    values = values[0]
    if not index:
        if len(values) != 1:
            raise Unreadable("a scalar table with several values")
        return values[0]
    axis = index[0]
    if len(axis) != len(values) or len(axis) < 2:
        raise Unreadable("a table whose axis and values differ in length")
    # Linear between the two nearest points, and beyond the ends along the end segments, as
    # the timer reads a table.
    right = min(max(bisect.bisect_left(axis, load), 1), len(axis) - 1)
    left = right - 1
    share = (load - axis[left]) / (axis[right] - axis[left])
    return values[left] + share * (values[right] - values[left])


def read_figures(path):
    figures = {"clock": None, "inputs": {}, "outputs": {}}
    ended = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        where = f"{path}:{number}"
        if ended:
            raise Unreadable(f"{where}: text after the end line")
        if words[:1] == ["clock"] and len(words) == 3:
            figures["clock"] = (words[1], float(words[2]))
        elif words[:1] in (["setup"], ["hold"]) and len(words) == 4 and words[2] in ("rise", "fall"):
            value = None if words[3] == "none" else float(words[3])
            figures["inputs"].setdefault(words[1], {})[(words[0], words[2])] = value
        elif words[:1] == ["output"] and len(words) == 5 and words[2] in ("rise", "fall"):
            value = None if words[3] == "none" else float(words[3])
            figures["outputs"].setdefault(words[1], {})[words[2]] = (value, float(words[4]))
        elif words == ["end"]:
            ended = True
        else:
            raise Unreadable(f"{where}: unread line '{line}'")
    if not ended or figures["clock"] is None:
        raise Unreadable(f"{path}: the figures stop before their end line")
    return figures


def check_liberty(verdict, lib_path, figures_path, level, mode, corner, top):
    name = Path(lib_path).name
    figures = read_figures(figures_path)
    _, arguments, library = read_liberty(lib_path)
    cells = groups(library, "cell")
    clock_name = figures["clock"][0]

    voltage, temperature = CORNER_CONDITIONS[corner]
    faults = []
    if arguments != [f"{level}_{mode}_{corner}"]:
        faults.append(f"library {' '.join(arguments)}, not {level}_{mode}_{corner}")
    if len(cells) != 1 or cells[0][0] != [top]:
        faults.append(f"cells {[cell[0] for cell in cells]}, not {top} alone")
    try:
        if abs(float(attribute(library, "nom_voltage")) - voltage) > 1e-6 or \
           abs(float(attribute(library, "nom_temperature")) - temperature) > 1e-6:
            faults.append(f"conditions {attribute(library, 'nom_voltage')} V {attribute(library, 'nom_temperature')} C, "
                          f"not the {corner} corner's {voltage} V {temperature} C")
    except (TypeError, ValueError):
        faults.append("no nominal voltage or temperature")
    verdict("liberty_library", not faults, f"{name}: " + (listed(faults) if faults else
            f"cell {top} of {level}_{mode}_{corner} at {voltage} V and {temperature} C"))
    if len(cells) != 1:
        return

    arcs = {}
    foreign = []
    pins = {}
    members = [pin for _, bus in groups(cells[0][1], "bus") for pin in groups(bus, "pin")]
    for pin_arguments, pin_body in groups(cells[0][1], "pin") + members:
        pin_name = pin_arguments[0]
        pins[pin_name] = pin_body
        for _, timing in groups(pin_body, "timing"):
            kind = attribute(timing, "timing_type")
            related = attribute(timing, "related_pin")
            if related not in (None, clock_name):
                foreign.append(f"{pin_name} {kind} to {related}")
            for key, table_arguments, table in timing:
                if isinstance(table_arguments, list):
                    arcs[(pin_name, kind, key)] = table

    faults = list(foreign)
    clock = pins.get(clock_name)
    if clock is None or attribute(clock, "clock") != "true":
        faults.append(f"no clock pin {clock_name}")
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        for key in ("cell_rise", "cell_fall"):
            table = arcs.get((clock_name, kind, key))
            if table is None or table_value(table, 0.0) <= 0.0:
                faults.append(f"{clock_name} has no {kind} {key} insertion delay")
    verdict("liberty_ports", not faults, f"{name}: " + (listed(faults) if faults else
            f"{clock_name} with its insertion delay, and arcs to {clock_name} alone"))

    faults = []
    worst = (0.0, "")
    compared = 0

    def compare(label, table_key, value, load):
        nonlocal worst, compared
        table = arcs.get(table_key)
        if value is None and table is None:
            return
        if value is None or table is None:
            faults.append(f"{label}: {'no path in the layout' if value is None else 'no arc in the model'}")
            return
        model = table_value(table, load)
        gap = abs(model - value)
        compared += 1
        if gap > worst[0]:
            worst = (gap, label)
        if gap > TOLERANCE_NS:
            faults.append(f"{label}: model {model:.5f} ns, layout {value:.5f} ns ({gap * 1000:.2f} ps apart)")

    for port, checks in sorted(figures["inputs"].items()):
        if port not in pins:
            faults.append(f"{port}: no pin in the model")
            continue
        for (check, edge), value in sorted(checks.items()):
            kind = "setup_rising" if check == "setup" else "hold_rising"
            compare(f"{check} {port} {edge}", (port, kind, f"{edge}_constraint"), value, 0.0)
    for port, edges in sorted(figures["outputs"].items()):
        if port not in pins:
            faults.append(f"{port}: no pin in the model")
            continue
        for edge, (value, load) in sorted(edges.items()):
            compare(f"clock to {port} {edge}", (port, "rising_edge", f"cell_{edge}"), value, load)
    if compared == 0:
        faults.append("no arc compared")
    verdict("liberty_arcs", not faults, f"{name}: " + (listed(faults) if faults else
            f"{compared} arcs within {TOLERANCE_NS * 1000:g} ps of the layout's timing, "
            f"largest gap {worst[0] * 1000:.3f} ps ({worst[1]})"))


# COMMANDS
def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    lef = commands.add_parser("lef")
    lef.add_argument("--def", dest="def_path", required=True)
    lef.add_argument("--lef", required=True)
    pins = commands.add_parser("pins")
    pins.add_argument("--def", dest="def_path", required=True)
    pins.add_argument("--pins", required=True)
    revision = commands.add_parser("revision")
    revision.add_argument("--reference", required=True)
    revision.add_argument("--pins", required=True)
    liberty = commands.add_parser("liberty")
    for option in ("--lib", "--figures", "--level", "--mode", "--corner", "--top"):
        liberty.add_argument(option, required=True)
    args = parser.parse_args()

    verdict = Verdicts()
    try:
        if args.command in ("lef", "pins"):
            layout = read_def(args.def_path)
            if args.command == "lef":
                check_lef(verdict, layout, args.lef)
            else:
                check_pins(verdict, layout, args.pins)
        elif args.command == "revision":
            check_revision(verdict, args.reference, args.pins)
        else:
            if args.corner not in CORNER_CONDITIONS:
                raise Unreadable(f"no corner {args.corner}")
            check_liberty(verdict, args.lib, args.figures, args.level, args.mode, args.corner, args.top)
    except (Unreadable, ValueError, IndexError, KeyError) as error:
        verdict(f"{args.command}_readable", False, f"the check could not run: {error}")
    print(f"{verdict.passed} passed, {verdict.failed} failed")
    return 1 if verdict.failed else 0


if __name__ == "__main__":
    sys.exit(main())
