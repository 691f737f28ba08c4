#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_(R|L|SL)$")
CELL_NAME = re.compile(r"\b([A-Za-z0-9]+_ASAP7_75t_(?:R|L|SL))\b")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="the kit's verilog/stdcell folder")
    parser.add_argument("--netlist", required=True, action="append")
    parser.add_argument("--skip", action="append", default=[], help="cells modelled elsewhere")
    parser.add_argument("--macro", action="append", default=[], help="a macro model to append")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # cells in use
    used = set()
    for netlist in args.netlist:
        used.update(CELL_NAME.findall(pathlib.Path(netlist).read_text()))
    used -= set(args.skip)

    # the kit names only its RVT models and repeats the primitives in every file
    primitives = {}
    models = {}
    for name in KIT_FILES:
        text = (pathlib.Path(args.kit) / name).read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            models[match.group(1)] = match.group(0)

    lines = ["`timescale 1ns/10ps", ""]
    for text in primitives.values():
        lines += [text, ""]
    missing = []
    for cell in sorted(used):
        base, suffix = re.match(r"(\w+)_ASAP7_75t_(R|L|SL)$", cell).groups()
        if PHYSICAL_ONLY.match(cell):
            lines += [f"module {cell};", "endmodule", ""]
        elif base in models:
            model = models[base].replace(f"{base}_ASAP7_75t_R", cell, 1)
            lines += ["`celldefine", model, "`endcelldefine", ""]
        else:
            missing.append(cell)
    if missing:
        sys.exit(f"no kit model for {', '.join(missing)}")

    # Icarus rejects the edge-sensitive path in the macros' specify blocks, which hold no delay
    for macro in args.macro:
        text = pathlib.Path(macro).read_text()
        lines += [re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.S | re.M), ""]

    pathlib.Path(args.out).write_text("\n".join(lines))
    print(f"{len(used)} cells modelled in {args.out}")


if __name__ == "__main__":
    main()
