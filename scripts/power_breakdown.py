#!/usr/bin/env python3
import argparse
import collections
import gzip
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from design_metrics import group_end, repeater_input
from power_ratios import rst_table
from unit_map import CLOCKS, UNITS, Design, clock_tree, read_map

WORKLOADS = ("full", "quarter", "idle")
WORKLOAD_NAMES = {"full": "full load", "quarter": "quarter load", "idle": "idle"}
TOLERANCE = 0.001

UNIT_GROUPS = [
    ("lanes", ["lane %d" % lane for lane in range(8)]),
    ("fetch and channels", ["fetch"]),
    ("store and its memory ports", ["store", "store memory"]),
    ("SINR and selection", ["sinr", "selection"]),
    ("ingest", ["ingest"]),
    ("writer", ["writer"]),
    ("registers and APB", ["registers"]),
    ("other", ["reset", "test", "clock", "none"]),
]
GROUP_OF_UNIT = {unit: group for group, units in UNIT_GROUPS for unit in units}

CLOCK_PARTS = [("root", "root buffers"), ("gate", "clock gates"), ("leaf", "leaf buffers")]
SINK_KINDS = [("flop", "flop clock pins"), ("sram", "SRAM clock pins"), ("gate", "clock gates"),
              ("buffer", "clock buffer inputs"), ("other", "other pins")]

HOLD_ENDS = [
    ("scan", "flop scan input (SI)"),
    ("data", "flop data input (D)"),
    ("wd_in", "SRAM write data (wd_in)"),
    ("addr_in", "SRAM address (addr_in)"),
    ("we_in", "SRAM write enable (we_in)"),
    ("ce_in", "SRAM chip enable (ce_in)"),
    ("sram", "SRAM other pins"),
    ("enable", "clock gate enable"),
    ("port", "output port"),
    ("several", "ends of several kinds"),
    ("other", "logic inputs and other pins"),
]

# the resizer names its cells as a prefix and a number, with no underscore between them
REPAIR_NAME = re.compile(r"([A-Za-z][A-Za-z_]*[A-Za-z])\d+$")
THRESHOLDS = [("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")]
NUMBER = re.compile(r"-?\d+(\.\d*)?(e[-+]?\d+)?$")


def fail(message):
    print("power breakdown: FAIL %s" % message)
    sys.exit(1)


def guarded(what, function, *arguments):
    try:
        return function(*arguments)
    except SystemExit:
        fail("%s, see the message above" % what)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def short(master):
    return master.replace("_ASAP7_75t_", "_")


def masters_text(counter):
    return ", ".join("%s %d" % (short(master), count) for master, count in counter.most_common()) or "none"


# power files

def instance_power(path):
    if not os.path.exists(path):
        fail("missing %s" % path)
    powers = {}
    table = False
    for line in open(path):
        text = line.strip()
        if not table:
            table = text.startswith("---")
            continue
        if not text:
            continue
        fields = text.split(None, 4)
        if len(fields) != 5 or not all(NUMBER.match(field) for field in fields[:4]):
            fail("unparsed line in %s: %s" % (path, text))
        name = unescape(fields[4])
        if name in powers:
            fail("%s appears twice in %s" % (name, path))
        powers[name] = [1000 * float(field) for field in fields[:4]]
    if not powers:
        fail("no instance lines in %s" % path)
    return powers


def report_groups(path):
    if not os.path.exists(path):
        fail("missing %s" % path)
    groups = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 6 and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            if not all(NUMBER.match(field) for field in fields[1:5]):
                fail("unparsed line in %s: %s" % (path, line.strip()))
            groups[fields[0].lower()] = [1000 * float(field) for field in fields[1:5]]
    for group in ("sequential", "combinational", "clock", "macro", "pad"):
        if group not in groups:
            fail("no %s line in %s" % (group, path))
    return groups


# capacitances

