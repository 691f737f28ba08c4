#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

WORKLOADS = ("full", "quarter", "idle")
IDLE_LIMIT = 0.15
QUARTER_LIMIT = 0.40
ANNOTATED_MIN = 0.95


def fail(message):
    print("power: FAIL %s" % message)
    sys.exit(1)


def read_text(path):
    if path.endswith(".gz"):
        import gzip
        with gzip.open(path, "rt") as source:
            return source.read()
    with open(path) as source:
        return source.read()


# cell models for the simulator

def liberty_gates(paths):
    names = []
    for path in paths:
        text = read_text(path)
        headers = list(re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text))
        for index, match in enumerate(headers):
            end = headers[index + 1].start() if index + 1 < len(headers) else len(text)
            body = text[match.end():end]
            if re.search(r"clock_gating_integrated_cell\s*:\s*\"?latch_posedge", body):
                names.append(match.group(1))
    return names


def gate_model(name):
    # a latch open while CLK is low, so an enable that changes after the rising edge waits a cycle
    return "\n".join([
        "module %s (GCLK, ENA, SE, CLK);" % name,
        "  output GCLK;",
        "  input ENA;",
        "  input SE;",
        "  input CLK;",
        "  reg enable_latch;",
        "  always_latch begin",
        "    if (!CLK) begin",
        "      enable_latch = ENA | SE;",
        "    end",
        "  end",
        "  assign GCLK = CLK & enable_latch;",
        "endmodule",
        "",
    ])


def netlist_masters(path):
    masters = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign", "reg"):
                continue
            pins = masters.setdefault(match.group(1), set())
            if match.group(3).strip().startswith(")"):
                pins.add("")
            else:
                pins.add("pins")
    return masters


