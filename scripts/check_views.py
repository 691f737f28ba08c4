#!/usr/bin/env python3
import argparse
import ast
import fnmatch
import json
import re
import sys
import tomllib

PHYSICAL_CELLS = re.compile(r"(FILLER|DECAP|TAPCELL)")
STRAP_LAYERS = ("M8", "M9")

failures = []


class Unparsed(Exception):
    pass


def report(item, passed, text):
    print(f"{item}: {text}: {'pass' if passed else 'FAIL'}")
    if not passed:
        failures.append(item)


# geometry, in database units

def clip(rect, window):
    x0, y0 = max(rect[0], window[0]), max(rect[1], window[1])
    x1, y1 = min(rect[2], window[2]), min(rect[3], window[3])
    return (x0, y0, x1, y1) if x0 < x1 and y0 < y1 else None


def covered(target, covers):
    pieces = [piece for piece in (clip(cover, target) for cover in covers) if piece]
    xs = sorted({target[0], target[2], *(p[0] for p in pieces), *(p[2] for p in pieces)})
    ys = sorted({target[1], target[3], *(p[1] for p in pieces), *(p[3] for p in pieces)})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if not any(p[0] <= x0 and x1 <= p[2] and p[1] <= y0 and y1 <= p[3] for p in pieces):
                return False
    return True


def dbu(value, units):
    return round(float(value) * units)


# layout

def read_def(path):
    layout = {"pins": {}, "straps": {layer: [] for layer in STRAP_LAYERS}}
    section = None
    pin = None
    net = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                layout["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                values = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(values) != 4:
                    raise Unparsed(f"{path}:{number}: DIEAREA is not a rectangle")
                layout["die"] = tuple(values)
            elif words[0] in ("PINS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "PINS" and words[0] == "-":
                pin = words[1]
                layout["pins"][pin] = {"direction": None, "supply": "SPECIAL" in words}
            if section == "PINS" and pin and "DIRECTION" in words:
                layout["pins"][pin]["direction"] = words[words.index("DIRECTION") + 1].lower()
            if section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                elif set(words) & set(STRAP_LAYERS):
                    for layer, rect in special_shapes(line, path, number):
                        if layer in STRAP_LAYERS:
                            layout["straps"][layer].append((net, rect))
    if "units" not in layout or "die" not in layout:
        raise Unparsed(f"{path}: no UNITS or no DIEAREA line")
    if not layout["pins"]:
        raise Unparsed(f"{path}: no PINS section")
    if any(pin["direction"] is None for pin in layout["pins"].values()):
        raise Unparsed(f"{path}: a pin without DIRECTION")
    return layout


def special_shapes(line, path, number):
    text = line.strip().rstrip(";").strip()
    match = re.match(r"(?:\+ ROUTED|NEW)\s+(\S+)\s+(\d+)((?:\s+\+\s+(?:SHAPE|MASK)\s+\S+)*)\s+(.*)$", text)
    if match:
        layer, width, rest = match.group(1), int(match.group(2)), match.group(4)
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+(\d+))?\s*\)", rest)
        tail = re.sub(r"\(\s*[^)]*\)", "", rest).split()
        if not points or len(tail) > 1:
            raise Unparsed(f"{path}:{number}: special wire not understood: {text}")
        if len(points) == 1:
            return []
        shapes = []
        x, y = None, None
        corners = []
        for px, py, extension in points:
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            corners.append((x, y, int(extension) if extension else 0))
        half = width // 2
        for (xa, ya, ea), (xb, yb, eb) in zip(corners, corners[1:]):
            if ya == yb:
                low, high = (xa, ea), (xb, eb)
                if low[0] > high[0]:
                    low, high = high, low
                shapes.append((layer, (low[0] - low[1], ya - half, high[0] + high[1], ya + half)))
            elif xa == xb:
                low, high = (ya, ea), (yb, eb)
                if low[0] > high[0]:
                    low, high = high, low
                shapes.append((layer, (xa - half, low[0] - low[1], xa + half, high[0] + high[1])))
            else:
                raise Unparsed(f"{path}:{number}: diagonal special wire: {text}")
        return shapes
    match = re.match(r"\+ RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)$", text)
    if match:
        x0, y0, x1, y1 = (int(value) for value in match.groups()[1:])
        return [(match.group(1), (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))]
    if text.startswith("-") or text.startswith("+ USE"):
        return []
    raise Unparsed(f"{path}:{number}: special net line not understood: {text}")


