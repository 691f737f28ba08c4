import argparse
import json
import os
import re
import sys

import odb

CORE_CHAINS = 7
CHANNEL_WIDTH = 10.0
ASPECT = 1.5
FROZEN_DIE = (0.0, 0.0, 250.128, 168.480)
FROZEN_CORE = (2.160, 2.160, 247.968, 166.320)
UTILIZATION_MIN = 0.60
UTILIZATION_MAX = 0.66
PLACED_UTILIZATION_MAX = 0.72
TOP_SIGNAL_LAYER = "M7"
POWER_LAYERS = ("M8", "M9")
TOLERANCE = 0.01

failures = []
notes = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def make_variables(path, values=None):
    values = {} if values is None else values
    for line in open(path):
        include = re.match(r"\s*include\s+\$\(dir \$\(DESIGN_CONFIG\)\)(\S+)\s*$", line)
        if include:
            make_variables(os.path.join(os.path.dirname(path), include.group(1)), values)
            continue
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def micron(block, value):
    return value / block.getDbUnitsPerMicron()


def box(block, rect):
    return [micron(block, rect.xMin()), micron(block, rect.yMin()),
            micron(block, rect.xMax()), micron(block, rect.yMax())]


def is_flop(master):
    return re.match(r"(SDF|DFF)", master.getName()) is not None


def is_tap(master):
    return master.getName().startswith("TAPCELL")


def output_iterm(inst):
    for iterm in inst.getITerms():
        if iterm.getIoType() == "OUTPUT" and iterm.getSigType() == "SIGNAL":
            return iterm
    return None


def signal_inputs(inst):
    return [iterm for iterm in inst.getITerms()
            if iterm.getIoType() == "INPUT" and iterm.getSigType() == "SIGNAL"]


def is_repeater(inst):
    name = inst.getMaster().getName()
    return re.match(r"(BUF|INV|CKINV|HB)", name) is not None and len(signal_inputs(inst)) == 1


def is_inverter(inst):
    return re.match(r"(INV|CKINV)", inst.getMaster().getName()) is not None


def sinks(net, seen=None, inverted=False, parity=None):
    # loads of a net, through buffers and inverters; parity, if given, gets each pin's inversion
    seen = seen if seen is not None else set()
    result = []
    if net is None or net.getName() in seen:
        return result
    seen.add(net.getName())
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            result.append(("port", bterm.getName()))
    for iterm in net.getITerms():
        if iterm.getIoType() != "INPUT":
            continue
        inst = iterm.getInst()
        if is_repeater(inst):
            output = output_iterm(inst)
            result.extend(sinks(output.getNet() if output else None, seen, inverted != is_inverter(inst), parity))
        else:
            result.append(("pin", iterm))
            if parity is not None:
                parity[iterm.getInst().getName() + "/" + iterm.getMTerm().getName()] = inverted
    return result


