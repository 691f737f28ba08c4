#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--instance", help="the flop whose scan input is cut; the middle scan flop if not given")
args = parser.parse_args()

# cut the scan input of one scan flop, so that its chain loses its front part
text = pathlib.Path(args.netlist).read_text()
links = list(re.finditer(r"\.SI\(([^()]+)\)", text))
if not links:
    sys.exit("no scan input found")
link = links[len(links) // 2]
if args.instance:
    start = text.find(" " + args.instance + " ")
    if start < 0:
        start = text.find(" \\" + args.instance + " ")
    if start < 0:
        sys.exit(f"no instance {args.instance}")
    end = text.find(";", start)
    links = [match for match in links if start < match.start() < end]
    if len(links) != 1:
        sys.exit(f"instance {args.instance} has {len(links)} scan inputs")
    link = links[0]
broken = text[:link.start()] + ".SI(1'b0)" + text[link.end():]
pathlib.Path(args.out).write_text(broken)
print(f"cut scan input {link.group(1)} at offset {link.start()} of {len(links)}")