def pin_capacitances(paths):
    capacitances = {}
    for path in paths:
        if not os.path.exists(path):
            fail("missing %s" % path)
        if path.endswith(".gz"):
            with gzip.open(path, "rt") as source:
                text = source.read()
        else:
            text = open(path).read()
        unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
        if not unit or unit.group(2).lower() not in ("ff", "pf"):
            fail("no capacitive_load_unit in ff or pf in %s" % path)
        scale = float(unit.group(1)) * (1000.0 if unit.group(2).lower() == "pf" else 1.0)
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            body = text[match.end() - 1:group_end(text, match.end() - 1) + 1]
            for pin in re.finditer(r"\n\s*(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end() - 1:group_end(body, pin.end() - 1) + 1]
                value = re.search(r"\n\s*capacitance\s*:\s*([-+\d.eE]+)", pin_body)
                if value:
                    capacitances.setdefault((match.group(1), pin.group(2)), float(value.group(1)) * scale)
    return capacitances


# The writer leaves the pin capacitances out when the header says PIN_CAP NONE,
# so the total of a *D_NET is the wire alone. Every other header is refused because
# the split would count the pins twice.
def wire_capacitances(path, wanted, find):
    if not os.path.exists(path):
        fail("missing %s" % path)
    names = {}
    wires = {}
    header = {}
    current = None
    in_caps = False
    mapping = False
    with open(path) as spef:
        for line in spef:
            if current is not None:
                if line.startswith("*CAP"):
                    in_caps = True
                elif line.startswith(("*RES", "*END", "*INDUC")):
                    in_caps = False
                    if line.startswith("*END"):
                        current = None
                elif in_caps and line.strip():
                    fields = line.split()
                    if len(fields) not in (3, 4) or not NUMBER.match(fields[-1]):
                        fail("unparsed capacitance in %s: %s" % (path, line.strip()))
                    wires[current][1] += float(fields[-1])
                continue
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3 or not NUMBER.match(fields[2]):
                    fail("unparsed line in %s: %s" % (path, line.strip()))
                net = find(names.get(fields[1], unescape(fields[1])))
                if net in wanted:
                    if net in wires:
                        fail("%s holds the net %s twice" % (path, net))
                    wires[net] = [float(fields[2]), 0.0]
                    current = net
                continue
            if mapping:
                fields = line.split(None, 1)
                if len(fields) == 2 and re.match(r"\*\d+$", fields[0]):
                    names[fields[0]] = unescape(fields[1].strip())
                    continue
                if line.strip():
                    mapping = False
            if line.startswith("*NAME_MAP"):
                mapping = True
            elif line.startswith(("*DESIGN_FLOW", "*C_UNIT")):
                header[line.split()[0]] = line.strip()

    if '"PIN_CAP NONE"' not in header.get("*DESIGN_FLOW", ""):
        fail("%s does not say PIN_CAP NONE in its *DESIGN_FLOW line" % path)
    unit = header.get("*C_UNIT", "").split()[1:]
    if len(unit) != 2 or unit[1].upper() not in ("PF", "FF"):
        fail("no *C_UNIT in PF or FF in %s" % path)
    scale = float(unit[0]) * (1000.0 if unit[1].upper() == "PF" else 1.0)
    missing = sorted(set(wanted) - set(wires))
    if missing:
        fail("%d clock nets are missing from %s, such as %s" % (len(missing), path, " ".join(missing[:3])))
    for net, (total, parts) in wires.items():
        if abs(total - parts) > 1e-4 * total + 1e-9:
            fail("the capacitances of %s in %s add up to %g, its *D_NET line gives %g" % (net, path, parts, total))
    return {net: total * scale for net, (total, parts) in wires.items()}


# clock tree

def is_flop(cell):
    return (cell.flop or cell.latch) and not cell.gate


def trace_clocks(design):
    found = {}
    nets = {}
    for port in CLOCKS:
        start = design.netlist.find(port)
        nets[start] = (port, None)
        queue = collections.deque([(start, False)])
        while queue:
            net, gated = queue.popleft()
            for name, pin in design.sinks.get(net, []):
                cell = design.instances[name][1]
                if cell.gate and pin in cell.clock_pins:
                    kind = "gate"
                elif repeater_input(cell) == pin:
                    kind = "leaf" if gated else "root"
                else:
                    continue
                if name in found:
                    fail("%s is reached twice from the clock ports" % name)
                outputs = design.outputs(name)
                if len(outputs) != 1:
                    fail("the clock cell %s drives %d nets" % (name, len(outputs)))
                found[name] = (port, kind, gated)
                nets[outputs[0]] = (port, name)
                queue.append((outputs[0], gated or kind == "gate"))
    return found, nets


def clock_structure(design, capacitances, spef_path):
    found, nets = trace_clocks(design)
    if set(found) != set(clock_tree(design)):
        fail("the clock tree traced here and the one of unit_map.py differ")
    loose = sorted(name for name, (master, cell, pins) in design.instances.items()
                   if cell.gate and name not in found)
    if loose:
        fail("%d clock gates are not reached from %s, such as %s" % (len(loose), " or ".join(CLOCKS), loose[0]))

    counts = collections.Counter()
    masters = {part: collections.Counter() for part, _ in CLOCK_PARTS}
    for name, (port, kind, gated) in found.items():
        counts[kind, port] += 1
        masters[kind][design.instances[name][0]] += 1
        if kind == "gate" and gated:
            counts["nested", port] += 1

    # a buffer left without load has no *D_NET in the parasitics
    loaded = {net for net, (port, driver) in nets.items()
              if driver and (design.sinks.get(net) or design.output_ports.get(net))}
    wires = wire_capacitances(spef_path, loaded, design.netlist.find)
    loads = {}
    for net, (port, driver) in nets.items():
        pins = collections.Counter()
        for name, pin in design.sinks.get(net, []):
            master, cell, _ = design.instances[name]
            if name in found:
                kind = "gate" if found[name][1] == "gate" else "buffer"
            elif is_flop(cell) and pin in cell.clock_pins:
                kind = "flop"
            elif master.startswith("fakeram") and pin in cell.clock_pins:
                kind = "sram"
            else:
                kind = "other"
            counts["sink " + kind, port] += 1
            if (master, pin) not in capacitances:
                fail("no capacitance for pin %s of %s in the Liberty files" % (pin, master))
            pins[kind] += capacitances[master, pin]
        counts["port", port] += len(design.output_ports.get(net, []))
        if driver and net not in loaded:
            counts["unloaded", port] += 1
        elif driver:
            counts["nets", port] += 1
            counts["wire", port] += wires[net]
            counts["pins", port] += sum(pins.values())
            if wires[net] + sum(pins.values()) <= 0:
                fail("the clock net %s has no capacitance" % net)
            loads[net] = (driver, wires[net], pins)
    return found, counts, masters, loads


# hold buffers

def hold_end(design, start):
    ends = set()
    inverted = False
    stack = [start]
    seen = {start}
    while stack:
        name = stack.pop()
        for net in design.outputs(name):
            if design.output_ports.get(net):
                ends.add("port")
            for sink, pin in design.sinks.get(net, []):
                master, cell, _ = design.instances[sink]
                if repeater_input(cell) == pin:
                    if sink not in seen:
                        seen.add(sink)
                        stack.append(sink)
                        output = [p for p, direction in cell.directions.items() if direction == "output"][0]
                        inverted = inverted or cell.functions.get(output, "").startswith(("!", "(!"))
                elif master.startswith("fakeram"):
                    ends.add(pin if pin in ("wd_in", "addr_in", "we_in", "ce_in") else "sram")
                elif is_flop(cell) and pin == "SI":
                    ends.add("scan")
                elif is_flop(cell) and pin == "D":
                    ends.add("data")
                elif cell.gate and pin == "ENA":
                    ends.add("enable")
                else:
                    ends.add("other")
    if len(ends) > 1:
        return "several", inverted
    return (ends.pop() if ends else "other"), inverted


# classes of one power folder

def repair_prefix(name):
    if "." in name or "$" in name:
        return None
    match = REPAIR_NAME.match(name)
    return match.group(1) if match else None


def threshold(master):
    for suffix, label in THRESHOLDS:
        if master.endswith("_ASAP7_75t_" + suffix):
            return label
    return None


def load_folder(folder, liberty, units_path="", full_instances="", full_report=""):
    paths = {"netlist": os.path.join(folder, "bse.v"), "spef": os.path.join(folder, "bse.spef"),
             "units": units_path or os.path.join(folder, "units.tsv")}
    for workload in WORKLOADS:
        paths[workload] = os.path.join(folder, "%s.sta.instances.txt" % workload)
        paths[workload + " report"] = os.path.join(folder, "%s.sta.report.txt" % workload)
    if full_instances:
        paths["full"] = full_instances
    if full_report:
        paths["full report"] = full_report
    for path in list(paths.values()) + liberty:
        if not os.path.exists(path):
            fail("missing %s" % path)

    design = guarded("the netlist %s could not be read" % paths["netlist"], Design, paths["netlist"], liberty)
    units = guarded("%s could not be read" % paths["units"], read_map, paths["units"])
    capacitances = pin_capacitances(liberty)
    clock, counts, clock_masters, loads = clock_structure(design, capacitances, paths["spef"])

    names = set(design.instances)
    for extra, source, target in ((set(units) - names, paths["units"], paths["netlist"]),
                                  (names - set(units), paths["netlist"], paths["units"])):
        if extra:
            fail("%d instances of %s are missing from %s, such as %s"
                 % (len(extra), source, target, " ".join(sorted(extra)[:3])))
    changed = sorted(name for name in names if units[name][0] != design.instances[name][0])
    if changed:
        fail("%d instances have another master in %s than in %s, such as %s"
             % (len(changed), paths["units"], paths["netlist"], changed[0]))
    if set(clock) != {name for name, (master, unit, how) in units.items() if unit == "clock"}:
        fail("the clock tree and the clock unit of %s differ" % paths["units"])

    classes = {}
    hold_masters = {end: collections.Counter() for end, _ in HOLD_ENDS}
    inverted_chains = 0
    for name, (master, cell, pins) in design.instances.items():
        kinds = [kind for kind, member in (("macro", master.startswith("fakeram")), ("clock", name in clock),
                                           ("flops", is_flop(cell) and name not in clock),
                                           ("hold", name.startswith("hold"))) if member]
        if len(kinds) > 1:
            fail("%s (%s) falls in the classes %s" % (name, master, " and ".join(kinds)))
        kind = kinds[0] if kinds else "logic"
        if kind == "macro":
            key = ("macro",)
        elif kind == "clock":
            port, part, _ = clock[name]
            key = ("clock", part, port)
        elif kind == "flops":
            key = ("flops", GROUP_OF_UNIT[units[name][1]])
        elif kind == "hold":
            end, inverted = hold_end(design, name)
            inverted_chains += inverted
            hold_masters[end][master] += 1
            key = ("hold", end)
        elif repair_prefix(name):
            key = ("logic", "repair", repair_prefix(name))
        else:
            key = ("logic", GROUP_OF_UNIT[units[name][1]])
        if kind != "macro" and threshold(master) is None:
            fail("no threshold voltage in the name of %s (%s)" % (master, name))
        classes[name] = key

    powers = {}
    groups = {}
    for workload in WORKLOADS:
        powers[workload] = instance_power(paths[workload])
        groups[workload] = report_groups(paths[workload + " report"])
        if sum(groups[workload][group][3] for group in ("sequential", "combinational", "clock")) <= 0:
            fail("%s gives no standard-cell power" % paths[workload + " report"])
        listed = set(powers[workload])
        for extra, source, target in ((listed - names, paths[workload], paths["netlist"]),
                                      (names - listed, paths["netlist"], paths[workload])):
            if extra:
                fail("%d instances of %s are missing from %s, such as %s"
                     % (len(extra), source, target, " ".join(sorted(extra)[:3])))

    masters = {name: design.instances[name][0] for name in names}
    return {"paths": paths, "classes": classes, "masters": masters, "powers": powers,
            "groups": groups, "counts": counts, "clock_masters": clock_masters, "loads": loads,
            "hold_masters": hold_masters, "inverted_chains": inverted_chains}


# rows of the tables

def row_layout(folders):
    prefixes = collections.Counter()
    for data in folders:
        for key in data["classes"].values():
            if key[:2] == ("logic", "repair"):
                prefixes[key[2]] += 1
    rows = [(0, "clock tree", ("clock",))]
    for part, label in CLOCK_PARTS:
        for port in CLOCKS:
            rows.append((1, "%s, %s" % (label, port), ("clock", part, port)))
    rows.append((1, "clock net switching, wire", ("wire",)))
    rows.append((1, "clock net switching, pins", ("pins",)))
    for kind, label in SINK_KINDS:
        rows.append((2, label, ("pins", kind)))
    rows.append((0, "flops", ("flops",)))
    rows.extend((1, group, ("flops", group)) for group, _ in UNIT_GROUPS)
    rows.append((0, "combinational logic", ("logic",)))
    rows.extend((1, group, ("logic", group)) for group, _ in UNIT_GROUPS)
    rows.append((1, "repair buffers and remapped gates", ("logic", "repair")))
    rows.extend((2, prefix, ("logic", "repair", prefix))
                for prefix, _ in sorted(prefixes.items(), key=lambda item: (-item[1], item[0])))
    rows.append((0, "hold buffers", ("hold",)))
    rows.extend((1, label, ("hold", end)) for end, label in HOLD_ENDS)
    return rows


def is_split(key):
    return key[0] in ("wire", "pins")


def leaves(rows):
    keys = [key for _, _, key in rows if not is_split(key)]
    return [key for key in keys if not any(other != key and other[:len(key)] == key for other in keys)]


def class_sums(data, workload):
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    powers = data["powers"][workload]
    for name, key in data["classes"].items():
        target = sums[key]
        target[0] += 1
        for index, value in enumerate(powers[name]):
            target[index + 1] += value

    # the switching of a clock net goes to its wire and pins in proportion to their capacitance
    for net, (driver, wire, pins) in data["loads"].items():
        switching = powers[driver][1]
        total = wire + sum(pins.values())
        parts = [(("wire",), wire)] + [(("pins", kind), value) for kind, value in pins.items()]
        for key, capacitance in parts:
            sums[key][2] += switching * capacitance / total
            sums[key][4] += switching * capacitance / total
    return sums


def row_values(sums, key):
    values = [0, 0.0, 0.0, 0.0, 0.0]
    for found, sum_values in sums.items():
        if found[:len(key)] == key:
            for index in range(5):
                values[index] += sum_values[index]
    return values


def check_workload(data, workload, rows):
    sums = class_sums(data, workload)
    keys = leaves(rows) + [("macro",)]
    for key in list(sums):
        if is_split(key):
            continue
        matches = [leaf for leaf in keys if key[:len(leaf)] == leaf]
        if len(matches) != 1:
            fail("the class %s falls in %d rows of the report" % (" ".join(key), len(matches)))

    cells = [0.0] * 4
    macros = [0.0] * 4
    for name, values in data["powers"][workload].items():
        target = macros if data["classes"][name] == ("macro",) else cells
        for index, value in enumerate(values):
            target[index] += value
    classes = [sum(row_values(sums, key)[index + 1] for key in leaves(rows)) for index in range(4)]
    groups = data["groups"][workload]
    reported = [groups["sequential"][index] + groups["combinational"][index] + groups["clock"][index]
                for index in range(4)]
    path = data["paths"][workload + " report"]
    for index, column in enumerate(("internal", "switching", "leakage", "total")):
        if abs(classes[index] - cells[index]) > 1e-6 * abs(cells[index]) + 1e-9:
            fail("%s: the classes add up to %.6f mW %s power, the instances to %.6f mW"
                 % (workload, classes[index], column, cells[index]))
        if abs(cells[index] - reported[index]) > TOLERANCE * abs(reported[index]) + 1e-6:
            fail("%s: the standard cells add up to %.6f mW %s power, the sequential, combinational and clock "
                 "groups of %s to %.6f mW" % (workload, cells[index], column, path, reported[index]))
        if abs(macros[index] - groups["macro"][index]) > TOLERANCE * abs(groups["macro"][index]) + 1e-6:
            fail("%s: the SRAM macros add up to %.6f mW %s power, the macro group of %s gives %.6f mW"
                 % (workload, macros[index], column, path, groups["macro"][index]))

    wires = row_values(sums, ("wire",))[2] + row_values(sums, ("pins",))[2]
    drivers = sum(data["powers"][workload][driver][1] for driver, _, _ in data["loads"].values())
    if abs(wires - drivers) > 1e-6 * abs(drivers) + 1e-9:
        fail("%s: the clock net split adds up to %.6f mW, its drivers switch %.6f mW" % (workload, wires, drivers))
    return sums, cells, macros, reported


# text and reStructuredText

def number(value):
    return "%.3f" % value


def layout(header, rows, indents=None, text_last=False):
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    lines = []
    for position, row in enumerate([header] + rows):
        indent = "  " * (indents[position - 1] if indents and position else 0)
        cells = [(indent + row[0]).ljust(widths[0] + 4)]
        cells += [cell.rjust(max(widths[index], 9)) for index, cell in enumerate(row[1:], 1)]
        if text_last:
            cells[-1] = row[-1]
        lines.append("  ".join(cells).rstrip())
    return lines


def rst_rows(table, indents):
    rows = []
    parent = ""
    for row, indent in zip(table, indents):
        if indent == 0:
            rows.append([row[0], ""] + row[1:])
        elif indent == 1:
            parent = {"clock net switching, pins": "pin load",
                      "repair buffers and remapped gates": "repair"}.get(row[0], row[0])
            rows.append(["", row[0]] + row[1:])
        else:
            rows.append(["", "%s, %s" % (parent, row[0])] + row[1:])
    return rows


def workload_table(data, workload, rows):
    sums, cells, macros, reported = check_workload(data, workload, rows)
    header = ["class", "count", "internal", "switching", "leakage", "total", "share"]
    table = []
    indents = []
    for level, label, key in rows:
        values = row_values(sums, key)
        share = "%.1f%%" % (100 * values[4] / cells[3])
        if is_split(key):
            table.append([label, "", "", number(values[2]), "", "", share])
        else:
            table.append([label, "%d" % values[0]] + [number(value) for value in values[1:]] + [share])
        indents.append(level)
    count = sum(1 for key in data["classes"].values() if key != ("macro",))
    table.append(["standard cells", "%d" % count] + [number(value) for value in cells] + ["100.0%"])
    macro_count = sum(1 for key in data["classes"].values() if key == ("macro",))
    table.append(["SRAM macros, not in the total", "%d" % macro_count] + [number(value) for value in macros] + [""])
    indents += [0, 0]

    difference = 100 * (cells[3] - reported[3]) / reported[3]
    classes = sum(row_values(sums, key)[4] for key in leaves(rows))
    check = ("check %s: classes %.3f mW, instances %.3f mW, sequential, combinational and clock groups %.3f mW, "
             "difference %+.3f%%, limit %.1f%%, pass"
             % (workload, classes, cells[3], reported[3], difference, 100 * TOLERANCE))
    groups = data["groups"][workload]
    agreement = ("groups of the analysis against the classes: clock %.3f and clock tree %.3f, sequential %.3f "
                 "and flops %.3f, combinational %.3f and logic with hold buffers %.3f mW"
                 % (groups["clock"][3], row_values(sums, ("clock",))[4], groups["sequential"][3],
                    row_values(sums, ("flops",))[4], groups["combinational"][3],
                    row_values(sums, ("logic",))[4] + row_values(sums, ("hold",))[4]))
    return header, table, indents, [check, agreement]


def structure_tables(data):
    counts = data["counts"]
    header = ["clock tree"] + list(CLOCKS)
    items = [("root buffers", "root"), ("clock gates", "gate"), ("clock gates below another gate", "nested"),
             ("leaf buffers", "leaf"), ("sinks, flop clock pins", "sink flop"),
             ("sinks, SRAM clock pins", "sink sram"), ("sinks, clock gates", "sink gate"),
             ("sinks, clock buffer inputs", "sink buffer"), ("sinks, other pins", "sink other"),
             ("sinks, output ports", "port"), ("nets driven by clock cells", "nets"),
             ("clock cells without load", "unloaded")]
    rows = [[label] + ["%d" % counts[key, port] for port in CLOCKS] for label, key in items]
    rows.append(["wire capacitance, fF"] + ["%.1f" % counts["wire", port] for port in CLOCKS])
    rows.append(["sink pin capacitance, fF"] + ["%.1f" % counts["pins", port] for port in CLOCKS])
    masters = [[label, masters_text(data["clock_masters"][part])] for part, label in CLOCK_PARTS]
    holds = [[label, "%d" % sum(data["hold_masters"][end].values()), masters_text(data["hold_masters"][end])]
             for end, label in HOLD_ENDS]
    return header, rows, masters, holds


def threshold_table(data):
    header = ["cells", "threshold", "count"] + ["%s, mW" % workload for workload in WORKLOADS]
    rows = []
    count = 0
    totals = [0.0] * len(WORKLOADS)
    for label, kinds in (("flops", ("flops",)), ("clock tree", ("clock",)), ("other cells", ("logic", "hold"))):
        for _, voltage in THRESHOLDS:
            members = [name for name, key in data["classes"].items()
                       if key[0] in kinds and threshold(data["masters"][name]) == voltage]
            leakage = [sum(data["powers"][workload][name][2] for name in members) for workload in WORKLOADS]
            rows.append([label, voltage, "%d" % len(members)] + [number(value) for value in leakage])
            count += len(members)
            totals = [total + value for total, value in zip(totals, leakage)]
    rows.append(["standard cells", "", "%d" % count] + [number(value) for value in totals])
    return header, rows


def compare_table(this, other, this_label, other_label, rows):
    sums = class_sums(this, "full")
    others = class_sums(other, "full")
    header = ["class", "%s count" % other_label, "%s count" % this_label, "%s, mW" % other_label,
              "%s, mW" % this_label, "difference, mW"]
    table = []
    indents = []
    for level, label, key in rows:
        if level > 1:
            continue
        old = row_values(others, key)
        new = row_values(sums, key)
        column = 2 if is_split(key) else 4
        counts = ["", ""] if is_split(key) else ["%d" % old[0], "%d" % new[0]]
        table.append([label] + counts + [number(old[column]), number(new[column]),
                                         "%+.3f" % (new[column] - old[column])])
        indents.append(level)
    old = [sum(1 for key in other["classes"].values() if key != ("macro",)),
           sum(values[3] for name, values in other["powers"]["full"].items() if other["classes"][name] != ("macro",))]
    new = [sum(1 for key in this["classes"].values() if key != ("macro",)),
           sum(values[3] for name, values in this["powers"]["full"].items() if this["classes"][name] != ("macro",))]
    table.append(["standard cells", "%d" % old[0], "%d" % new[0], number(old[1]), number(new[1]),
                  "%+.3f" % (new[1] - old[1])])
    indents.append(0)
    return header, table, indents


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power-dir", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--run", default="")
    parser.add_argument("--label", default="")
    parser.add_argument("--units", default="", help="instead of units.tsv of the power folder")
    parser.add_argument("--full-instances", default="", help="instead of full.sta.instances.txt of the power folder")
    parser.add_argument("--full-report", default="", help="instead of full.sta.report.txt of the power folder")
    parser.add_argument("--compare", default="")
    parser.add_argument("--compare-label", default="")
    parser.add_argument("--out")
    parser.add_argument("--rst")
    arguments = parser.parse_args()

    if sorted(unit for _, units in UNIT_GROUPS for unit in units) != sorted(UNITS):
        fail("the unit groups do not cover the units of unit_map.py exactly once")
    if not os.path.isdir(arguments.power_dir):
        fail("missing %s" % arguments.power_dir)
    data = load_folder(arguments.power_dir, arguments.liberty, arguments.units, arguments.full_instances,
                       arguments.full_report)
    folders = [data]
    other = None
    if arguments.compare:
        if not os.path.isdir(arguments.compare):
            fail("missing %s" % arguments.compare)
        other = load_folder(arguments.compare, arguments.liberty)
        folders.append(other)
    rows = row_layout(folders)
    run = arguments.run or "the layout of %s" % arguments.power_dir

    lines = ["standard-cell power by cause at TT, %s, mW" % run,
             "netlist, parasitics and power of %s, units from %s" % (arguments.power_dir, data["paths"]["units"]), ""]
    document = []

    header, clock_rows, masters, holds = structure_tables(data)
    lines += layout(header, clock_rows) + [""]
    lines += layout(["clock cells", "masters"], masters, text_last=True) + [""]
    caption = "Clock tree of %s by clock" % run
    document += rst_table(caption, header, clock_rows) + [""]
    document += rst_table("Clock cells of %s by master" % run, ["class", "masters"], masters) + [""]

    for workload in WORKLOADS:
        header, table, indents, checks = workload_table(data, workload, rows)
        lines += ["%s, mW" % WORKLOAD_NAMES[workload]] + layout(header, table, indents) + checks + [""]
        document += rst_table("Standard-cell power of %s at %s in mW by cause" % (run, WORKLOAD_NAMES[workload]),
                              header[:1] + ["part"] + header[1:], rst_rows(table, indents)) + [""]
        document += [checks[0], "", checks[1], ""]

    notes = [
        "Flop internal power contains the energy of their clock pins, which the clock tree rows leave out.",
        "Clock gates are ICG cells, root buffers lie above every gate and leaf buffers below one.",
        "The clock net rows split the switching power of the clock cells by the wire capacitance of the "
        "parasitics against the Liberty capacitance of the sink pins. They are part of the clock tree rows "
        "and are not added again. The nets driven by the ports %s carry no cell's switching power." % " and ".join(CLOCKS),
        "A hold buffer is classed by where its chain ends, following buffers and inverters forward, and every "
        "buffer of a chain counts once in that class. %d hold buffers reach their end through an inverter. A chain "
        "with ends of several kinds has a class of its own." % data["inverted_chains"],
    ]
    lines += notes + [""]
    for note in notes:
        document += [note, ""]

    header = ["end of the chain", "count", "masters"]
    lines += layout(header, holds, text_last=True) + [""]
    document += rst_table("Hold buffers of %s by the end of their chain" % run, header, holds) + [""]

    header, table = threshold_table(data)
    lines += ["leakage by threshold voltage"] + layout(header, table) + [""]
    document += rst_table("Standard-cell leakage of %s by threshold voltage" % run, header, table) + [""]

    if other:
        this_label = arguments.label or os.path.basename(os.path.normpath(arguments.power_dir))
        other_label = arguments.compare_label or os.path.basename(os.path.normpath(arguments.compare))
        header, table, indents = compare_table(data, other, this_label, other_label, rows)
        lines += ["full load against %s (%s), mW" % (other_label, arguments.compare)]
        lines += layout(header, table, indents) + [""]
        document += rst_table("Standard-cell power at full load, %s against %s, in mW" % (this_label, other_label),
                              header[:1] + ["part"] + header[1:], rst_rows(table, indents)) + [""]

    text = "\n".join(lines).rstrip() + "\n"
    print(text, end="")
    if arguments.out:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
        with open(arguments.out, "w") as out:
            out.write(text)
    if arguments.rst:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.rst)), exist_ok=True)
        with open(arguments.rst, "w") as out:
            out.write("\n".join(document).rstrip() + "\n")
    print("power breakdown: PASS")


if __name__ == "__main__":
    main()
