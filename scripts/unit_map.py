#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from design_metrics import Netlist, read_liberty, repeater_input

PHYSICAL = ("TAPCELL", "FILLER", "FILLCELL", "DECAP")
CLOCKS = ("clk_core", "pclk")

UNITS = ["ingest"] + ["lane %d" % lane for lane in range(8)] + [
    "fetch", "store memory", "store", "sinr", "selection", "writer", "registers", "reset", "test",
    "clock", "none"]
WAYS = ("name", "clock net", "fan-out", "fan-in", "none")

# the store's memory ports count with SRAM access, the rest of the store apart
STORE_MEMORY = ("corr_wr_q", "corr_wr_addr_q", "corr_wr_data_q", "corr_rd_bank_q",
                "power_wr_q", "power_wr_addr_q", "power_wr_data_q", "power_rd_bank_q", "g_memory")

PORTS = [
    (r"est_", "ingest"), (r"res_", "writer"), (r"(apb_|irq$)", "registers"),
    (r"(core_rst_n|presetn)$", "reset"), (r"(scan_|test_mode$)", "test"), (r"(clk_core|pclk)$", "clock"),
]


def fail(message):
    print("units: FAIL %s" % message)
    sys.exit(1)


def unit_of_name(name):
    lane = re.match(r"g_lane\[(\d+)\]\.u_lane\.", name)
    if lane:
        return "lane %d" % int(lane.group(1))
    head, _, rest = name.partition(".")
    if head == "u_store":
        base = re.match(r"[A-Za-z_]\w*", rest)
        return "store memory" if base and base.group() in STORE_MEMORY else "store"
    if head == "u_select":
        return "sinr" if rest.startswith("u_sinr.") else "selection"
    return {"u_ingest": "ingest", "u_fetch": "fetch", "u_writer": "writer", "u_registers": "registers",
            "u_core_reset": "reset", "u_apb_reset": "reset"}.get(head)


def unit_of_port(port):
    bus = re.sub(r"\[\d+\]$", "", port)
    for pattern, unit in PORTS:
        if re.match(pattern, bus):
            return unit
    return None


class Design:
    def __init__(self, netlist_path, liberty_paths):
        self.netlist = Netlist(netlist_path)
        cells = read_liberty(liberty_paths)
        self.instances = {}
        self.drivers = {}
        self.sinks = collections.defaultdict(list)
        self.output_ports = collections.defaultdict(list)
        for name, (master, pins) in self.netlist.instances.items():
            if master.startswith(PHYSICAL) and not pins:
                continue
            cell = cells.get(master)
            if cell is None:
                fail("no Liberty for %s (%s)" % (name, master))
            self.instances[name] = (master, cell, pins)
            for pin, nets in pins.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    fail("no direction for %s/%s (%s)" % (name, pin, master))
                for net in self.nets(nets):
                    if direction == "output":
                        self.drivers[net] = (name, pin)
                    else:
                        self.sinks[net].append((name, pin))
        for port, direction in self.netlist.ports.items():
            net = self.netlist.find(port)
            if direction == "input":
                self.drivers.setdefault(net, (None, port))
            else:
                self.output_ports[net].append(port)
        if any(port not in self.netlist.ports for port in CLOCKS):
            fail("%s lacks clk_core or pclk" % netlist_path)

    def nets(self, nets):
        return [self.netlist.find(net) for net in nets if net and not net.startswith("=")]

    def outputs(self, name):
        master, cell, pins = self.instances[name]
        return [net for pin, nets in pins.items() if cell.directions[pin] == "output" for net in self.nets(nets)]

    def inputs(self, name):
        master, cell, pins = self.instances[name]
        return [net for pin, nets in pins.items() if cell.directions[pin] != "output" for net in self.nets(nets)]

    def sequential(self, name):
        cell = self.instances[name][1]
        return cell.flop or cell.latch or cell.gate or bool(cell.clock_pins)


# buffers, inverters and clock gates reached through their clock input from the clock ports
def clock_tree(design):
    tree = []
    seen = set(design.netlist.find(port) for port in CLOCKS)
    queue = collections.deque(seen)
    while queue:
        net = queue.popleft()
        for name, pin in design.sinks.get(net, []):
            cell = design.instances[name][1]
            if not (cell.gate and pin in cell.clock_pins or repeater_input(cell) == pin):
                continue
            tree.append(name)
            for out in design.outputs(name):
                if out not in seen:
                    seen.add(out)
                    queue.append(out)
    return tree


