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

# compile and shift
program = out / "scan_shift.vvp"
compile_command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(program),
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