def source(net):
    # the port or clock gate output behind buffers and inverters, with the parity
    inverted = False
    for _ in range(64):
        if net is None:
            return None, inverted
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0], inverted
        drivers = [iterm for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"]
        if not drivers:
            return None, inverted
        inst = drivers[0].getInst()
        name = inst.getMaster().getName()
        if name.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
            continue
        if not is_repeater(inst):
            return None, inverted
        if is_inverter(inst):
            inverted = not inverted
        net = signal_inputs(inst)[0].getNet()
    return None, inverted


def check_config(config):
    check(config.get("MAX_ROUTING_LAYER") == TOP_SIGNAL_LAYER,
          f"routing: MAX_ROUTING_LAYER is {config.get('MAX_ROUTING_LAYER')}, not {TOP_SIGNAL_LAYER}")
    check(config.get("GPL_TIMING_DRIVEN") == "1", "placement: global placement is not timing-driven")
    check(config.get("CORNERS", "").split() == ["slow", "fast"], "timing: CORNERS is not 'slow fast'")


def check_outline(block, plan):
    die = box(block, block.getDieArea())
    core = box(block, block.getCoreArea())
    width = core[2] - core[0]
    height = core[3] - core[1]
    check(abs(width / height - ASPECT) < TOLERANCE * ASPECT,
          f"outline: core {width:.2f} x {height:.2f} um is not 3:2")
    check(all(abs(value - frozen) < 0.001 for value, frozen in zip(die, FROZEN_DIE)),
          f"outline: die {die}, not the frozen {FROZEN_DIE}")
    check(all(abs(value - frozen) < 0.001 for value, frozen in zip(core, FROZEN_CORE)),
          f"outline: core {core}, not the frozen {FROZEN_CORE}")
    share = (plan["logic_area_um2"] + plan["macro_area_um2"]) / (width * height)
    check(UTILIZATION_MIN <= share <= UTILIZATION_MAX,
          f"outline: starting utilization {100 * share:.1f}%, outside {100 * UTILIZATION_MIN:.0f} to "
          f"{100 * UTILIZATION_MAX:.0f}%")
    notes.append(f"core {width:.2f} x {height:.2f} um, die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")
    return die, core


def check_utilization(block, core):
    cells = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(("FILLER", "DECAP")):
            continue
        cells += micron(block, master.getWidth()) * micron(block, master.getHeight())
    area = (core[2] - core[0]) * (core[3] - core[1])
    check(cells / area <= PLACED_UTILIZATION_MAX,
          f"utilization: {100 * cells / area:.1f}% of the core, above {100 * PLACED_UTILIZATION_MAX:.0f}%")
    notes.append(f"utilization {100 * cells / area:.1f}% (cells, taps and macros over the core)")


def pin_edge(master):
    # the macro edge that holds the signal pins, in R0
    xs = []
    for mterm in master.getMTerms():
        if mterm.getSigType() != "SIGNAL":
            continue
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                xs.append(shape.xMin())
    if max(xs) <= master.getWidth() / 2:
        return "west"
    return "east"


def facing(master, orientation):
    edge = pin_edge(master)
    if orientation in ("MY", "R180"):
        return {"west": "east", "east": "west"}[edge]
    return edge


def check_macros(block, core, config):
    halo_x = float(config.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(config.get("MACRO_ROWS_HALO_Y", "0"))
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    check(len(macros) == 12, f"macros: {len(macros)} macros, not 12")
    boxes = {inst.getName(): box(block, inst.getBBox()) for inst in macros}
    tallest = max(inst.getMaster().getHeight() for inst in macros)
    for inst in macros:
        name = inst.getName()
        lx, ly, ux, uy = boxes[name]
        orientation = inst.getOrient()
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER", "PLACED"),
              f"macros: {name} is not placed")
        check(orientation in ("R0", "MY"), f"macros: {name} is turned ({orientation})")
        if inst.getMaster().getHeight() == tallest:
            check(abs(ly - core[1]) < TOLERANCE, f"macros: {name} is not on the south core edge")
        side = facing(inst.getMaster(), orientation)
        # the channel in front of the pins is free of other macros
        if side == "east":
            channel = [ux, ly, ux + CHANNEL_WIDTH, uy]
        else:
            channel = [lx - CHANNEL_WIDTH, ly, lx, uy]
        for other, (ox0, oy0, ox1, oy1) in boxes.items():
            if other == name:
                continue
            overlap = ox0 < channel[2] - TOLERANCE and ox1 > channel[0] + TOLERANCE \
                and oy0 < channel[3] - TOLERANCE and oy1 > channel[1] + TOLERANCE
            check(not overlap, f"macros: {other} stands in the channel in front of the pins of {name}")
        check(channel[0] >= core[0] - TOLERANCE and channel[2] <= core[2] + TOLERANCE,
              f"macros: the pins of {name} face the core edge")

    # keep-outs: no standard cell within the halo of a macro
    intruders = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_tap(master) or not inst.isPlaced():
            continue
        cx0, cy0, cx1, cy1 = box(block, inst.getBBox())
        for lx, ly, ux, uy in boxes.values():
            if cx0 < ux + halo_x - TOLERANCE and cx1 > lx - halo_x + TOLERANCE \
                    and cy0 < uy + halo_y - TOLERANCE and cy1 > ly - halo_y + TOLERANCE:
                intruders += 1
                break
    check(intruders == 0, f"keep-outs: {intruders} cells within {halo_x} x {halo_y} um of a macro")


def check_channels(block, plan):
    # the channels hold their own registers and the pin access, not spilled logic
    limit = plan["channel_density_pct"] / 100 + 0.1
    for channel in plan["channels"]:
        x0, y0, x1, y1 = (channel[key] for key in ("x0", "y0", "x1", "y1"))
        check(x1 - x0 >= CHANNEL_WIDTH - TOLERANCE, f"keep-outs: channel {channel['name']} is {x1 - x0:.2f} um wide")
        area = 0.0
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.isBlock() or is_tap(master) or not inst.isPlaced():
                continue
            x, y = (micron(block, value) for value in inst.getLocation())
            if x0 <= x < x1 and y0 <= y < y1:
                area += micron(block, master.getWidth()) * micron(block, master.getHeight())
        density = area / ((x1 - x0) * (y1 - y0))
        check(density <= limit, f"keep-outs: channel {channel['name']} is {100 * density:.0f}% full")
        notes.append(f"channel {channel['name']}: {x1 - x0:.2f} um wide, {100 * density:.0f}% cell area")


def check_pins(block, die):
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes = [box(block, bpin.getBBox()) for bpin in bterm.getBPins()]
        if not check(len(boxes) > 0, f"pins: {name} has no pin"):
            continue
        lx, ly, ux, uy = boxes[0]
        distances = {"west": lx - die[0], "east": die[2] - ux, "north": die[3] - uy, "south": ly - die[1]}
        side = min(distances, key=distances.get)
        check(distances[side] <= TOLERANCE, f"pins: {name} lies {distances[side]:.3f} um inside the die edge")
        wanted = "west" if name.startswith("est_") else "east" if name.startswith("res_") else "north"
        check(side == wanted, f"pins: {name} is on the {side} edge, not the {wanted}")
        layers = {bpin.getBoxes()[0].getTechLayer().getName() for bpin in bterm.getBPins()}
        check(all(layer_number(layer) <= layer_number(TOP_SIGNAL_LAYER) for layer in layers),
              f"routing: pin {name} on {layers}")


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d", name) else 99


def check_power(block):
    for net in block.getNets():
        layers = set()
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia():
                    layers.add(shape.getTechLayer().getName())
        if net.getSigType() in ("POWER", "GROUND"):
            for layer in POWER_LAYERS:
                check(layer in layers, f"power: {net.getName()} has no straps on {layer}")
        else:
            check(not (layers & set(POWER_LAYERS)), f"routing: signal net {net.getName()} on {layers}")
        for wire in [net.getWire()] if net.getWire() else []:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                step = decoder.next()
                if step == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None:
                    check(layer_number(layer.getName()) <= layer_number(TOP_SIGNAL_LAYER),
                          f"routing: {net.getName()} routed on {layer.getName()}")


def check_taps(block):
    taps = {}
    for inst in block.getInsts():
        if is_tap(inst.getMaster()):
            x, y = inst.getLocation()
            taps.setdefault(y, []).append(x)
    bare = 0
    for row in block.getRows():
        rect = row.getBBox()
        if not any(rect.xMin() <= x < rect.xMax() for x in taps.get(rect.yMin(), [])):
            bare += 1
    check(bare == 0, f"taps: {bare} rows without a tap")


def check_scan(block):
    flops = [inst for inst in block.getInsts() if is_flop(inst.getMaster())]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDF")]
    check(not plain, f"scan: {len(plain)} flops without scan, such as {plain[:3]}")
    scan_enable = block.findBTerm("scan_en").getNet()
    parity = {}
    enabled = {iterm.getInst().getName() for kind, iterm in sinks(scan_enable, parity=parity) if kind == "pin"
               and iterm.getMTerm().getName() == "SE"}
    inverted = sorted(name for name, value in parity.items() if value and name.endswith("/SE"))
    check(not inverted, f"scan: {len(inverted)} enables behind an odd number of inverters, such as {inverted[:3]}")
    gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
    missing = [inst.getName() for inst in flops + gates if inst.getName() not in enabled
               and not inst.getMaster().getName().startswith("DFF")]
    check(not missing, f"scan: {len(missing)} scan or clock gate enables not on scan_en, such as {missing[:3]}")

    stitched = set()
    chains = 0
    for chain in range(CORE_CHAINS + 1):
        port = block.findBTerm(f"scan_in[{chain}]")
        if not check(port is not None, f"scan: no port scan_in[{chain}]"):
            continue
        net = port.getNet()
        members = []
        end = None
        for _ in range(len(flops) + 1):
            loads = [(kind, item) for kind, item in sinks(net)
                     if kind == "port" and item.startswith("scan_out")
                     or kind == "pin" and item.getMTerm().getName() == "SI"]
            if len(loads) != 1:
                break
            kind, item = loads[0]
            if kind == "port":
                end = item
                break
            inst = item.getInst()
            if inst.getName() in stitched:
                break
            stitched.add(inst.getName())
            members.append(inst)
            net = inst.findITerm("QN").getNet()
        if not check(end == f"scan_out[{chain}]" and members,
                     f"scan: chain {chain} from scan_in[{chain}] ends at {end} after {len(members)} flops"):
            continue
        chains += 1
        domains = set()
        for inst in members:
            port_name, inverted = source(inst.findITerm("CLK").getNet())
            if inst.getMaster().getName().startswith("SDFL"):
                inverted = not inverted
            domains.add((port_name, inverted))
        wanted = ("pclk" if chain == CORE_CHAINS else "clk_core", False)
        check(domains == {wanted}, f"scan: chain {chain} is clocked by {sorted(domains, key=str)}, not {wanted}")
        check(not re.search(r"\.meta_q", members[-1].getName()),
              f"scan: chain {chain} ends on a synchroniser's first stage {members[-1].getName()}")
        notes.append(f"chain {chain}: {len(members)} flops on {wanted[0]}")
    loose = [inst.getName() for inst in flops if inst.getName() not in stitched]
    check(not loose, f"scan: {len(loose)} flops in no chain, such as {loose[:3]}")
    check(chains == CORE_CHAINS + 1, f"scan: {chains} chains, not {CORE_CHAINS + 1}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--config", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--no-scan", action="store_true")
    options = parser.parse_args()

    config = {}
    for path in options.config:
        make_variables(path, config)
    plan = json.load(open(options.floorplan))
    database = odb.dbDatabase.create()
    for lef in options.lef:
        odb.read_lef(database, lef)
    chip = odb.read_def(database.getTech(), options.def_file)
    if chip is None:
        sys.exit(f"check_layout: cannot read {options.def_file}")
    block = chip.getBlock()

    check_config(config)
    die, core = check_outline(block, plan)
    check_utilization(block, core)
    check_macros(block, core, config)
    check_channels(block, plan)
    check_pins(block, die)
    check_power(block)
    check_taps(block)
    if not options.no_scan:
        check_scan(block)

    for note in notes:
        print(f"note: {note}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{'LAYOUT CHECK PASS' if not failures else 'LAYOUT CHECK FAIL'}: {len(failures)} failures")
    sys.exit(1 if failures else 0)


main()
