#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tomllib

SIDES = ("west", "north", "east", "south")
# a signal pin further than this from the outline is not on an edge
EDGE_TOLERANCE = 0.001

# DEF orientations as maps of a shape's offset from the pin origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def fail(message):
    sys.exit(f"pin_table: {message}")


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = ""
        self.use = "SIGNAL"
        self.ports = []


def read_def(path):
    # header, rows and pins; the file is read only up to the end of PINS
    scale = None
    die = None
    rows = []
    pins = []
    statement = ""
    in_pins = False
    try:
        source = open(path)
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    with source:
        for line in source:
            text = line.strip()
            if not in_pins:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    scale = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    points = [(int(x), int(y)) for x, y in POINT.findall(text)]
                    if len(points) != 2:
                        fail(f"the die of {path} is not a rectangle")
                    die = points
                elif text.startswith("ROW "):
                    words = text.split()
                    rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif re.match(r"PINS \d+ ;", text):
                    in_pins = True
                continue
            if text.startswith("END PINS"):
                break
            statement += " " + text
            if text.endswith(";"):
                pins.append(parse_pin(statement))
                statement = ""
    if scale is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA")
    if not in_pins or not pins:
        fail(f"{path} has no pins")
    if not rows:
        fail(f"{path} has no rows")
    return scale, die, rows, pins


def parse_pin(statement):
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    if len(words) < 2 or words[0] != "-":
        fail(f"cannot read the pin statement '{statement.strip()[:60]}'")
    pin = Pin(words[1].replace("\\", ""))
    port = None
    index = 2
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words):
            key = words[index + 1]
            index += 2
            if key == "NET":
                index += 1
            elif key == "DIRECTION":
                pin.direction = words[index]
                index += 1
            elif key == "USE":
                pin.use = words[index]
                index += 1
            elif key == "PORT":
                port = {"rects": [], "origin": None, "orientation": "N"}
                pin.ports.append(port)
            elif key == "LAYER":
                if port is None:
                    port = {"rects": [], "origin": None, "orientation": "N"}
                    pin.ports.append(port)
                layer = words[index]
                index += 1
                numbers = []
                while index < len(words) and len(numbers) < 4:
                    if re.fullmatch(r"-?\d+", words[index]):
                        numbers.append(int(words[index]))
                    elif words[index] not in ("(", ")"):
                        break
                    index += 1
                if len(numbers) != 4:
                    fail(f"pin {pin.name}: cannot read a shape on {layer}")
                port["rects"].append((layer, numbers))
            elif key in ("FIXED", "PLACED", "COVER"):
                if port is None:
                    fail(f"pin {pin.name} is placed before any shape")
                x, y = int(words[index + 1]), int(words[index + 2])
                port["origin"] = (x, y)
                port["orientation"] = words[index + 4]
                index += 5
        else:
            index += 1
    return pin


def shapes(pin):
    # every shape of a pin in die coordinates, as (layer, x0, y0, x1, y1)
    result = []
    for port in pin.ports:
        if port["origin"] is None:
            fail(f"pin {pin.name} is not placed")
        transform = ORIENTATIONS.get(port["orientation"])
        if transform is None:
            fail(f"pin {pin.name} has the orientation {port['orientation']}")
        ox, oy = port["origin"]
        for layer, (x0, y0, x1, y1) in port["rects"]:
            corners = [transform(x0, y0), transform(x1, y1)]
            xs = [ox + x for x, y in corners]
            ys = [oy + y for x, y in corners]
            result.append((layer, min(xs), min(ys), max(xs), max(ys)))
    return result


def core_box(rows):
    heights = sorted({y for x, y, count, step in rows})
    steps = [upper - lower for lower, upper in zip(heights, heights[1:]) if upper > lower]
    if not steps:
        fail("cannot find the row height from a single row")
    row_height = min(steps)
    return (min(x for x, y, count, step in rows), min(y for x, y, count, step in rows),
            max(x + count * step for x, y, count, step in rows), max(y for x, y, count, step in rows) + row_height)


def microns(value, scale):
    return f"{value / scale:.3f}"