def assign(design):
    unit = {}
    how = {}
    tree = clock_tree(design)
    for name in tree:
        unit[name] = "clock"
        how[name] = "clock net"
    for name in design.instances:
        if name not in unit and unit_of_name(name):
            unit[name] = unit_of_name(name)
            how[name] = "name"

    # a clock gate's enable logic belongs to the unit that owns most registers below the gate
    below = {}
    for name in reversed(tree):
        votes = collections.Counter()
        for net in design.outputs(name):
            for sink, pin in design.sinks.get(net, []):
                if sink in below:
                    votes.update(below[sink])
                elif unit.get(sink) not in (None, "clock"):
                    votes[unit[sink]] += 1
        below[name] = votes
    gated = {name: votes.most_common(1)[0][0] for name, votes in below.items() if votes}

    # other cells: the one unit that their fan-out reaches, from the registers backwards
    logic = [name for name in design.instances if name not in unit]
    pending = {name: 0 for name in logic}
    users = collections.defaultdict(list)
    for name in logic:
        for net in design.outputs(name):
            for sink, pin in design.sinks.get(net, []):
                if sink in pending:
                    pending[name] += 1
                    users[sink].append(name)

    def fanout_units(name):
        votes = set()
        for net in design.outputs(name):
            for sink, pin in design.sinks.get(net, []):
                if sink in pending:
                    if how.get(sink) == "fan-out":
                        votes.add(unit[sink])
                elif unit.get(sink) == "clock":
                    cell = design.instances[sink][1]
                    if cell.gate and pin not in cell.clock_pins and sink in gated:
                        votes.add(gated[sink] if pin == "ENA" else "test")
                elif sink in unit:
                    votes.add(unit[sink])
            votes.update(unit_of_port(port) for port in design.output_ports.get(net, []) if unit_of_port(port))
        return votes

    candidates = {}
    ready = collections.deque(name for name in logic if pending[name] == 0)
    order = []
    while ready:
        name = ready.popleft()
        order.append(name)
        candidates[name] = fanout_units(name)
        if len(candidates[name]) == 1:
            unit[name] = next(iter(candidates[name]))
            how[name] = "fan-out"
        for user in users[name]:
            pending[user] -= 1
            if pending[user] == 0:
                ready.append(user)
    if len(order) != len(logic):
        fail("%d cells lie on combinational loops" % (len(logic) - len(order)))

    # logic shared by several units, such as a broadcast, goes with the unit that drives it
    for name in reversed(order):
        if name in unit:
            continue
        votes = collections.Counter()
        for net in design.inputs(name):
            driver, port = design.drivers.get(net, (None, None))
            owner = unit.get(driver) if driver else unit_of_port(port) if port else None
            if owner and owner != "clock":
                votes[owner] += 1
        if votes:
            unit[name] = max(votes.items(), key=lambda item: (item[1], item[0] in candidates[name], item[0]))[0]
            how[name] = "fan-in"
        else:
            unit[name] = "none"
            how[name] = "none"
    return {name: (design.instances[name][0], unit[name], how[name]) for name in design.instances}


# the registers that each port meets through logic in the same cycle
def port_registers(design):
    found = []
    for port, direction in sorted(design.netlist.ports.items()):
        if port in CLOCKS:
            continue
        queue = [design.netlist.find(port)]
        seen = set()
        registers = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if direction == "input":
                ends = [name for name, pin in design.sinks.get(net, [])]
            else:
                ends = [name for name, pin in [design.drivers.get(net, (None, None))] if name]
            for name in ends:
                if design.sequential(name):
                    registers.add(name)
                else:
                    queue.extend(design.outputs(name) if direction == "input" else design.inputs(name))
        found.extend((port, direction, name) for name in sorted(registers))
    return found


def read_table(path, columns):
    rows = []
    if not os.path.exists(path):
        fail("missing %s" % path)
    for line in open(path):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != columns:
            fail("unparsed line in %s: %s" % (path, line.strip()))
        rows.append(fields)
    if not rows:
        fail("no rows in %s" % path)
    return rows


def read_map(path):
    units = {}
    for name, master, unit, how in read_table(path, 4):
        if unit not in UNITS or how not in WAYS:
            fail("unknown unit or way in %s: %s %s" % (path, unit, how))
        units[name] = (master, unit, how)
    return units


def read_ports(path):
    return [tuple(row) for row in read_table(path, 3)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--ports", required=True)
    arguments = parser.parse_args()

    design = Design(arguments.netlist, arguments.liberty)
    units = assign(design)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as out:
        out.write("# instance\tmaster\tunit\tfound by\n")
        for name in sorted(units):
            out.write("%s\t%s\t%s\t%s\n" % ((name,) + units[name]))
    with open(arguments.ports, "w") as out:
        out.write("# port\tdirection\tregister\n")
        for row in port_registers(design):
            out.write("%s\t%s\t%s\n" % row)

    counts = collections.Counter((unit, how) for _, unit, how in units.values())
    for unit in UNITS:
        total = sum(counts[unit, way] for way in WAYS)
        if total:
            print("units: %-12s %6d cells (%s)" % (unit, total, ", ".join(
                "%s %d" % (way, counts[unit, way]) for way in WAYS if counts[unit, way])))
    print("units: %d cells in %s" % (len(units), arguments.out))


if __name__ == "__main__":
    main()
