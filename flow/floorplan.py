import argparse
import json
import math
import os
import re
import sys

from openroad import Design, Tech

# outline frozen at the RTL freeze: the 3:2 core that the netlist of run reset-2 gave at 63%
CORE_WIDTH = 245.808
CORE_HEIGHT = 164.160
CORE_MARGIN = 2.16
UTILIZATION_MIN = 0.60
UTILIZATION_MAX = 0.66
SITE_WIDTH = 0.054
MACRO_STEP_Y = 0.048
CHANNEL_WIDTH = 10.0
CHANNEL_DENSITY = 40
# memories back to back keep their obstructions apart by more than the wide-metal spacing of M4 (0.072 um)
MACRO_GAP = 0.2
# stacked memories leave room for the access wire of a pin next to the joint
MACRO_STACK_GAP = 0.48
PIN_EDGE_CLEARANCE = 4.0
PIN_MIN_PITCH = 0.432
HORIZONTAL_PIN_LAYER = "M4"
VERTICAL_PIN_LAYER = "M5"


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def snap_down(value, step):
    return math.floor(round(value / step, 6)) * step


def plain_name(name):
    return name.replace("\\", "")


def load_design(netlist, lefs, top):
    tech = Tech()
    for lef in lefs:
        tech.readLef(lef)
    design = Design(tech)
    design.readVerilog(netlist)
    design.link(top)
    return tech, design


def iterm_net(inst, pin):
    iterm = inst.findITerm(pin)
    if iterm is None or iterm.getNet() is None:
        return None
    return iterm.getNet().getName()


def pair_by_write_data(macros):
    groups = {}
    for inst in macros:
        key = iterm_net(inst, "wd_in[0]") or inst.getName()
        groups.setdefault(key, []).append(inst)
    pairs = [sorted(group, key=lambda inst: natural_key(inst.getName())) for group in groups.values()]
    if any(len(pair) != 2 for pair in pairs):
        ordered = sorted(macros, key=lambda inst: natural_key(inst.getName()))
        pairs = [ordered[index:index + 2] for index in range(0, len(ordered), 2)]
    return sorted(pairs, key=lambda pair: natural_key(pair[0].getName()))


def classify_macros(block):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not macros:
        sys.exit("floorplan: the netlist has no macro")
    heights = sorted({inst.getMaster().getHeight() for inst in macros})
    estimate = [inst for inst in macros if inst.getMaster().getHeight() == heights[-1]]
    small = [inst for inst in macros if inst.getMaster().getHeight() != heights[-1]]

    # channels: both banks of a group share the write-data register
    channels = pair_by_write_data(estimate)

    # correlation pair and power pair, each sharing its write data
    small_pairs = pair_by_write_data(small)
    correlation = [pair for pair in small_pairs if re.search("corr", pair[0].getName())]
    power = [pair for pair in small_pairs if re.search("pow", pair[0].getName())]
    if len(correlation) != 1 or len(power) != 1:
        correlation, power = small_pairs[:1], small_pairs[1:2]
    return channels, correlation[0] if correlation else [], power[0] if power else []


def cell_areas(block):
    logic = 0.0
    macro = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / (block.getDbUnitsPerMicron() ** 2)
        if master.isBlock():
            macro += area
        else:
            logic += area
    return logic, macro


def micron(block, value):
    return value / block.getDbUnitsPerMicron()


def place_row(block, channels, correlation, power, core):
    lx, ly, ux, uy = core
    placements = []
    channel_boxes = []
    x = lx
    for index, (bank0, bank1) in enumerate(channels):
        width0 = micron(block, bank0.getMaster().getWidth())
        width1 = micron(block, bank1.getMaster().getWidth())
        if index > 0:
            x = snap_up(x + MACRO_GAP, SITE_WIDTH)
        placements.append((bank0, x, ly, "MY", f"estimate g{index} bank 0"))
        x = snap_up(x + width0 + CHANNEL_WIDTH, SITE_WIDTH)
        channel_boxes.append({"name": f"c{index}", "x0": x - CHANNEL_WIDTH, "x1": x,
                              "y0": ly, "y1": ly + micron(block, bank0.getMaster().getHeight())})
        placements.append((bank1, x, ly, "R0", f"estimate g{index} bank 1"))
        x = x + width1

    # correlation and power block, west column facing east, east column facing west
    block_width = 0.0
    block_height = 0.0
    if correlation and power:
        column = micron(block, correlation[0].getMaster().getWidth())
        block_width = 2 * column + CHANNEL_WIDTH
        block_height = 2 * micron(block, correlation[0].getMaster().getHeight()) + MACRO_STACK_GAP
    west = snap_up(x + MACRO_GAP, SITE_WIDTH)
    south = ly
    corner = False
    if west + block_width > ux:
        corner = True
        west = snap_down(ux - block_width - CHANNEL_WIDTH, SITE_WIDTH)
        south = snap_down(uy - block_height, MACRO_STEP_Y)
    if correlation and power:
        half = micron(block, power[0].getMaster().getHeight()) + MACRO_STACK_GAP
        east = snap_up(west + column + CHANNEL_WIDTH, SITE_WIDTH)
        placements.append((power[0], west, south, "MY", "power bank 0"))
        placements.append((correlation[0], west, south + half, "MY", "correlation bank 0"))
        placements.append((power[1], east, south, "R0", "power bank 1"))
        placements.append((correlation[1], east, south + half, "R0", "correlation bank 1"))
        channel_boxes.append({"name": "c4", "x0": east - CHANNEL_WIDTH, "x1": east,
                              "y0": south, "y1": south + block_height})
    return placements, channel_boxes, corner


