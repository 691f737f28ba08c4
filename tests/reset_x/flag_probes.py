#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

ENTRY = re.compile(r"^(gate|flag|comb)\s+(core|apb)\s+(\S+)$")
RANGE = re.compile(r"^(.*)\[([^\[\]:]+):([^\[\]:]+)\]$")
INSTANCE = re.compile(r"^[ \t]+(\w+)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
CLOCKS = {"clk_core": "core", "pclk": "apb"}


def read_lanes(package):
    match = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", pathlib.Path(package).read_text())
    if not match:
        sys.exit(f"no LANES in {package}")
    return int(match.group(1))


def bound(text, lanes):
    text = text.replace("LANES", str(lanes))
    if not re.fullmatch(r"[0-9+\- ]+", text):
        raise ValueError(text)
    return eval(text)


def read_flags(path, lanes):
    entries = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        match = ENTRY.match(line)
        if not match:
            sys.exit(f"{path}:{number}: cannot read '{line}'")
        kind, domain, name = match.groups()

        # one entry a lane, then one a bit
        names = [name.replace("[*]", f"[{lane}]") for lane in range(lanes)] if "[*]" in name else [name]
        for name in names:
            width = RANGE.match(name)
            if width and kind != "gate":
                try:
                    high, low = bound(width.group(2), lanes), bound(width.group(3), lanes)
                except ValueError:
                    sys.exit(f"{path}:{number}: cannot read the range of '{name}'")
                entries += [(kind, domain, f"{width.group(1)}[{bit}]") for bit in range(low, high + 1)]
            else:
                entries.append((kind, domain, name))
    return entries


def rtl_probes(entries):
    probes = []
    for kind, domain, name in entries:
        if kind == "gate":
            probes.append((domain, f"{name}.en", f"dut.{name}.en"))
        else:
            probes.append((domain, name, f"dut.{name}"))
    return probes


def netlist_probes(entries, netlist):
    instances = {}
    for cell, name, body in INSTANCE.findall(pathlib.Path(netlist).read_text()):
        instances[name.lstrip("\\")] = (cell, dict(PIN.findall(body)))

    # flip-flops keep the RTL name up to the first '$'
    flops = {}
    for name, (cell, pins) in instances.items():
        output = "QN" if "QN" in pins else "Q" if "Q" in pins else None
        if "$" in name and "CLK" in pins and output:
            flops.setdefault(name.split("$", 1)[0], []).append((name, output))

    probes = []
    missing = []
    skipped = []
    unit_gates = set()
    for kind, domain, name in entries:
        if kind == "comb":
            skipped.append(name)
        elif kind == "gate":
            cell = f"{name}.u_icg"
            if cell not in instances or "ENA" not in instances[cell][1]:
                missing.append(cell)
                continue
            unit_gates.add(cell)
            probes.append((domain, f"{name}.en", f"dut.\\{cell} .ENA"))
        elif name not in flops:
            missing.append(name)
        else:
            for cell, output in flops[name]:
                label = name if len(flops[name]) == 1 else f"{name} ({cell})"
                probes.append((domain, label, f"dut.\\{cell} .{output}"))

    # clock gates that synthesis inferred, many of them behind a unit gate, and in a layout behind clock buffers
    gates = {name: pins for name, (cell, pins) in instances.items() if {"CLK", "ENA", "GCLK"} <= pins.keys()}
    sources = {pins["GCLK"]: pins["CLK"] for pins in gates.values()}
    for cell, pins in instances.values():
        if cell.startswith(("BUF", "HB")) and {"A", "Y"} <= pins.keys():
            sources[pins["Y"]] = pins["A"]
    for name, pins in sorted(gates.items()):
        if name in unit_gates:
            continue
        clock = pins["CLK"]
        for _ in range(len(sources)):
            if clock not in sources:
                break
            clock = sources[clock]
        if clock not in CLOCKS:
            missing.append(f"{name} on clock {clock}")
            continue
        reference = f"dut.{name}.ENA" if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"dut.\\{name} .ENA"
        probes.append((CLOCKS[clock], f"{name}.ENA", reference))

    if missing:
        for name in missing:
            print(f"not in the netlist: {name}", file=sys.stderr)
        sys.exit(f"{len(missing)} flags not found in {netlist}")
    if skipped:
        print(f"no netlist counterpart: {', '.join(skipped)}")
    return probes


def write_include(probes, path):
    lines = []
    for domain in ("core", "apb"):
        chosen = [probe for probe in probes if probe[0] == domain]
        if not chosen:
            sys.exit(f"no {domain} flags to check")
        count = f"{domain.upper()}_FLAGS"
        lines += [
            f"localparam int {count} = {len(chosen)};",
            f"wire [{count}-1:0] {domain}_flags;",
            f"string {domain}_flag_names [{count}] = '{{",
            ",\n".join(f'  "{label}"' for _, label, _ in chosen),
            "};",
        ]
        lines += [f"assign {domain}_flags[{index}] = {reference};" for index, (_, _, reference) in enumerate(chosen)]
        lines.append("")
    pathlib.Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flags", required=True)
    parser.add_argument("--package", required=True, help="the package that sets LANES")
    parser.add_argument("--netlist", help="probe this netlist in place of the RTL")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    entries = read_flags(args.flags, read_lanes(args.package))
    probes = netlist_probes(entries, args.netlist) if args.netlist else rtl_probes(entries)
    write_include(probes, args.out)
    core = sum(1 for probe in probes if probe[0] == "core")
    print(f"{core} clk_core and {len(probes) - core} pclk flags in {args.out}")


if __name__ == "__main__":
    main()
