#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from design_metrics import lef_sizes
from unit_map import read_map, read_ports, unit_of_port

# legend order and colours; reset, scan and unattributed cells are grey
LEGEND = [
    ("ingest", ["ingest"], 0xe377c2),
] + [("lane %d" % lane, ["lane %d" % lane], colour) for lane, colour in enumerate(
    [0x1f77b4, 0xaec7e8, 0x2ca02c, 0x98df8a, 0x9467bd, 0xc5b0d5, 0x17becf, 0x9edae5])] + [
    ("channels and fetch", ["fetch"], 0xff7f0e),
    ("store memory ports", ["store memory"], 0xc49c94),
    ("store", ["store"], 0x8c564b),
    ("SINR and reciprocal", ["sinr"], 0xd62728),
    ("selection", ["selection"], 0xf2d600),
    ("writer", ["writer"], 0xbcbd22),
    ("registers", ["registers"], 0x393b79),
    ("clock tree", ["clock"], 0x000000),
    ("other", ["reset", "test", "none"], 0xa0a0a0),
]
MACRO_COLOUR = 0x000000
TEXT_COLOUR = 0x000000


def fail(message):
    print("picture: FAIL %s" % message)
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    placed = {}
    pins = {}
    die = None
    scale = None
    section = None
    pin = None
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    with open(path) as source:
        for line in source:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("PINS"):
                    section = "pins"
                elif line.startswith("NETS"):
                    break
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = component.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    placed[unescape(name)] = (master, int(x), int(y), orient)
                elif line.strip().startswith("-"):
                    fail("unparsed component in %s: %s" % (path, line.strip()))
            elif section == "pins":
                start = re.match(r"^\s*-\s+(\S+)\s.*USE SIGNAL", line)
                if start:
                    pin = unescape(start.group(1))
                elif line.strip().startswith("-"):
                    pin = None
                position = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if pin and position:
                    pins[pin] = (int(position.group(1)), int(position.group(2)))
    if scale is None or die is None:
        fail("no UNITS or DIEAREA in %s" % path)
    if not placed:
        fail("no placed components in %s" % path)
    return scale, die, placed, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--units", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary")
    parser.add_argument("--pixels-per-micron", type=float, default=6.0)
    arguments = parser.parse_args()

    import klayout.db as db
    import klayout.lay as lay

    units = read_map(arguments.units)
    sizes = lef_sizes(arguments.lef)
    scale, die, placed, pins = read_def(arguments.def_file)
    legend_of = {unit: index for index, (_, members, _) in enumerate(LEGEND) for unit in members}

    # every cell of the netlist must be placed; fill, taps and decaps stay undrawn
    missing = sorted(set(units) - set(placed))
    if missing:
        fail("%d instances of %s are not in %s, such as %s"
             % (len(missing), arguments.units, arguments.def_file, " ".join(missing[:3])))

    layout = db.Layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell("bse_units")
    unit_layers = [layout.layer(index + 1, 0) for index in range(len(LEGEND))]
    macro_layer = layout.layer(100, 0)
    text_layer = layout.layer(101, 0)
    die_layer = layout.layer(102, 0)
    text = db.TextGenerator.default_generator()

    def box(master, x, y, orient):
        if master not in sizes:
            fail("no LEF size for %s" % master)
        width, height = (round(size * scale) for size in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return db.Box(x, y, x + width, y + height)

    def label(words, x, y, height):
        region = text.text(words, layout.dbu, height).moved(round(x), round(y))
        top.shapes(text_layer).insert(region)

    area = collections.Counter()
    moments = collections.defaultdict(lambda: [0.0, 0.0])
    macros = []
    for name, (master, owner, _) in units.items():
        master, x, y, orient = placed[name]
        shape = box(master, x, y, orient)
        if master.startswith("fakeram"):
            macros.append((name, shape))
            continue
        index = legend_of[owner]
        top.shapes(unit_layers[index]).insert(shape)
        cell_area = shape.area() / scale / scale
        area[owner] += cell_area
        moments[owner][0] += cell_area * shape.center().x / scale
        moments[owner][1] += cell_area * shape.center().y / scale

    # macros outlined and named as in the floorplan drawing of the specification
    for name, shape in macros:
        channel = re.search(r"g_channel\[(\d+)\]\.g_bank\[(\d+)\]", name)
        memory = re.search(r"g_memory\[(\d+)\]\.u_(corr|power)", name)
        if channel:
            tag = "M%d" % (2 * int(channel.group(1)) + int(channel.group(2)))
        elif memory:
            tag = "%s%s" % ("C" if memory.group(2) == "corr" else "P", memory.group(1))
        else:
            tag = "?"
        top.shapes(macro_layer).insert(shape)
        label(tag, shape.left + 2 * scale, shape.top - 6 * scale, 4.0)

    x0, y0, x1, y1 = die
    top.shapes(die_layer).insert(db.Box(x0, y0, x1, y1))

    # signal pins as small squares in the colour of the unit that they serve
    pin_size = round(1.2 * scale)
    for port, (x, y) in pins.items():
        owner = unit_of_port(port) or "none"
        index = legend_of[owner]
        top.shapes(unit_layers[index]).insert(db.Box(x - pin_size, y - pin_size, x + pin_size, y + pin_size))

    # legend to the east of the die
    left = x1 + 12 * scale
    row = 9 * scale
    for index, (title, _, _) in enumerate(LEGEND + [("macro", [], MACRO_COLOUR)]):
        y = y1 - (index + 1) * row
        swatch = db.Box(round(left), round(y), round(left + 6 * scale), round(y + 6 * scale))
        top.shapes(macro_layer if index == len(LEGEND) else unit_layers[index]).insert(swatch)
        label(title, left + 9 * scale, y + 0.5 * scale, 5.0)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.show_layout(layout, False)
    view.clear_layers()

    def show(layer, colour, filled=True, width=1):
        properties = lay.LayerPropertiesNode()
        properties.source = "%s@1" % layout.get_info(layer)
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if filled else 1
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    # later layers are drawn on top, so the small clock cells stay visible
    order = [index for index, (title, _, _) in enumerate(LEGEND) if title != "clock tree"]
    order += [index for index, (title, _, _) in enumerate(LEGEND) if title == "clock tree"]
    for index in order:
        show(unit_layers[index], LEGEND[index][2])
    show(die_layer, 0x606060, False, 1)
    show(macro_layer, MACRO_COLOUR, False, 2)
    show(text_layer, TEXT_COLOUR)
    view.max_hier()
    view.zoom_box(db.DBox(x0 / scale - 4, y0 / scale - 4, (left / scale) + 85, y1 / scale + 4))
    width = round(((left / scale) + 89 - x0 / scale) * arguments.pixels_per_micron)
    height = round(((y1 - y0) / scale + 8) * arguments.pixels_per_micron)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    view.save_image(arguments.out, width, height)
    if not os.path.exists(arguments.out):
        fail("no picture written to %s" % arguments.out)

    lines = ["%-22s %10s %8s %8s" % ("unit", "area um2", "x um", "y um")]
    for title, members, _ in LEGEND:
        total = sum(area[unit] for unit in members)
        if total:
            x = sum(moments[unit][0] for unit in members) / total
            y = sum(moments[unit][1] for unit in members) / total
            lines.append("%-22s %10.1f %8.1f %8.1f" % (title, total, x, y))

    # distance from each pin to the nearest register that it meets in the same cycle; clock
    # gates are left out, because an enable may come from far without harm
    nearest = {}
    owners = collections.defaultdict(collections.Counter)
    for port, direction, name in read_ports(arguments.ports):
        if port not in pins:
            fail("no placed pin %s in %s" % (port, arguments.def_file))
        if name not in placed or name not in units:
            fail("no placed cell %s for port %s" % (name, port))
        if units[name][1] == "clock":
            continue
        master, x, y, orient = placed[name]
        centre = box(master, x, y, orient).center()
        distance = (abs(centre.x - pins[port][0]) + abs(centre.y - pins[port][1])) / scale
        nearest[port, direction] = min(distance, nearest.get((port, direction), distance))
        owners[re.sub(r"\[\d+\]$", "", port), direction][units[name][1]] += 1
    reach = collections.defaultdict(list)
    for (port, direction), distance in nearest.items():
        reach[re.sub(r"\[\d+\]$", "", port), direction].append(distance)
    lines.append("")
    lines.append("%-14s %-9s %5s %9s %9s %9s  %s" % ("port", "direction", "pins", "registers", "mean um",
                                                    "max um", "units"))
    for (group, direction), distances in sorted(reach.items()):
        lines.append("%-14s %-9s %5d %9d %9.1f %9.1f  %s" % (
            group, direction, len(distances), sum(owners[group, direction].values()),
            sum(distances) / len(distances), max(distances),
            ", ".join("%s %d" % item for item in owners[group, direction].most_common(3))))
    summary = "\n".join(lines) + "\n"
    print(summary, end="")
    if arguments.summary:
        with open(arguments.summary, "w") as out:
            out.write(summary)
    print("picture: %s, %d cells in %d units, %d macros, %d pins, die %.1f x %.1f um"
          % (arguments.out, sum(1 for master, _, _ in units.values() if not master.startswith("fakeram")),
             len(LEGEND), len(macros), len(pins), (x1 - x0) / scale, (y1 - y0) / scale))


if __name__ == "__main__":
    main()