def spread(wanted, low, high, pitch):
    # keep the order, push apart to the pitch, then pull back inside the span
    positions = []
    for value in wanted:
        value = max(value, low)
        if positions and value < positions[-1] + pitch:
            value = positions[-1] + pitch
        positions.append(value)
    if positions and positions[-1] > high:
        shift = positions[-1] - high
        positions = [value - shift for value in positions]
        for index in range(len(positions) - 2, -1, -1):
            if positions[index] > positions[index + 1] - pitch:
                positions[index] = positions[index + 1] - pitch
    if positions and positions[0] < low:
        sys.exit("floorplan: the pins do not fit on their edge")
    return positions


def evenly(names, low, high):
    if len(names) == 1:
        return {names[0]: (low + high) / 2}
    step = (high - low) / (len(names) - 1)
    return {name: low + index * step for index, name in enumerate(names)}


def along(names, low, high):
    # first name at the top of the edge
    values = spread(sorted(evenly(names, low, high).values()), low, high, PIN_MIN_PITCH)
    return dict(zip(names, reversed(values)))


def bus(ports, base):
    members = [name for name in ports if re.fullmatch(rf"{re.escape(base)}(\[\d+\])?", name)]
    return sorted(members, key=natural_key)


def place_pins(block, core, die, row_top):
    lx, ly, ux, uy = core
    die_width, die_height = die
    ports = [plain_name(bterm.getName()) for bterm in block.getBTerms()]
    width = ux - lx
    low = row_top + PIN_EDGE_CLEARANCE
    high = uy - PIN_EDGE_CLEARANCE

    # west: estimate stream, control at the top, data below in bit order
    west_names = (bus(ports, "est_tvalid") + bus(ports, "est_tready") + bus(ports, "est_tlast")
                  + list(reversed(bus(ports, "est_tuser"))) + list(reversed(bus(ports, "est_tdata"))))
    west = along(west_names, low, high)

    # east: result stream
    east_names = (bus(ports, "res_tvalid") + bus(ports, "res_tready") + bus(ports, "res_tlast")
                  + list(reversed(bus(ports, "res_tdata"))))
    east = along(east_names, low, high)

    # north: one scan pair above each strip of the core chains, clock and test in the middle, apb to the east
    wanted = {}
    core_chains = len(bus(ports, "scan_in")) - 1
    for chain in range(core_chains):
        centre = lx + (chain + 0.5) * width / core_chains
        wanted[f"scan_in[{chain}]"] = centre - 1.0
        wanted[f"scan_out[{chain}]"] = centre + 1.0
    middle = lx + 0.5 * width
    for offset, name in zip((-3.0, -1.5, 1.5, 3.0), ("scan_en", "core_rst_n", "clk_core", "test_mode")):
        wanted[name] = middle + offset
    apb_names = (bus(ports, "pclk") + bus(ports, "presetn") + bus(ports, "apb_paddr") + bus(ports, "apb_psel")
                 + bus(ports, "apb_penable") + bus(ports, "apb_pwrite") + bus(ports, "apb_pready")
                 + bus(ports, "apb_pslverr") + bus(ports, "irq") + bus(ports, "apb_pwdata")
                 + bus(ports, "apb_prdata") + [f"scan_in[{core_chains}]", f"scan_out[{core_chains}]"])
    wanted.update(evenly(apb_names, lx + 0.66 * width, ux - PIN_EDGE_CLEARANCE))
    north_names = sorted(wanted, key=lambda name: wanted[name])
    north = dict(zip(north_names, spread([wanted[name] for name in north_names],
                                         lx + PIN_EDGE_CLEARANCE, ux - PIN_EDGE_CLEARANCE, PIN_MIN_PITCH)))

    placed = set(west) | set(east) | set(north)
    missing = [name for name in ports if name not in placed]
    if missing:
        sys.exit(f"floorplan: no side for ports {missing}")
    pins = []
    for name, y in west.items():
        pins.append((name, HORIZONTAL_PIN_LAYER, 0.0, y, "west"))
    for name, y in east.items():
        pins.append((name, HORIZONTAL_PIN_LAYER, die_width, y, "east"))
    for name, x in north.items():
        pins.append((name, VERTICAL_PIN_LAYER, x, die_height, "north"))
    return pins