def read_lef(path):
    macro = None
    pin = None
    layer = None
    scope = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            words = text.rstrip(";").split()
            key = words[0]
            if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE") and macro is None:
                continue
            if key in ("FOREIGN", "CLASS", "SYMMETRY", "SITE") and scope is None and macro is not None:
                continue
            if key == "SHAPE" and scope == "pin":
                continue
            if key == "MACRO":
                macro = {"name": words[1], "origin": (0.0, 0.0), "pins": {}, "obstructions": []}
            elif macro is None:
                if text not in ("END UNITS", "END LIBRARY"):
                    raise Unparsed(f"{path}:{number}: {text}")
            elif key == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif key == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN" and scope is None:
                pin = {"direction": None, "use": None, "shapes": []}
                macro["pins"][words[1]] = pin
                scope = "pin"
            elif key == "DIRECTION" and scope == "pin":
                pin["direction"] = words[1].lower()
            elif key == "USE" and scope == "pin":
                pin["use"] = words[1].lower()
            elif key == "PORT" and scope == "pin":
                scope = "port"
                layer = None
            elif key == "OBS" and scope is None:
                scope = "obs"
                layer = None
            elif key == "LAYER" and scope in ("port", "obs"):
                layer = words[1]
            elif key == "RECT" and scope in ("port", "obs") and layer:
                values = words[3:7] if words[1] == "MASK" else words[1:5]
                if len(values) != 4:
                    raise Unparsed(f"{path}:{number}: {text}")
                shape = (layer, tuple(float(value) for value in values))
                (pin["shapes"] if scope == "port" else macro["obstructions"]).append(shape)
            elif text == "END" and scope in ("port", "obs"):
                scope = "pin" if scope == "port" else None
            elif key == "END" and len(words) == 2 and scope == "pin":
                scope = None
            elif key == "END" and len(words) == 2 and words[1] == macro["name"] and scope is None:
                continue
            elif text == "END LIBRARY":
                continue
            else:
                raise Unparsed(f"{path}:{number}: {text}")
    if macro is None or "size" not in macro:
        raise Unparsed(f"{path}: no MACRO with a SIZE")
    return macro


def pin_layers(floorplan_script):
    # the pin layers of the floorplan script, read without importing it
    values = {}
    for node in ast.parse(open(floorplan_script).read()).body:
        if isinstance(node, ast.Assign) and len(node.targets) == 1 and isinstance(node.targets[0], ast.Name):
            if isinstance(node.value, ast.Constant):
                values[node.targets[0].id] = node.value.value
    try:
        horizontal, vertical = values["HORIZONTAL_PIN_LAYER"], values["VERTICAL_PIN_LAYER"]
    except KeyError as missing:
        raise Unparsed(f"{floorplan_script}: no {missing.args[0]}")
    return {"west": horizontal, "east": horizontal, "north": vertical, "south": vertical}


