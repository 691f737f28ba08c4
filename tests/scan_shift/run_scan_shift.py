#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--chains", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--cells", required=True)
parser.add_argument("--bench", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--watch", action="append", default=[],
                    help="a flop whose output is checked shift by shift; its place comes from the chain list")
args = parser.parse_args()

out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)

# chain lengths from the stitch report
lengths = {}
for line in pathlib.Path(args.chains).read_text().splitlines():
    match = re.match(r"chain (\d+): (\d+) flops, from scan_in\[(\d+)\] to scan_out\[(\d+)\]", line)
    if match:
        chain, length, first, last = (int(value) for value in match.groups())
        if first != chain or last != chain:
            sys.exit(f"chain {chain} runs from scan_in[{first}] to scan_out[{last}]")
        lengths[chain] = length
if sorted(lengths) != list(range(8)):
    sys.exit(f"expected chains 0 to 7 in {args.chains}, found {sorted(lengths)}")

# place of each watched flop, from the lines "CHAIN POSITION NAME" of the chain list
places = {}
for line in pathlib.Path(args.chains).read_text().splitlines():
    fields = line.split()
    if len(fields) == 3 and fields[0].isdigit() and fields[1].isdigit():
        places[fields[2]] = (int(fields[0]), int(fields[1]))
watches = []
for name in args.watch:
    if name not in places:
        sys.exit(f"{name} is on no chain of {args.chains}")
    watches.append((name,) + places[name])


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


# generated here for each run: the watched flops' outputs and places
lines = [f"localparam int WATCHES = {len(watches)};"]
for function, kind, values in (("watch_output", "logic", [f"dut.{escaped(name)}.QN" for name, _, _ in watches]),
                               ("watch_chain", "int", [str(chain) for _, chain, _ in watches]),
                               ("watch_position", "int", [str(position) for _, _, position in watches]),
                               ("watch_name", "string", ['"' + name + '"' for name, _, _ in watches])):
    lines.append(f"function automatic {kind} {function}(input int watch);")
    lines.append("  case (watch)")
    for index, value in enumerate(values):
        lines.append(f"    {index}: return {value};")
    default = {"logic": "1'bx", "int": "0", "string": '""'}[kind]
    lines.append(f"    default: return {default};")
    lines.append("  endcase")
    lines.append("endfunction")
(out / "scan_watch.svh").write_text("\n".join(lines) + "\n")

# compile and shift
program = out / "scan_shift.vvp"
compile_command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-I", str(out), "-o", str(program),
                   args.cells, args.netlist, args.bench]
if subprocess.run(compile_command).returncode != 0:
    sys.exit("the netlist did not compile")
run_command = ["vvp", "-n", str(program)] + [f"+length{chain}={length}" for chain, length in sorted(lengths.items())]
with open(out / "scan_shift.log", "w") as log:
    result = subprocess.run(run_command, stdout=log, stderr=subprocess.STDOUT)
report = [line for line in (out / "scan_shift.log").read_text().splitlines() if line.startswith("SCAN")]
print("\n".join(report))
if result.returncode != 0 or not any(line.startswith("SCAN PASS") for line in report):
    sys.exit(1)
