#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out")
args = parser.parse_args()

# cut the scan input of the middle scan flop, so that one chain loses its front part
text = pathlib.Path(args.netlist).read_text()
links = list(re.finditer(r"\.SI\(([^()]+)\)", text))
if not links:
    sys.exit("no scan input found")
link = links[len(links) // 2]
broken = text[:link.start()] + ".SI(1'b0)" + text[link.end():]
pathlib.Path(args.out).write_text(broken)
print(f"cut scan input {link.group(1)} at offset {link.start()} of {len(links)}")