def check_lef(lef, layout, plan, layers):
    units = layout["units"]
    lx, ly, ux, uy = layout["die"]
    die = (0, 0, ux - lx, uy - ly)
    size = tuple(dbu(value, units) for value in lef["size"])
    report("lef size", size == die[2:] and lef["origin"] == (0.0, 0.0),
           f"SIZE {lef['size'][0]:.3f} by {lef['size'][1]:.3f} um, DIEAREA {die[2] / units:.3f} by {die[3] / units:.3f} um")

    def rect(values):
        return tuple(dbu(value, units) for value in values)

    # every port on its planned side and layer
    ports = {name: pin for name, pin in layout["pins"].items() if not pin["supply"]}
    wrong = []
    for name, side in sorted(plan.items()):
        pin = lef["pins"].get(name)
        if pin is None:
            wrong.append(f"{name} missing")
            continue
        if pin["direction"] != ports.get(name, {}).get("direction"):
            wrong.append(f"{name} {pin['direction']}, {ports.get(name, {}).get('direction')} in the layout")
        edges = set()
        for layer, values in pin["shapes"]:
            x0, y0, x1, y1 = rect(values)
            found = {"west": x0 == die[0], "east": x1 == die[2], "south": y0 == die[1], "north": y1 == die[3]}
            edges |= {edge for edge, touches in found.items() if touches}
            if layer != layers[side]:
                wrong.append(f"{name} on {layer}, planned {layers[side]}")
        if edges != {side}:
            wrong.append(f"{name} on the {' and '.join(sorted(edges)) or 'inside'}, planned {side}")
    extra = sorted(set(lef["pins"]) - set(plan) - {name for name, pin in layout["pins"].items() if pin["supply"]})
    unplanned = sorted(set(ports) - set(plan))
    wrong += [f"{name} not in the layout" for name in extra] + [f"{name} has no planned side" for name in unplanned]
    report("lef pins", not wrong and bool(plan),
           f"{len(plan)} ports on their planned side and layer" + (", " + "; ".join(wrong[:8]) if wrong else ""))

    # obstructions: signal layers over the die, the straps as laid out
    obstructions = [(layer, rect(values)) for layer, values in lef["obstructions"]]
    open_layers = [layer for layer in (f"M{index}" for index in range(1, 8))
                   if not covered(die, [shape for name, shape in obstructions if name == layer])]
    report("lef obstructions", not open_layers,
           "M1 to M7 blocked over the die" + (", open on " + " ".join(open_layers) if open_layers else ""))

    pin_shapes = [(name, layer, rect(values)) for name, pin in lef["pins"].items() for layer, values in pin["shapes"]]
    for layer in STRAP_LAYERS:
        straps = [(net, (x0 - lx, y0 - ly, x1 - lx, y1 - ly)) for net, (x0, y0, x1, y1) in layout["straps"][layer]]
        shapes = [shape for name, shape in obstructions if name == layer]
        shapes += [shape for name, shape_layer, shape in pin_shapes if shape_layer == layer]
        bare = [strap for net, strap in straps if not covered(strap, shapes)]
        beyond = [shape for shape in shapes if not covered(shape, [strap for net, strap in straps])]
        foreign = [(name, shape) for name, shape_layer, shape in pin_shapes if shape_layer == layer
                   and not covered(shape, [strap for net, strap in straps if net == name])]
        problems = []
        if not straps:
            problems.append("no straps in the layout")
        if bare:
            problems.append(f"{len(bare)} straps not covered")
        if beyond:
            problems.append(f"{len(beyond)} shapes beyond the straps")
        if foreign:
            problems.append(f"{len(foreign)} pin shapes off their own net's straps")
        report(f"lef {layer}", not problems,
               f"{len(straps)} straps of the layout, {len(shapes)} shapes in the abstract"
               + (", " + ", ".join(problems) if problems else ""))


def check_reference(lef, reference, path):
    # a drop-in for another release: the same outline, and every pin with the same direction, layers and shapes
    problems = []
    if (lef["size"], lef["origin"]) != (reference["size"], reference["origin"]):
        problems.append(f"SIZE {lef['size'][0]:.3f} by {lef['size'][1]:.3f} um against "
                        f"{reference['size'][0]:.3f} by {reference['size'][1]:.3f} um")
    missing = sorted(set(reference["pins"]) - set(lef["pins"]))
    extra = sorted(set(lef["pins"]) - set(reference["pins"]))
    moved = sorted(name for name in set(lef["pins"]) & set(reference["pins"])
                   if lef["pins"][name]["direction"] != reference["pins"][name]["direction"]
                   or sorted(lef["pins"][name]["shapes"]) != sorted(reference["pins"][name]["shapes"]))
    problems += [f"{name} missing" for name in missing[:4]] + [f"{name} not in {path}" for name in extra[:4]]
    problems += [f"{name} differs" for name in moved[:4]]
    report("lef against reference", not problems and bool(reference["pins"]),
           f"{len(reference['pins'])} pins and the outline of {path}: {len(missing)} missing, {len(extra)} added, "
           f"{len(moved)} changed" + (", " + "; ".join(problems) if problems else ""))


# timing models

