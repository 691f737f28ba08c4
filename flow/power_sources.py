import argparse

import odb

PITCH = 50.0
TOP = "M9"
BELOW = "M8"


def strap_centres(block, net, layer, vertical):
    result = []
    scale = block.getDbUnitsPerMicron()
    for swire in net.getSWires():
        for shape in swire.getWires():
            if shape.isVia() or shape.getTechLayer().getName() != layer:
                continue
            if vertical:
                result.append((shape.xMin() + shape.xMax()) / 2 / scale)
            else:
                result.append((shape.yMin() + shape.yMax()) / 2 / scale)
    return sorted(set(result))


def lattice(start, length):
    points = []
    value = start
    while value < length:
        points.append(value)
        value += PITCH
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    database = odb.dbDatabase.create()
    for lef in options.lef:
        odb.read_lef(database, lef)
    block = odb.read_def(database.getTech(), options.def_file).getBlock()
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = die.xMax() / scale
    height = die.yMax() / scale

    # the two rails interleave on a 25 um checkerboard, point-symmetric about the die centre, so
    # that VDD and VSS leave the same edge margins
    columns = int(width // (PITCH / 2))
    rows = int(height // (PITCH / 2))
    x_start = (width - (columns - 1) * PITCH / 2) / 2
    y_start = (height - (rows - 1) * PITCH / 2) / 2
    starts = {"VDD": (x_start, y_start), "VSS": (x_start + PITCH / 2, y_start + PITCH / 2)}

    # each bump lands on a crossing of its rail's M9 and M8 straps, where both layers take the
    # current at once
    lines = ["[power]"]
    for name, (x_first, y_first) in starts.items():
        net = block.findNet(name)
        columns_m9 = strap_centres(block, net, TOP, vertical=True)
        rows_m8 = strap_centres(block, net, BELOW, vertical=False)
        if not columns_m9 or not rows_m8:
            raise SystemExit(f"power_sources: {name} has no straps on {TOP} and {BELOW}")
        points = []
        for x in lattice(x_first, width):
            for y in lattice(y_first, height):
                column = min(columns_m9, key=lambda centre: abs(centre - x))
                row = min(rows_m8, key=lambda centre: abs(centre - y))
                points.append(f'["{TOP}", {column:.3f}, {row:.3f}]')
        lines.append(f"sources.{name} = [" + ", ".join(points) + "]")
    with open(options.out, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"power_sources: {options.out}")


main()