def cells(arguments):
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    raw = arguments.out + ".liberty.v"
    script = "".join("read_liberty -ignore_miss_func %s; " % path for path in arguments.liberty)
    script += "write_verilog -noattr %s" % raw
    result = subprocess.run(["yosys", "-q", "-p", script], env=dict(os.environ, TMPDIR="/tmp"),
                            capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        fail("yosys could not read the Liberty files")
    text = open(raw).read()
    defined = set(re.findall(r"^module\s+(\w+)", text, re.M))
    for model in arguments.model:
        defined.update(re.findall(r"^\s*module\s+(\w+)", read_text(model), re.M))

    gates = [name for name in liberty_gates(arguments.liberty) if name not in defined]
    if not gates:
        fail("no clock gate cell in the Liberty files")
    extra = [gate_model(name) for name in gates]
    defined.update(gates)

    # physical cells without pins (taps, fill) get empty modules; any other gap is an error
    missing = []
    for netlist in arguments.netlist:
        for master, kinds in sorted(netlist_masters(netlist).items()):
            if master in defined:
                continue
            if kinds == {""}:
                extra.append("module %s ();\nendmodule\n" % master)
                defined.add(master)
            else:
                missing.append(master)
    if missing:
        fail("no model for the cells %s" % " ".join(missing))

    with open(arguments.out, "w") as out:
        out.write(text)
        out.write("\n".join(extra))
    print("power: %d cell models, %d clock gates from the latch model" % (len(defined), len(gates)))


# read_saif takes '/' for the divider, so escaped names lose theirs in a copy
# of the netlist that both the simulator and the power analysis read. Fill, decap
# and tap cells have no pins and no Liberty model, and are left out of the copy.
def prepare(arguments):
    text = read_text(arguments.netlist)
    text, physical = re.subn(r"(?m)^\s*(?:FILLER|DECAP|TAPCELL)\w*\s+\S+\s*\(\s*\);[ \t]*\n", "", text)
    names = set(re.findall(r"\\\S+", text))
    renamed = {name: name.replace("/", "_") for name in names if "/" in name}
    if len(set(renamed.values()) | (names - set(renamed))) != len(names):
        fail("renaming '/' in %s makes two names equal" % arguments.netlist)
    if renamed:
        text = re.sub(r"\\\S+", lambda match: renamed.get(match.group(), match.group()), text)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as out:
        out.write(text)
    marker = arguments.out + ".renamed"
    if renamed:
        with open(marker, "w") as out:
            out.write("".join("%s %s\n" % pair for pair in sorted(renamed.items())))
    elif os.path.exists(marker):
        os.remove(marker)
    print("power: %s from %s, %d names with '/' renamed, %d fill, decap and tap cells left out"
          % (arguments.out, arguments.netlist, len(renamed), physical))


# standard-cell power of one workload

ANALYSIS = """\
{liberty}
read_verilog {netlist}
link_design bse
read_sdc {sdc}
{spef}
read_saif -scope {scope} {saif}
report_activity_annotation > {annotation}
report_power -digits 6 > {report}
report_power -instances [get_cells *] -digits 6 > {instances}
"""


def power_groups(report):
    groups = {}
    for line in open(report):
        fields = line.split()
        if len(fields) == 6 and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            try:
                groups[fields[0].lower()] = {
                    "internal_w": float(fields[1]), "switching_w": float(fields[2]),
                    "leakage_w": float(fields[3]), "total_w": float(fields[4])}
            except ValueError:
                fail("unparsed line in %s: %s" % (report, line.strip()))
    for group in ("sequential", "combinational", "clock", "macro", "pad", "total"):
        if group not in groups:
            fail("no %s line in %s" % (group, report))
    return groups


def annotation_share(path):
    counts = {}
    for line in open(path):
        match = re.match(r"^(\w+)\s+(\d+)\s*$", line)
        if match:
            counts[match.group(1)] = counts.get(match.group(1), 0) + int(match.group(2))
    if "unannotated" not in counts or len(counts) < 2:
        fail("unparsed annotation summary in %s" % path)
    total = sum(counts.values())
    return (total - counts["unannotated"]) / total


# The simulator traces the nets of the netlist alone, since tracing every cell pin
# makes the bench too large to build. Each pin then takes its net's activity, which
# is exact in a simulation without delays. Verilator also counts the duration from
# time zero, not from $dumpvars, so the slot's own length is written in and checked
# against the toggle count of clk_core.
def net_activity(path, scope):
    nets = {}
    stack = []
    entry = re.compile(r"\s*\((\S+) \(T0 \d+\) \(T1 (\d+)\).*\(TC (\d+)\)\)")
    with open(path) as saif:
        for line in saif:
            text = line.strip()
            if text.startswith("(INSTANCE"):
                stack.append(text.split()[1])
            elif text == "(NET":
                stack.append(None)
            elif text == ")":
                if stack:
                    stack.pop()
            elif stack and stack[-1] is None and stack[:-1] == scope:
                match = entry.match(line)
                if not match:
                    fail("unparsed line in %s: %s" % (path, text))
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                nets[name] = (int(match.group(2)), int(match.group(3)))
    if not nets:
        fail("no nets under %s in %s" % ("/".join(scope), path))
    return nets


def pin_saif(source, target, netlist_path, scope, cycles, period_ps):
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    from design_metrics import Netlist

    nets = net_activity(source, scope)
    clock = nets.get("clk_core")
    if clock is None:
        fail("no clk_core in %s" % source)
    if abs(clock[1] - 2 * cycles) > 1:
        fail("%s holds %d edges of clk_core, not the slot's %d" % (source, clock[1], 2 * cycles))
    duration = cycles * period_ps
    netlist = Netlist(netlist_path)

    def activity(net):
        if net is None:
            return None
        if net in ("=0", "=1"):
            high = duration if net == "=1" else 0
            return "(T0 %d) (T1 %d) (TC 0)" % (duration - high, high)
        if net not in nets:
            return None
        high, toggles = nets[net]
        high = min(high, duration)
        return "(T0 %d) (T1 %d) (TC %d)" % (duration - high, high, toggles)

    def pin_name(name):
        return re.sub(r"([\[\]])", r"\\\1", name)

    written = 0
    with open(target, "w") as out:
        out.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DIVIDER / )\n")
        out.write("(TIMESCALE 1ps)\n(DURATION %d)\n" % duration)
        for level in scope:
            out.write("(INSTANCE %s\n" % level)
        out.write("(NET\n")
        for port in sorted(netlist.ports):
            value = activity(port)
            if value:
                out.write("(%s %s)\n" % (pin_name(port), value))
        out.write(")\n")
        for name, (master, pins) in netlist.instances.items():
            lines = []
            for pin, bits in pins.items():
                for index, net in enumerate(bits):
                    value = activity(net)
                    if value is None:
                        continue
                    label = pin if len(bits) == 1 else "%s[%d]" % (pin, len(bits) - 1 - index)
                    lines.append("(%s %s)\n" % (pin_name(label), value))
            if lines:
                out.write("(INSTANCE %s\n(NET\n" % name)
                out.writelines(lines)
                out.write(")\n)\n")
                written += len(lines)
        out.write(")\n" * len(scope))
        out.write(")\n")
    return written