def liberty_tokens(text, path):
    pattern = re.compile(r'\s+|\\\s*\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)
    position = 0
    while position < len(text):
        match = pattern.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Unparsed(f"{path}:{line}: {text[position:position + 40]!r}")
        token = match.group()
        position = match.end()
        if token.isspace() or token.startswith("/*") or token.startswith("\\"):
            continue
        yield token


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    tokens = list(liberty_tokens(open(path).read(), path))
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise Unparsed(f"{path}: ends inside a group")
        position += 1
        return tokens[position - 1]

    def values_until(closing):
        values = []
        while True:
            token = take()
            if token == closing:
                return values
            if token != ",":
                values.append(token.strip('"'))

    def body(group):
        while True:
            name = take()
            if name == "}":
                return group
            mark = take()
            if mark == ":":
                values = values_until(";")
                group.attributes[name] = values[0] if len(values) == 1 else values
            elif mark == "(":
                args = values_until(")")
                after = take()
                if after == "{":
                    group.groups.append(body(Group(name, args)))
                elif after == ";":
                    group.attributes[name] = args
                else:
                    raise Unparsed(f"{path}: {name}(...) followed by {after!r}")
            else:
                raise Unparsed(f"{path}: {name} followed by {mark!r}")

    if take() != "library" or take() != "(":
        raise Unparsed(f"{path}: no library group")
    library = Group("library", values_until(")"))
    if take() != "{":
        raise Unparsed(f"{path}: no library group")
    body(library)
    if position != len(tokens):
        raise Unparsed(f"{path}: text after the library group")
    return library


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0] if group.args else "scalar", {})
        self.variables = [template.get(f"variable_{axis}") for axis in (1, 2) if template.get(f"variable_{axis}")]
        self.indexes = []
        for axis in range(1, len(self.variables) + 1):
            raw = group.attributes.get(f"index_{axis}", template.get(f"index_{axis}"))
            self.indexes.append([float(value) for value in ",".join(raw).split(",")])
        rows = [[float(value) for value in row.split(",")] for row in group.attributes["values"]]
        self.values = rows if len(self.variables) == 2 else [rows[0]] if self.variables else [[rows[0][0]]]

    def at(self, point):
        if not self.variables:
            return self.values[0][0]
        weights = []
        for variable, index in zip(self.variables, self.indexes):
            value = point[variable]
            if len(index) == 1:
                weights.append([(0, 1.0)])
                continue
            upper = next((slot for slot in range(1, len(index)) if value <= index[slot]), len(index) - 1)
            share = (value - index[upper - 1]) / (index[upper] - index[upper - 1])
            weights.append([(upper - 1, 1.0 - share), (upper, share)])
        if len(weights) == 1:
            return sum(self.values[0][slot] * weight for slot, weight in weights[0])
        return sum(self.values[row][column] * row_weight * column_weight
                   for row, row_weight in weights[0] for column, column_weight in weights[1])

    def points(self, variable, limit):
        if variable not in self.variables:
            return []
        return [value for value in self.indexes[self.variables.index(variable)] if value <= limit]


def timing_model(path):
    library = read_liberty(path)
    templates = {}
    for group in library.groups:
        if group.kind.endswith("_template") and group.args:
            templates[group.args[0]] = {name: value for name, value in group.attributes.items()}
    cells = library.children("cell")
    if len(cells) != 1:
        raise Unparsed(f"{path}: {len(cells)} cells, one expected")
    pins = {}
    for group in cells[0].groups:
        members = [group] if group.kind == "pin" else group.children("pin") if group.kind == "bus" else []
        for pin in members:
            direction = pin.attributes.get("direction", group.attributes.get("direction"))
            arcs = []
            for timing in pin.children("timing"):
                tables = {table.kind: Table(table, templates) for table in timing.groups}
                arcs.append({"type": timing.attributes.get("timing_type", "combinational"),
                             "related": timing.attributes.get("related_pin"),
                             "early": "sdf_cond" in timing.attributes, "tables": tables})
            pins[pin.args[0]] = {"direction": direction, "clock": pin.attributes.get("clock") == "true",
                                 "arcs": arcs}
    return pins


