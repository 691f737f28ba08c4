import argparse

import odb

PITCH = 50.0
LAYER = "M9"

# each rail is fed on a 50 um grid; VSS sits half a pitch from VDD in both directions
OFFSETS = {"VDD": (PITCH / 2, PITCH / 2), "VSS": (PITCH, PITCH)}


def straps(block, net):
    result = []
    scale = block.getDbUnitsPerMicron()
    for swire in net.getSWires():
        for shape in swire.getWires():
            if shape.isVia() or shape.getTechLayer().getName() != LAYER:
                continue
            result.append(((shape.xMin() + shape.xMax()) / 2 / scale, shape.yMin() / scale, shape.yMax() / scale))
    return result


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

    lines = ["[power]"]
    for name, (x_start, y_start) in OFFSETS.items():
        candidates = straps(block, block.findNet(name))
        if not candidates:
            raise SystemExit(f"power_sources: {name} has no strap on {LAYER}")
        points = []
        x = x_start
        while x < width:
            centre, low, high = min(candidates, key=lambda strap: abs(strap[0] - x))
            y = y_start
            while y < height:
                points.append(f'["{LAYER}", {centre:.3f}, {min(max(y, low), high):.3f}]')
                y += PITCH
            x += PITCH
        lines.append(f"sources.{name} = [" + ", ".join(points) + "]")
    with open(options.out, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"power_sources: {options.out}")


main()