def analyze(arguments):
    folder = os.path.dirname(os.path.abspath(arguments.out))
    os.makedirs(folder, exist_ok=True)
    stem = os.path.splitext(os.path.abspath(arguments.out))[0] + ".sta"
    for path in [arguments.netlist, arguments.saif, arguments.sdc] + arguments.liberty:
        if not os.path.exists(path):
            fail("missing %s" % path)
    saif = stem + ".pins.saif"
    pins = pin_saif(arguments.saif, saif, arguments.netlist, arguments.scope.split("/"), arguments.cycles,
                    arguments.period_ps)
    print("power: %s, %d pins from the nets of %s" % (saif, pins, arguments.saif))
    spef = ""
    if arguments.spef:
        if not os.path.exists(arguments.spef):
            fail("missing %s" % arguments.spef)
        if os.path.exists(arguments.netlist + ".renamed"):
            fail("%s renames names with '/', which %s keeps" % (arguments.netlist, arguments.spef))
        spef = "read_spef %s" % arguments.spef
    script = ANALYSIS.format(
        liberty="\n".join("read_liberty %s" % path for path in arguments.liberty),
        netlist=arguments.netlist, sdc=arguments.sdc, spef=spef, scope=arguments.scope,
        saif=saif, annotation=stem + ".annotation.txt", report=stem + ".report.txt",
        instances=stem + ".instances.txt")
    with open(stem + ".tcl", "w") as out:
        out.write(script)
        out.write("exit\n")
    with open(stem + ".log", "w") as log:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(arguments.threads),
                                 "-exit", stem + ".tcl"], stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail("power analysis stopped with exit %d (%s.log)" % (result.returncode, stem))
    groups = power_groups(stem + ".report.txt")
    share = annotation_share(stem + ".annotation.txt")
    if share < ANNOTATED_MIN:
        fail("%.1f%% of the pins have activity from %s, limit %.0f%%" % (100 * share, arguments.saif,
                                                                           100 * ANNOTATED_MIN))
    cell = {kind: 1000 * (groups["total"][kind + "_w"] - groups["macro"][kind + "_w"] - groups["pad"][kind + "_w"])
            for kind in ("internal", "switching", "leakage", "total")}
    figures = {
        "workload": arguments.workload, "netlist": arguments.netlist, "saif": arguments.saif,
        "spef": arguments.spef or None, "annotated_share": share,
        "cell_mw": cell["total"], "macro_mw": 1000 * groups["macro"]["total_w"],
        "cell_internal_mw": cell["internal"], "cell_switching_mw": cell["switching"],
        "cell_leakage_mw": cell["leakage"],
        "instances": stem + ".instances.txt",
        "clock_mw": 1000 * groups["clock"]["total_w"],
        "sequential_mw": 1000 * groups["sequential"]["total_w"],
        "combinational_mw": 1000 * groups["combinational"]["total_w"],
    }
    with open(arguments.out, "w") as out:
        json.dump(figures, out, indent=2)
    print("power: %-7s cells %.3f mW (clock %.3f, sequential %.3f, combinational %.3f, leakage %.3f), "
          "memories %.3f mW estimated, %.1f%% of pins annotated"
          % (arguments.workload, figures["cell_mw"], figures["clock_mw"], figures["sequential_mw"],
             figures["combinational_mw"], figures["cell_leakage_mw"], figures["macro_mw"], 100 * share))


# ratios against the specification's limits

def bench_passed(log):
    if not os.path.exists(log):
        fail("missing %s" % log)
    text = open(log).read()
    if "POWER BENCH PASS" not in text or "POWER BENCH FAIL" in text:
        fail("the workload run in %s did not pass" % log)
    match = re.search(r"POWER subbands (\d+) busy_cycles (-?\d+) slot_cycles (\d+)", text)
    if not match:
        fail("no workload line in %s" % log)
    return int(match.group(1)), int(match.group(2)), int(match.group(3))


# power by unit from the instance report of the full-load analysis

UNIT_GROUPS = [
    ("lanes", [("lane %d" % lane, ["lane %d" % lane]) for lane in range(8)]),
    ("channels and SRAM access", [("fetch and channels", ["fetch"]), ("store memory ports", ["store memory"])]),
    ("store, rounding and descriptors", [("", ["store"])]),
    ("SINR and selection", [("SINR estimator and reciprocal", ["sinr"]), ("selection", ["selection"])]),
    ("ingest", [("", ["ingest"])]),
    ("writer", [("", ["writer"])]),
    ("registers and APB", [("", ["registers"])]),
    ("clock tree", [("", ["clock"])]),
    ("other", [("reset synchronizers", ["reset"]), ("scan enable and test inputs", ["test"]),
               ("no unit", ["none"])]),
]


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
        if len(fields) != 5 or not all(re.match(r"-?\d+(\.\d*)?(e[-+]?\d+)?$", field) for field in fields[:4]):
            fail("unparsed line in %s: %s" % (path, text))
        powers[re.sub(r"\\(.)", r"\1", fields[4])] = [1000 * float(field) for field in fields[:4]]
    if not powers:
        fail("no instance lines in %s" % path)
    return powers