def insertion(pins, clock):
    delays = {}
    for arc in pins.get(clock, {}).get("arcs", []):
        if arc["type"] in ("min_clock_tree_path", "max_clock_tree_path") and "cell_rise" in arc["tables"]:
            delays[arc["type"][:3]] = arc["tables"]["cell_rise"]
    return delays if len(delays) == 2 else None


def slews(tables, variable, limit):
    return sorted({0.0, limit, *(value for table in tables for value in table.points(variable, limit))})


def budgets(limits):
    clocks = {}
    for entry in limits.get("timing", {}).get("clock", []):
        if "func" in entry.get("modes", ["func"]) and "period_ns" in entry:
            for name in entry["name"]:
                clocks.setdefault(name, entry["period_ns"] * 1000)
    ports = []
    load = None
    for entry in limits.get("timing", {}).get("port", []):
        if "func" in entry.get("modes", ["func"]) and ("input_ns" in entry or "output_ns" in entry):
            ports.append(entry)
        if load is None and "load_ff" in entry and entry["name"] == ["*"]:
            load = entry["load_ff"]
    return clocks, ports, load


def budget_figures(arc, tree, entry, period, transition, load):
    # each figure is at most 0 where the port keeps its budget; the model counts from the clock pin,
    # the budgets from the clock at the registers, so the insertion delay is taken out on the safe side
    setup = arc["type"] == "setup_rising"
    hold = arc["type"] == "hold_rising"
    output = arc["type"] == "rising_edge"
    kinds = ("rise_constraint", "fall_constraint") if setup or hold else ("cell_rise", "cell_fall") if output else ()
    clock_variable = "related_pin_transition" if setup or hold else "input_net_transition"
    other_variable = "constrained_pin_transition" if setup or hold else "total_output_net_capacitance"
    tree_variable = tree["max"].variables[0]
    input_early, input_late = (value * 1000 for value in entry.get("input_ns", (0.0, 0.0)))
    output_early, output_late = (value * 1000 for value in entry.get("output_ns", (0.0, 0.0)))
    for kind in kinds:
        table = arc["tables"].get(kind)
        if table is None:
            continue
        others = slews([table], other_variable, transition) if setup or hold else [load]
        clock_slews = sorted(set(slews([table], clock_variable, transition))
                             | set(slews([tree["min"], tree["max"]], tree_variable, transition)))
        for clock_slew in clock_slews:
            early = tree["min"].at({tree_variable: clock_slew})
            late = tree["max"].at({tree_variable: clock_slew})
            for other in others:
                value = table.at({clock_variable: clock_slew, other_variable: other})
                where = f"clock transition {clock_slew:g} ps, " + (
                    f"data transition {other:g} ps" if not output else f"load {other:g} fF")
                if setup:
                    total = value + late + input_late
                    yield ("setup", total - period,
                           f"setup {value:.1f} + insertion {late:.1f} + input delay {input_late:g} = {total:.1f} ps, "
                           f"at most {period:g} ps, at {where}")
                elif hold:
                    total = value - early
                    yield ("hold", total - input_early,
                           f"hold {value:.1f} - insertion {early:.1f} = {total:.1f} ps, "
                           f"at most {input_early:g} ps, at {where}")
                else:
                    total = value - early
                    yield ("clock-to-output", total - (period - output_late),
                           f"clock-to-output {value:.1f} - insertion {early:.1f} = {total:.1f} ps, "
                           f"at most {period - output_late:g} ps, at {where}")
                    total = value - late
                    yield ("least clock-to-output", -output_early - total,
                           f"clock-to-output {value:.1f} - insertion {late:.1f} = {total:.1f} ps, "
                           f"at least {0.0 - output_early:g} ps, at {where}")


