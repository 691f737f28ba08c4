#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--rtl", required=True, help="folder of the RTL to copy")
parser.add_argument("--out", required=True)
parser.add_argument("--mutant", required=True, choices=["power_write", "lane_gate"])
args = parser.parse_args()

rtl = pathlib.Path(args.rtl)
out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)


def replace_once(text, old, new, file):
    if text.count(old) != 1:
        sys.exit(f"mutate: {file} holds {text.count(old)} copies of {old!r}")
    return text.replace(old, new)


# the survivors of the sign-off mutant check, written into a copy of the RTL
if args.mutant == "power_write":
    # write enable of bank 0's power memory stuck at 1
    store = (rtl / "bse_store.sv").read_text()
    store = replace_once(store, ".we    (power_wr_q[j]),", ".we    ((j == 0) ? 1'b1 : power_wr_q[j]),", "bse_store.sv")
    (out / "bse_store.sv").write_text(store)
else:
    # lane 6's clock gate without the reset term in its enable
    lane = (rtl / "bse_lane.sv").read_text()
    lane = replace_once(lane, "module bse_lane (", "module bse_lane_mutant (", "bse_lane.sv")
    lane = replace_once(lane, ".en      (gate_en_q | lane_load | rst),", ".en      (gate_en_q | lane_load),", "bse_lane.sv")
    (out / "bse_lane_mutant.sv").write_text(lane)
    top = (rtl / "bse.sv").read_text()
    match = re.search(r"    bse_lane u_lane \(.*?\n    \);\n", top, re.S)
    if not match:
        sys.exit("mutate: no lane instance in bse.sv")
    instance = match.group(0)
    indented = "".join("  " + line + "\n" for line in instance.splitlines())
    block = ("    if (l == 6) begin : g_mutant\n" + indented.replace("bse_lane u_lane", "bse_lane_mutant u_lane")
             + "    end else begin : g_design\n" + indented + "    end\n")
    (out / "bse.sv").write_text(top.replace(instance, block))
print(f"mutant {args.mutant} written to {out}")