def unit_split(figures, units_path):
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    from unit_map import UNITS, read_map

    covered = sorted(unit for _, parts in UNIT_GROUPS for _, members in parts for unit in members)
    if covered != sorted(UNITS):
        fail("the report groups do not cover the units exactly once")
    units = read_map(units_path)
    powers = instance_power(figures["instances"])
    for names, where, other in ((set(powers) - set(units), units_path, figures["instances"]),
                                (set(units) - set(powers), figures["instances"], units_path)):
        if names:
            fail("%d instances of %s are missing from %s, such as %s"
                 % (len(names), other, where, " ".join(sorted(names)[:3])))

    sums = {unit: [0.0] * 4 for unit in UNITS}
    macros = [0.0] * 4
    macro_count = 0
    for name, values in powers.items():
        master, unit, _ = units[name]
        if master.startswith("fakeram"):
            target = macros
            macro_count += 1
        else:
            target = sums[unit]
        for index, value in enumerate(values):
            target[index] += value

    # the instances must add up to the analysis' own totals
    total = sum(values[3] for values in sums.values())
    for label, found, expected in (("standard cells", total, figures["cell_mw"]),
                                   ("memories", macros[3], figures["macro_mw"])):
        if abs(found - expected) > 0.001 * abs(expected) + 0.001:
            fail("the instances' %s power adds up to %.4f mW, the analysis gives %.4f mW"
                 % (label, found, expected))
    return sums, macros, macro_count, total


def unit_rows(sums):
    rows = []
    for group, parts in UNIT_GROUPS:
        members = [unit for _, units in parts for unit in units]
        rows.append((group, "", [sum(sums[unit][index] for unit in members) for index in range(4)]))
        if len(parts) > 1:
            for part, units in parts:
                rows.append(("", part, [sum(sums[unit][index] for unit in units) for index in range(4)]))
    return rows


def rst_table(caption, header, rows):
    lines = [".. list-table:: %s" % caption, "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - %s" % row[0] if row[0] else "   * -")
        lines.extend("     - %s" % cell if cell else "     -" for cell in row[1:])
    return lines


# ratios and tables

