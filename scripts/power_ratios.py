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
        saif=saif, annotation=stem + ".annotation.txt", report=stem + ".report.txt")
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
    cell_w = groups["total"]["total_w"] - groups["macro"]["total_w"] - groups["pad"]["total_w"]
    figures = {
        "workload": arguments.workload, "netlist": arguments.netlist, "saif": arguments.saif,
        "spef": arguments.spef or None, "annotated_share": share,
        "cell_mw": 1000 * cell_w, "macro_mw": 1000 * groups["macro"]["total_w"],
        "cell_leakage_mw": 1000 * (groups["total"]["leakage_w"] - groups["macro"]["leakage_w"]),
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


def check(arguments):
    figures = {}
    for workload in WORKLOADS:
        path = getattr(arguments, workload)
        if not os.path.exists(path):
            fail("missing %s" % path)
        figures[workload] = json.load(open(path))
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

    lines = ["| workload | subbands | busy cycles | cells mW | memories mW (estimate) | share of full |",
             "|---|---|---|---|---|---|"]
    for workload in WORKLOADS:
        subbands, busy, slot = runs[workload]
        lines.append("| %s | %d | %s | %.3f | %.3f | %.1f%% |" % (
            workload, subbands, busy if subbands else "-", figures[workload]["cell_mw"],
            figures[workload]["macro_mw"], 100 * figures[workload]["cell_mw"] / full))
    lines.append("")
    lines.append("netlist %s, spef %s, slot %d cycles" % (figures["full"]["netlist"], figures["full"]["spef"],
                                                          arguments.slot_cycles))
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
    command.add_argument("--out")

    arguments = parser.parse_args()
    if arguments.command == "check" and len(arguments.log) != 3:
        fail("give three bench logs, full, quarter and idle")
    {"cells": cells, "prepare": prepare, "analyze": analyze, "check": check}[arguments.command](arguments)


if __name__ == "__main__":
    main()