def tcl_name(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--top", default="bse")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)

    # the design's database lives only as long as its technology object
    tech, design = load_design(options.netlist, options.lef, options.top)
    block = design.getBlock()
    logic, macro = cell_areas(block)
    width, height = CORE_WIDTH, CORE_HEIGHT
    utilization = (logic + macro) / (width * height)
    if not UTILIZATION_MIN <= utilization <= UTILIZATION_MAX:
        sys.exit(f"floorplan: the netlist fills {100 * utilization:.1f}% of the frozen core, outside "
                 f"{100 * UTILIZATION_MIN:.0f} to {100 * UTILIZATION_MAX:.0f}%")
    core = (CORE_MARGIN, CORE_MARGIN, CORE_MARGIN + width, CORE_MARGIN + height)
    die = (width + 2 * CORE_MARGIN, height + 2 * CORE_MARGIN)

    channels, correlation, power = classify_macros(block)
    placements, channel_boxes, corner = place_row(block, channels, correlation, power, core)
    row_top = max(y + micron(block, inst.getMaster().getHeight())
                  for inst, x, y, orientation, role in placements if y == core[1])
    pins = place_pins(block, core, die, row_top)

    with open(os.path.join(options.out, "floorplan.mk"), "w") as output:
        output.write(f"export DIE_AREA = 0 0 {die[0]:.3f} {die[1]:.3f}\n")
        output.write(f"export CORE_AREA = {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}\n")

    with open(os.path.join(options.out, "macros.tcl"), "w") as output:
        for inst, x, y, orientation, role in placements:
            output.write(f"# {role}\n")
            output.write(f"place_macro -macro_name {tcl_name(plain_name(inst.getName()))} "
                         f"-location {{{x:.3f} {y:.3f}}} -orientation {orientation}\n")

        # the placer fills free channels with lane logic, which crowds the macro pins
        output.write("\n# channels: placement held to a partial density\n")
        output.write("set block [ord::get_db_block]\n")
        for channel in channel_boxes:
            corners = " ".join(f"[ord::microns_to_dbu {channel[key]:.3f}]" for key in ("x0", "y0", "x1", "y1"))
            output.write(f"set blockage [odb::dbBlockage_create $block {corners}]\n")
            output.write(f"$blockage setMaxDensity {CHANNEL_DENSITY}\n")
            output.write("$blockage setSoft\n")

    with open(os.path.join(options.out, "pins.tcl"), "w") as output:
        for name, layer, x, y, side in pins:
            output.write(f"place_pin -pin_name {tcl_name(name)} -layer {layer} "
                         f"-location {{{x:.3f} {y:.3f}}} -force_to_die_boundary\n")

    summary = {
        "logic_area_um2": round(logic, 3),
        "macro_area_um2": round(macro, 3),
        "utilization": round(utilization, 4),
        "utilization_range": [UTILIZATION_MIN, UTILIZATION_MAX],
        "die": [0.0, 0.0, round(die[0], 3), round(die[1], 3)],
        "core": [round(value, 3) for value in core],
        "channel_width_um": CHANNEL_WIDTH,
        "channel_density_pct": CHANNEL_DENSITY,
        "corner_block": corner,
        "channels": channel_boxes,
        "macros": [{"name": plain_name(inst.getName()), "role": role, "orientation": orientation,
                    "x": round(x, 3), "y": round(y, 3)}
                   for inst, x, y, orientation, role in placements],
        "pins": {name: side for name, layer, x, y, side in pins},
    }
    with open(os.path.join(options.out, "floorplan.json"), "w") as output:
        json.dump(summary, output, indent=1)
    print(f"floorplan: logic {logic:.1f} um2, macros {macro:.1f} um2, frozen core {width:.3f} x {height:.3f} um, "
          f"utilization {100 * utilization:.1f}%")


main()