def check(arguments):
    figures = {}
    for workload in WORKLOADS:
        path = getattr(arguments, workload)
        if not os.path.exists(path):
            fail("missing %s" % path)
        figures[workload] = json.load(open(path))
        for key in ("cell_internal_mw", "cell_switching_mw", "instances"):
            if key not in figures[workload]:
                fail("no %s in %s, written by an older analysis" % (key, path))
    runs = {}
    for workload, log in zip(WORKLOADS, arguments.log):
        runs[workload] = bench_passed(log)

    expected = {"full": 32, "quarter": 8, "idle": 0}
    for workload in WORKLOADS:
        subbands, busy, slot = runs[workload]
        if subbands != expected[workload]:
            fail("%s ran %d subbands, expected %d" % (workload, subbands, expected[workload]))
        if slot != arguments.slot_cycles:
            fail("%s ran a slot of %d cycles, expected %d" % (workload, slot, arguments.slot_cycles))

    full = figures["full"]["cell_mw"]
    if full <= 0:
        fail("full-load power is %.6f mW" % full)
    ratios = {
        "idle": (figures["idle"]["cell_mw"] / full, arguments.idle_limit),
        "quarter": (figures["quarter"]["cell_mw"] / full, arguments.quarter_limit),
    }
    sums, macros, macro_count, total = unit_split(figures["full"], arguments.units)

    workload_header = ["workload", "subbands", "busy cycles", "internal", "switching", "leakage", "total",
                       "of full"]
    workload_rows = []
    for workload in WORKLOADS:
        subbands, busy, slot = runs[workload]
        power = figures[workload]
        workload_rows.append([workload, "%d" % subbands, "%d" % busy if subbands else ""]
                             + ["%.3f" % power["cell_%s_mw" % kind] for kind in ("internal", "switching", "leakage")]
                             + ["%.3f" % power["cell_mw"], "%.1f%%" % (100 * power["cell_mw"] / full)])
    memories = ", ".join("%s %.3f" % (workload, figures[workload]["macro_mw"]) for workload in WORKLOADS)

    unit_header = ["unit", "part", "internal", "switching", "leakage", "total", "share"]
    rows = [[group, part] + ["%.3f" % value for value in values] + ["%.1f%%" % (100 * values[3] / total)]
            for group, part, values in unit_rows(sums)]
    rows.append(["standard cells", ""] + ["%.3f" % figures["full"]["cell_%s_mw" % kind]
                                          for kind in ("internal", "switching", "leakage")]
                + ["%.3f" % full, "100.0%"])
    rows.append(["SRAM macros (%d), estimate" % macro_count, "not in the total"]
                + ["%.3f" % value for value in macros] + [""])

    lines = ["standard-cell power at TT, mW, slot of %d cycles" % arguments.slot_cycles, ""]
    widths = [max(len(row[index]) for row in [workload_header] + workload_rows) for index in range(8)]
    for row in [workload_header] + workload_rows:
        lines.append("  ".join(cell.ljust(widths[0]) if index == 0 else cell.rjust(widths[index])
                               for index, cell in enumerate(row)))
    lines.append("")
    lines.append("SRAM macros, estimate from the kit's typical-only views, not in the totals: %s mW" % memories)
    lines.append("")
    lines.append("full load by unit, mW")
    lines.append("")
    labels = [row[0] or "  " + row[1] for row in rows[:-2]] + [rows[-2][0], rows[-1][0] + ", " + rows[-1][1]]
    width = max(len(label) for label in labels)
    for label, row in zip(["unit"] + labels, [unit_header] + rows):
        lines.append("%s  %s" % (label.ljust(width), "  ".join(cell.rjust(9) for cell in row[2:])))
    lines.append("")
    lines.append("clock tree traced by net %.3f mW, clock group of the analysis %.3f mW"
                 % (sums["clock"][3], figures["full"]["clock_mw"]))
    lines.append("netlist %s, spef %s, units %s" % (figures["full"]["netlist"], figures["full"]["spef"],
                                                     arguments.units))
    failed = False
    for name, (ratio, limit) in ratios.items():
        verdict = "pass" if ratio <= limit else "FAIL"
        failed = failed or ratio > limit
        lines.append("power_ratio_%s %.4f limit %.2f %s" % (name, ratio, limit, verdict))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.out:
        with open(arguments.out, "w") as out:
            out.write(text)

    if arguments.rst:
        source = "make power on %s" % arguments.run
        document = rst_table("Standard-cell power at TT in mW by workload, from %s" % source,
                             workload_header, workload_rows)
        document += ["", "SRAM power is an estimate from the kit's typical-only SRAM views and is not "
                     "counted above: %s mW." % memories, ""]
        document += rst_table("Standard-cell power at TT in mW by unit at full load, from %s" % source,
                              unit_header, rows)
        with open(arguments.rst, "w") as out:
            out.write("\n".join(document) + "\n")

    if failed:
        print("power: FAIL a ratio misses its limit")
        sys.exit(1)
    print("power: PASS")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("cells")
    command.add_argument("--liberty", action="append", required=True)
    command.add_argument("--netlist", action="append", default=[])
    command.add_argument("--model", action="append", default=[], help="models of macros")
    command.add_argument("--out", required=True)

    command = commands.add_parser("prepare")
    command.add_argument("--netlist", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("analyze")
    command.add_argument("--workload", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--saif", required=True)
    command.add_argument("--sdc", required=True)
    command.add_argument("--spef", default="")
    command.add_argument("--liberty", action="append", required=True)
    command.add_argument("--scope", default="bse_power_tb/dut")
    command.add_argument("--threads", type=int, default=1)
    command.add_argument("--cycles", type=int, default=705000)
    command.add_argument("--period-ps", type=int, default=709)
    command.add_argument("--out", required=True)

    command = commands.add_parser("check")
    for workload in WORKLOADS:
        command.add_argument("--" + workload, required=True)
    command.add_argument("--log", action="append", required=True, help="bench logs, full, quarter, idle")
    command.add_argument("--slot-cycles", type=int, default=705000)
    command.add_argument("--idle-limit", type=float, default=IDLE_LIMIT)
    command.add_argument("--quarter-limit", type=float, default=QUARTER_LIMIT)
    command.add_argument("--units", required=True, help="unit of every instance, from unit_map.py")
    command.add_argument("--run", default="the final layout")
    command.add_argument("--out")
    command.add_argument("--rst")

    arguments = parser.parse_args()
    if arguments.command == "check" and len(arguments.log) != 3:
        fail("give three bench logs, full, quarter and idle")
    {"cells": cells, "prepare": prepare, "analyze": analyze, "check": check}[arguments.command](arguments)


if __name__ == "__main__":
    main()