def check_liberty(corner, path, layout, clock_ports, limits, transition):
    pins = timing_model(path)
    ports = {name: pin["direction"] for name, pin in layout["pins"].items() if not pin["supply"]}
    wrong = [f"{name} missing" for name in sorted(set(ports) - set(pins))]
    wrong += [f"{name} not in the layout" for name in sorted(set(pins) - set(ports))]
    wrong += [f"{name} {pins[name]['direction']}, {direction} in the layout" for name, direction in sorted(ports.items())
              if name in pins and pins[name]["direction"] != direction]
    wrong += [f"{name} not marked as a clock" for name in sorted(clock_ports) if not pins.get(name, {}).get("clock")]
    wrong += [f"{name} marked as a clock" for name in sorted(pins) if pins[name]["clock"] and name not in clock_ports]
    report(f"liberty {corner} ports", not wrong,
           f"{len(ports)} ports with their directions, clocks {' '.join(sorted(clock_ports))}"
           + (", " + "; ".join(wrong[:8]) if wrong else ""))

    trees = {}
    for clock in sorted(clock_ports):
        tree = insertion(pins, clock)
        if tree is None:
            report(f"liberty {corner} {clock} insertion", False, "no min and max clock tree path on the clock pin")
            continue
        trees[clock] = tree
        variable = tree["max"].variables[0]
        print(f"liberty {corner} {clock} insertion delay in the model: "
              f"{tree['min'].at({variable: 0.0}):.1f} ps min, {tree['max'].at({variable: 0.0}):.1f} ps max "
              f"(min_clock_tree_path and max_clock_tree_path, rising edge, at 0 ps clock transition), "
              f"{tree['min'].at({variable: transition}):.1f} and {tree['max'].at({variable: transition}):.1f} ps "
              f"at {transition:g} ps")

    clocks, entries, load = budgets(limits)
    if load is None:
        report(f"liberty {corner} budgets", False, "no load_ff for all ports in the limits")
        return pins, trees
    for entry in entries:
        names = sorted(name for name in ports if any(fnmatch.fnmatchcase(name, pattern) for pattern in entry["name"]))
        group = " ".join(entry["name"])
        worst = {}
        without = []
        for name in names:
            arcs = [arc for arc in pins.get(name, {}).get("arcs", []) if arc["related"] in trees]
            if not arcs:
                without.append(name)
            for arc in arcs:
                if arc["related"] not in clocks:
                    raise Unparsed(f"no func period of {arc['related']} in the limits")
                for kind, figure, terms in budget_figures(arc, trees[arc["related"]], entry,
                                                          clocks[arc["related"]], transition, load):
                    if kind not in worst or figure > worst[kind][0]:
                        worst[kind] = (figure, terms, name)
        if without:
            print(f"note: liberty {corner} {group}: {len(without)} ports without an arc to a clock "
                  f"(unread inputs or constant outputs): {' '.join(without[:10])}")
        if not worst:
            report(f"liberty {corner} {group}", False, "no timing arc of these ports")
        for kind in ("setup", "hold", "clock-to-output", "least clock-to-output"):
            if kind in worst:
                figure, terms, name = worst[kind]
                report(f"liberty {corner} {group} {kind}", figure <= 0, f"{terms} ({name})")
    return pins, trees


def check_corner_order(models, clock_ports):
    # a fast model with the slow corner's figures is the known fault of sessions with several corners
    for (slow, slow_pins, slow_trees), (fast, fast_pins, fast_trees) in zip(models, models[1:]):
        slower = []
        for clock in sorted(clock_ports):
            if clock in slow_trees and clock in fast_trees:
                variable = slow_trees[clock]["max"].variables[0]
                if fast_trees[clock]["max"].at({variable: 0.0}) >= slow_trees[clock]["max"].at({variable: 0.0}):
                    slower.append(f"{clock} insertion")
        compared = 0
        for name, pin in sorted(fast_pins.items()):
            slow_arcs = {(arc["type"], arc["related"], arc["early"]): arc for arc in slow_pins.get(name, {}).get("arcs", [])}
            for arc in pin["arcs"]:
                if arc["type"] != "rising_edge" or "cell_rise" not in arc["tables"]:
                    continue
                fast_table = arc["tables"]["cell_rise"]
                slow_table = slow_arcs.get((arc["type"], arc["related"], arc["early"]), {}).get("tables", {}).get("cell_rise")
                point = {variable: index[0] for variable, index in zip(fast_table.variables, fast_table.indexes)}
                compared += 1
                if slow_table is None or fast_table.at(point) >= slow_table.at(point):
                    slower.append(f"{name} clock-to-output")
        report(f"liberty {fast} against {slow}", not slower and compared > 0,
               f"clock insertion and {compared} clock-to-output arcs compared"
               + (f", not faster at {fast}: " + " ".join(slower[:8]) if slower else f", all faster at {fast}"))