def simple_table(header, rows, indent="   "):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = indent + "  ".join("=" * width for width in widths)
    lines = [rule, indent + "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(indent + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def directive(title, header, rows):
    return [f".. table:: {title}", ""] + simple_table(header, rows) + [""]


def pitch(positions, scale):
    # one step, or the range of steps where the pins sit on routing tracks
    steps = [abs(upper - lower) for lower, upper in zip(positions, positions[1:])]
    if not steps:
        return ""
    if max(steps) - min(steps) <= 1:
        return microns(steps[0], scale)
    return f"{microns(min(steps), scale)} to {microns(max(steps), scale)}"


def signal_pins(pins, die, scale):
    (die_x0, die_y0), (die_x1, die_y1) = die
    placed = []
    for pin in pins:
        if pin.use in ("POWER", "GROUND"):
            continue
        boxes = shapes(pin)
        if len(boxes) != 1:
            fail(f"pin {pin.name} has {len(boxes)} shapes, not one")
        layer, x0, y0, x1, y1 = boxes[0]
        distances = {"west": x0 - die_x0, "east": die_x1 - x1, "north": die_y1 - y1, "south": y0 - die_y0}
        side = min(distances, key=distances.get)
        if distances[side] > EDGE_TOLERANCE * scale:
            fail(f"pin {pin.name} lies {distances[side] / scale:.3f} um inside the outline")
        along = (y0 + y1) / 2 if side in ("west", "east") else (x0 + x1) / 2
        size = (x1 - x0, y1 - y0)
        placed.append({"name": pin.name, "direction": pin.direction.lower(), "layer": layer,
                       "side": side, "position": along, "size": size})
    if not placed:
        fail("the design has no signal pins")
    return placed


def bus_rows(placed, scale):
    groups = {}
    for pin in placed:
        match = re.fullmatch(r"(.*)\[(\d+)\]", pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        groups.setdefault((pin["side"], base), []).append((bit, pin))
    rows = []
    for (side, base), members in groups.items():
        members.sort(key=lambda member: -1 if member[0] is None else member[0])
        positions = [pin["position"] for bit, pin in members]
        bits = [bit for bit, pin in members]
        name = base if bits == [None] else f"{base}[{max(bits)}:{min(bits)}]"
        if bits != [None] and len(bits) == 1:
            name = f"{base}[{bits[0]}]"
        layers = sorted({pin["layer"] for bit, pin in members})
        directions = sorted({pin["direction"] for bit, pin in members})
        last = microns(positions[-1], scale) if len(positions) > 1 else ""
        rows.append((SIDES.index(side), min(positions),
                     [side, name, ", ".join(directions), len(members), ", ".join(layers),
                      microns(positions[0], scale), last, pitch(positions, scale)]))
    return [row for _, _, row in sorted(rows, key=lambda row: (row[0], row[1]))]


def supply_rows(pins, scale):
    rows = []
    for pin in pins:
        if pin.use not in ("POWER", "GROUND"):
            continue
        boxes = shapes(pin)
        for layer in sorted({box[0] for box in boxes}, key=natural_key):
            straps = [box for box in boxes if box[0] == layer]
            vertical = all(y1 - y0 > x1 - x0 for _, x0, y0, x1, y1 in straps)
            if vertical:
                centres = sorted((x0 + x1) / 2 for _, x0, y0, x1, y1 in straps)
                widths = {x1 - x0 for _, x0, y0, x1, y1 in straps}
                span = (min(box[2] for box in straps), max(box[4] for box in straps))
            else:
                centres = sorted((y0 + y1) / 2 for _, x0, y0, x1, y1 in straps)
                widths = {y1 - y0 for _, x0, y0, x1, y1 in straps}
                span = (min(box[1] for box in straps), max(box[3] for box in straps))
            width = microns(min(widths), scale) if len(widths) == 1 else "varies"
            rows.append([pin.name, layer, len(straps), "vertical" if vertical else "horizontal", width,
                         microns(centres[0], scale), microns(centres[-1], scale), pitch(centres, scale),
                         f"{microns(span[0], scale)} to {microns(span[1], scale)}"])
    if not rows:
        fail("the design has no supply pins")
    return rows


def outline_rows(die, core, placed, scale):
    (die_x0, die_y0), (die_x1, die_y1) = die
    core_x0, core_y0, core_x1, core_y1 = core
    rows = [
        ["die", f"{microns(die_x1 - die_x0, scale)} x {microns(die_y1 - die_y0, scale)} um, origin at the south-west corner"],
        ["core", f"{microns(core_x1 - core_x0, scale)} x {microns(core_y1 - core_y0, scale)} um, "
                 f"from ({microns(core_x0, scale)}, {microns(core_y0, scale)}) to "
                 f"({microns(core_x1, scale)}, {microns(core_y1, scale)})"],
        ["margin", f"{microns(core_x0 - die_x0, scale)} west, {microns(core_y0 - die_y0, scale)} south, "
                   f"{microns(die_x1 - core_x1, scale)} east, {microns(die_y1 - core_y1, scale)} north (um)"],
        ["signal pins", f"{len(placed)}"],
    ]
    for side in SIDES:
        on_side = [pin for pin in placed if pin["side"] == side]
        if not on_side:
            rows.append([f"{side} edge", "no pins"])
            continue
        layers = sorted({pin["layer"] for pin in on_side})
        sizes = sorted({(microns(pin["size"][0], scale), microns(pin["size"][1], scale)) for pin in on_side})
        shape = ", ".join(f"{width} x {height}" for width, height in sizes)
        positions = sorted(pin["position"] for pin in on_side)
        closest = min(upper - lower for lower, upper in zip(positions, positions[1:])) if len(positions) > 1 else 0
        rows.append([f"{side} edge", f"{len(on_side)} pins on {', '.join(layers)}, shapes {shape} um, "
                                     f"closest pitch {microns(closest, scale)} um"])
    return rows


def feed_rows(config_path):
    # feed points by rail and row, as the sign-off configuration gives them to the drop analysis
    try:
        with open(config_path, "rb") as source:
            config = tomllib.load(source)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {config_path} ({error})")
    sources = config.get("power", {}).get("sources", {})
    if not sources:
        fail(f"{config_path} has no [power] sources")
    rows = []
    for rail in sorted(sources):
        points = sources[rail]
        if not points:
            fail(f"{config_path} gives {rail} no feed point")
        by_row = {}
        for layer, x, y in points:
            by_row.setdefault((layer, y), []).append(x)
        for (layer, y), columns in sorted(by_row.items(), key=lambda item: item[0][1]):
            rows.append([rail, layer, f"{y:.3f}", len(columns), ", ".join(f"{x:.3f}" for x in sorted(columns))])
    return rows


def write(path, lines):
    # written whole or not at all
    temporary = path + ".part"
    with open(temporary, "w") as output:
        output.write("\n".join(lines).rstrip() + "\n")
    os.replace(temporary, path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--run", required=True, help="the run that made the layout")
    parser.add_argument("--table", required=True, help="outline, pins by bus and supply pins")
    parser.add_argument("--list", required=True, help="every signal pin")
    parser.add_argument("--config", required=True, help="sign-off configuration with the feed points")
    parser.add_argument("--feed", required=True, help="feed points of the supply")
    options = parser.parse_args()
    if not options.run.strip():
        fail("name the run that made the layout (--run)")

    scale, die, rows, pins = read_def(options.def_file)
    core = core_box(rows)
    placed = signal_pins(pins, die, scale)
    source = os.path.relpath(options.def_file)
    header = f".. generated by scripts/pin_table.py from {source} (make pin-table); do not edit"

    table = [header, ""]
    table += directive(f"Outline, layout of run {options.run}", ["item", "value"],
                       outline_rows(die, core, placed, scale))
    table += directive(f"Signal pins by port, layout of run {options.run}",
                       ["side", "port", "dir", "pins", "layer", "from (um)", "to (um)", "pitch (um)"],
                       bus_rows(placed, scale))
    table += directive(f"Supply pins, layout of run {options.run}",
                       ["rail", "layer", "straps", "direction", "width (um)", "first (um)", "last (um)",
                        "pitch (um)", "span (um)"],
                       supply_rows(pins, scale))

    ordered = sorted(placed, key=lambda pin: (SIDES.index(pin["side"]), pin["position"], natural_key(pin["name"])))
    listing = [header, ""]
    listing += directive(f"Signal pin positions, layout of run {options.run}",
                         ["side", "pin", "dir", "layer", "position (um)"],
                         [[pin["side"], pin["name"], pin["direction"], pin["layer"], microns(pin["position"], scale)]
                          for pin in ordered])

    feed = [f".. generated by scripts/pin_table.py from {os.path.relpath(options.config)} (make pin-table); do not edit", ""]
    feed += directive("Feed points", ["rail", "layer", "y (um)", "points", "x (um)"], feed_rows(options.config))

    # nothing is written until every input has been read
    write(options.table, table)
    write(options.list, listing)
    write(options.feed, feed)
    print(f"pin_table: {len(placed)} signal pins from {source} into {options.table} and {options.list}, "
          f"feed points into {options.feed}")


main()
