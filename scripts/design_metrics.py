#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

SLVT_LIMIT = 0.35
GATED_MIN = 0.90
UTILIZATION_MIN = 0.60
UTILIZATION_MAX = 0.66
PHYSICAL = ("TAPCELL", "FILLER", "FILLCELL", "DECAP")


def fail(message):
    print("metrics: FAIL %s" % message)
    sys.exit(1)


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt") as source:
                return source.read()
        with open(path) as source:
            return source.read()
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error.strerror))


# liberty: pin directions, flops, clock gates, buffers and inverters

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.flop = False
        self.latch = False
        self.gate = False


BRACE = re.compile(r"[{}]")


def group_end(text, start):
    depth = 0
    for match in BRACE.finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.start()
    return len(text)


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            body = text[match.end() - 1:group_end(text, match.end() - 1) + 1]
            cell = Cell(match.group(1))
            cell.flop = re.search(r"\n\s*ff(_bank)?\s*\(", body) is not None
            cell.latch = re.search(r"\n\s*latch(_bank)?\s*\(", body) is not None
            cell.gate = re.search(r"clock_gating_integrated_cell\s*:", body) is not None
            for pin in re.finditer(r"\n\s*(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end() - 1:group_end(body, pin.end() - 1) + 1]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                cell.directions[pin.group(2)] = direction.group(1)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                if function:
                    cell.functions[pin.group(2)] = function.group(1).replace(" ", "")
                if re.search(r"clock\s*:\s*true", pin_body):
                    cell.clock_pins.add(pin.group(2))
            cells[cell.name] = cell
    if not cells:
        fail("no cell in the Liberty files")
    return cells


def repeater_input(cell):
    inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
    outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = cell.functions.get(outputs[0], "")
    if function in (inputs[0], "(%s)" % inputs[0], "!%s" % inputs[0], "(!%s)" % inputs[0]):
        return inputs[0]
    return None


# flat gate-level netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


# constant bits, most significant first, as "=0" and "=1"
def constant_bits(token):
    width, value = token.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    digits = value[1:].replace("_", "").lower()
    if re.search(r"[xz]", digits):
        return [None] * int(width)
    number = int(digits, base)
    return ["=%d" % (number >> bit & 1) for bit in range(int(width) - 1, -1, -1)]


def clean(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        self.path = path
        self.instances = {}
        self.ports = {}
        self.alias = {}
        self.parse(tokens(read_text(path)))

    def find(self, net):
        while net in self.alias and self.alias[net] != net:
            net = self.alias[net]
        return net

    def parse(self, stream):
        modules = [i for i, token in enumerate(stream) if token == "module"]
        if len(modules) != 1:
            fail("%s holds %d modules, a flat netlist has one" % (self.path, len(modules)))
        position = modules[0] + 2
        while stream[position] != ";":
            position += 1
        position += 1
        while position < len(stream) and stream[position] != "endmodule":
            end = position
            while end < len(stream) and stream[end] != ";":
                end += 1
            if end >= len(stream):
                fail("%s ends inside a statement" % self.path)
            self.statement(stream[position:end])
            position = end + 1
        if position >= len(stream):
            fail("%s has no endmodule" % self.path)

    def bits(self, expression):
        nets = []
        position = 0
        while position < len(expression):
            token = expression[position]
            if token in "{},":
                position += 1
                continue
            if re.match(r"\d+'", token):
                nets.extend(constant_bits(token))
                position += 1
                continue
            name = clean(token)
            if position + 1 < len(expression) and expression[position + 1] == "[":
                close = expression.index("]", position)
                index = "".join(expression[position + 2:close])
                if ":" in index:
                    high, low = (int(x) for x in index.split(":"))
                    step = -1 if high >= low else 1
                    for bit in range(high, low + step, step):
                        nets.append("%s[%d]" % (name, bit))
                else:
                    nets.append("%s[%s]" % (name, index))
                position = close + 1
                continue
            nets.append(name)
            position += 1
        return nets

    def statement(self, words):
        if not words:
            return
        kind = words[0]
        if kind in ("input", "output", "inout"):
            width = None
            names = words[1:]
            if names and names[0] == "[":
                close = names.index("]")
                high, low = int(names[1]), int(names[3])
                width = (high, low)
                names = names[close + 1:]
            for name in names:
                if name == ",":
                    continue
                name = clean(name)
                if width:
                    high, low = width
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports["%s[%d]" % (name, bit)] = kind
                else:
                    self.ports[name] = kind
            return
        if kind in ("wire", "supply0", "supply1", "tri"):
            return
        if kind == "assign":
            equal = words.index("=")
            left = self.bits(words[1:equal])
            right = self.bits(words[equal + 1:])
            if len(left) != len(right):
                fail("unparsed assign in %s: %s" % (self.path, " ".join(words)))
            for target, source in zip(left, right):
                if target and source and not target.startswith("=") and not source.startswith("="):
                    self.alias[self.find(target)] = self.find(source)
            return
        if len(words) < 3 or words[2] != "(":
            fail("unparsed statement in %s: %s" % (self.path, " ".join(words[:12])))
        master = words[0]
        name = clean(words[1])
        pins = {}
        position = 3
        while position < len(words):
            if words[position] == ".":
                pin = clean(words[position + 1])
                depth = 0
                start = position + 3
                end = start
                while end < len(words):
                    if words[end] == "(":
                        depth += 1
                    elif words[end] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                pins[pin] = self.bits(words[start:end])
                position = end + 1
            else:
                position += 1
        self.instances[name] = (master, pins)


# figures

def classify(netlist, cells, macros):
    missing = sorted({master for master, _ in netlist.instances.values()
                      if master not in cells and not master.startswith(PHYSICAL)})
    if missing:
        fail("no Liberty for %s" % " ".join(missing))


def slvt_share(netlist, cells, macros):
    counted = 0
    slvt = 0
    for master, pins in netlist.instances.values():
        if master.startswith(PHYSICAL) or master in macros or not pins:
            continue
        counted += 1
        if master.endswith("_SL"):
            slvt += 1
    return slvt, counted


def gated_flops(netlist, cells):
    drivers = {}
    for name, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        if cell is None:
            continue
        for pin, nets in pins.items():
            if cell.directions.get(pin) == "output":
                for net in nets:
                    if net and not net.startswith("="):
                        drivers[netlist.find(net)] = (name, master, pin)

    gated = 0
    flops = 0
    ungated = {}
    for name, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        if cell is None or not cell.flop:
            continue
        flops += 1
        clock_pins = [pin for pin in cell.clock_pins if pin in pins]
        if len(clock_pins) != 1 or len(pins[clock_pins[0]]) != 1 or pins[clock_pins[0]][0] is None:
            fail("flop %s (%s) has no single clock connection" % (name, master))
        net = netlist.find(pins[clock_pins[0]][0])
        source = None
        for _ in range(1000):
            if net in drivers:
                instance, driver_master, _ = drivers[net]
                driver = cells[driver_master]
                if driver.gate:
                    source = "gate"
                    break
                through = repeater_input(driver)
                if through is None:
                    source = "logic %s" % driver_master
                    break
                net = netlist.find(netlist.instances[instance][1][through][0])
                continue
            if netlist.ports.get(net) == "input":
                source = "port %s" % net
            elif net.startswith("="):
                source = "constant"
            else:
                source = "undriven net %s" % net
            break
        if source is None:
            fail("clock of %s does not end within 1000 stages" % name)
        if source == "gate":
            gated += 1
        else:
            ungated.setdefault(source, []).append(name)
    return gated, flops, ungated


def def_utilization(path, sizes, macros):
    text = read_text(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        fail("no UNITS line in %s" % path)
    scale = float(units.group(1))
    x0 = y0 = float("inf")
    x1 = y1 = float("-inf")
    rows = 0
    for row in re.finditer(r"\nROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text):
        site, x, y, across, up, step_x, step_y = row.groups()
        if site not in sizes:
            fail("no size for site %s" % site)
        width, height = sizes[site]
        x, y = int(x) / scale, int(y) / scale
        x0, y0 = min(x0, x), min(y0, y)
        x1 = max(x1, x + int(across) * int(step_x) / scale if int(across) > 1 else x + width)
        y1 = max(y1, y + height)
        rows += 1
    if not rows:
        fail("no ROW in %s" % path)
    core = (x1 - x0) * (y1 - y0)

    section = re.search(r"\nCOMPONENTS\s+\d+\s*;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        fail("no COMPONENTS in %s" % path)
    logic = 0.0
    macro = 0.0
    taps = 0.0
    for component in re.finditer(r"-\s+\S+\s+(\S+)", section.group(1)):
        master = component.group(1)
        if master not in sizes:
            fail("no size for %s" % master)
        width, height = sizes[master]
        if master in macros:
            macro += width * height
        elif master.startswith("TAPCELL"):
            taps += width * height
        elif not master.startswith(PHYSICAL):
            logic += width * height
    return core, x1 - x0, y1 - y0, logic, macro, taps


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"\n\s*(MACRO|SITE)\s+(\S+)[ \t]*\n(.*?)\n\s*END\s+\2\s", text, re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(3))
            if size:
                sizes[match.group(2)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="flat gate-level netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--start-def", help="floorplan DEF, whose core gives the starting utilization")
    parser.add_argument("--synth-netlist", help="synthesized netlist, whose cells give the starting utilization")
    parser.add_argument("--def", dest="layout_def", help="DEF of the same stage as the netlist")
    parser.add_argument("--macro", action="append", default=["fakeram_256x128", "fakeram_256x64"])
    parser.add_argument("--slvt-limit", type=float, default=SLVT_LIMIT)
    parser.add_argument("--gated-min", type=float, default=GATED_MIN)
    parser.add_argument("--utilization-min", type=float, default=UTILIZATION_MIN)
    parser.add_argument("--utilization-max", type=float, default=UTILIZATION_MAX)
    parser.add_argument("--out")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    macros = set(arguments.macro)
    netlist = Netlist(arguments.netlist)
    classify(netlist, cells, macros)
    lines = ["netlist %s: %d instances" % (arguments.netlist, len(netlist.instances))]
    failed = []

    slvt, counted = slvt_share(netlist, cells, macros)
    share = slvt / counted
    verdict = "pass" if share <= arguments.slvt_limit else "FAIL"
    lines.append("slvt_share %.4f (%d of %d standard cells, taps, fill and memories aside) limit %.2f %s"
                 % (share, slvt, counted, arguments.slvt_limit, verdict))
    if verdict != "pass":
        failed.append("slvt_share")

    gated, flops, ungated = gated_flops(netlist, cells)
    share = gated / flops
    verdict = "pass" if share >= arguments.gated_min else "FAIL"
    lines.append("gated_flop_share %.4f (%d of %d flops behind a clock gate) minimum %.2f %s"
                 % (share, gated, flops, arguments.gated_min, verdict))
    for source, names in sorted(ungated.items(), key=lambda item: -len(item[1])):
        lines.append("  ungated from %s: %d, e.g. %s" % (source, len(names), " ".join(sorted(names)[:3])))
    if verdict != "pass":
        failed.append("gated_flop_share")

    if arguments.start_def or arguments.layout_def:
        sizes = lef_sizes(arguments.lef)
        if not sizes:
            fail("no LEF sizes: give --lef")
    if arguments.start_def:
        if not arguments.synth_netlist:
            fail("give --synth-netlist with --start-def")
        core, width, height, logic, macro, taps = def_utilization(arguments.start_def, sizes, macros)
        synthesized = Netlist(arguments.synth_netlist)
        synth_logic = 0.0
        synth_macro = 0.0
        for master, _ in synthesized.instances.values():
            if master not in sizes:
                fail("no size for %s" % master)
            area = sizes[master][0] * sizes[master][1]
            if master in macros:
                synth_macro += area
            elif not master.startswith(PHYSICAL):
                synth_logic += area
        share = (synth_logic + synth_macro) / core
        verdict = "pass" if arguments.utilization_min <= share <= arguments.utilization_max else "FAIL"
        lines.append("start_utilization %.4f ((synthesized cells %.0f + memories %.0f um2) / frozen core %.2f x %.2f um) "
                     "range %.2f to %.2f %s" % (share, synth_logic, synth_macro, width, height,
                                                arguments.utilization_min, arguments.utilization_max, verdict))
        lines.append("  after the scan swap, at the floorplan: %.4f (cells %.0f + memories %.0f um2), no target"
                     % ((logic + macro) / core, logic, macro))
        if verdict != "pass":
            failed.append("start_utilization")
    if arguments.layout_def:
        core, width, height, logic, macro, taps = def_utilization(arguments.layout_def, sizes, macros)
        lines.append("utilization %.4f ((cells %.0f + taps %.0f + memories %.0f um2) / core, fill aside, %s), "
                     "no target" % ((logic + macro + taps) / core, logic, taps, macro, arguments.layout_def))

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.out:
        with open(arguments.out, "w") as out:
            out.write(text)
    if failed:
        fail("%s missed" % ", ".join(failed))
    print("metrics: PASS")


if __name__ == "__main__":
    main()