# netlists

def instances(path):
    text = open(path).read()
    module = re.search(r"^module\s+(\S+)\s*\((.*?)\);", text, re.S | re.M)
    if module is None:
        raise Unparsed(f"{path}: no module")
    ports = {name.strip() for name in module.group(2).split(",")}
    found = {}
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            found[match.group(2)] = match.group(1)
    return ports, found


def check_netlists(logic_path, physical_path, layout):
    logic_ports, logic = instances(logic_path)
    physical_ports, physical = instances(physical_path)
    supplies = {name for name, pin in layout["pins"].items() if pin["supply"]}
    signals = set(layout["pins"]) - supplies
    bus_names = {re.sub(r"\[\d+\]$", "", name) for name in signals}
    problems = []
    if logic_ports != bus_names:
        problems.append("ports of the netlist without physical cells differ from the layout's")
    if physical_ports != bus_names | supplies:
        problems.append("ports of the netlist with physical cells differ from the layout's and its supplies")
    stray = sorted(name for name, cell in logic.items() if PHYSICAL_CELLS.match(cell))
    if stray:
        problems.append(f"{len(stray)} fill, tap or decap cells in the netlist without them")
    changed = sorted(name for name, cell in logic.items() if physical.get(name) != cell)
    if changed:
        problems.append(f"{len(changed)} instances missing or of another cell in the netlist with physical cells")
    extra = sorted(name for name in set(physical) - set(logic) if not PHYSICAL_CELLS.match(physical[name]))
    if extra:
        problems.append(f"{len(extra)} logic instances only in the netlist with physical cells: {' '.join(extra[:4])}")
    report("netlists", not problems and bool(logic),
           f"{len(logic)} instances, and {len(physical) - len(logic)} fill, tap and decap cells beside them"
           + (", " + "; ".join(problems) if problems else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="final layout")
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the floorplan step")
    parser.add_argument("--floorplan-script", required=True, help="flow/floorplan.py, for the pin layers")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--reference-lef", help="abstract of a release whose outline and pins this one must keep")
    parser.add_argument("--liberty", action="append", required=True, metavar="CORNER=FILE",
                        help="timing model of a corner, slowest first")
    parser.add_argument("--sdc", required=True, help="func constraints, for the clock ports")
    parser.add_argument("--limits", required=True, help="sign-off limits with the port budgets")
    parser.add_argument("--netlist", required=True, help="netlist without fill, tap and decap cells")
    parser.add_argument("--physical-netlist", required=True, help="netlist with them")
    parser.add_argument("--transition", type=float, default=60.0,
                        help="highest clock and data transition at the ports, in ps")
    args = parser.parse_args()

    try:
        layout = read_def(args.layout)
        plan = json.load(open(args.floorplan))["pins"]
        layers = pin_layers(args.floorplan_script)
        check_lef(read_lef(args.lef), layout, plan, layers)
        if args.reference_lef:
            check_reference(read_lef(args.lef), read_lef(args.reference_lef), args.reference_lef)

        sdc = open(args.sdc).read()
        clock_ports = set(re.findall(r"^\s*create_clock\b.*\[get_ports\s+\{?([\w\[\]]+)\}?\]", sdc, re.M))
        if not clock_ports:
            raise Unparsed(f"{args.sdc}: no clock on a port")
        limits = tomllib.load(open(args.limits, "rb"))
        models = []
        for item in args.liberty:
            corner, _, path = item.partition("=")
            pins, trees = check_liberty(corner, path, layout, clock_ports, limits, args.transition)
            models.append((corner, pins, trees))
        check_corner_order(models, clock_ports)

        check_netlists(args.netlist, args.physical_netlist, layout)
    except (OSError, KeyError, ValueError, IndexError, Unparsed, tomllib.TOMLDecodeError, SyntaxError) as error:
        print(f"VIEWS CHECK FAIL: {type(error).__name__}: {error}")
        return 1

    if failures:
        print("VIEWS CHECK FAIL: " + ", ".join(failures))
        return 1
    print("VIEWS CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
