#!/usr/bin/env python3
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
args = parser.parse_args()

PIN = re.compile(r"\( (\S+) (\S+) \)")
LAYER = re.compile(r"\b(M\d+|VIA\d+)\b")


def read_nets(path):
    nets = {}
    inside = False
    name = None
    lines = []
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"route_changes: cannot read {path} ({error.strerror})")
    for line in handle:
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        text = line.strip()
        if text.startswith("- "):
            name = text.split()[1]
            lines = []
        lines.append(text)
        if text.endswith(";") and name is not None:
            head, _, routed = " ".join(lines).partition("+ ROUTED")
            pins = sorted(PIN.findall(head.split("+")[0]))
            # each piece of wire under every layer that it names, so that a change can be told by layer
            pieces = collections.defaultdict(set)
            for piece in re.split(r"\bNEW\b", routed):
                piece = piece.strip().rstrip(";").strip()
                if piece:
                    layers = LAYER.findall(piece)
                    for layer in layers:
                        pieces[layer].add(piece)
            nets[name] = (tuple(pins), dict(pieces))
            name = None
    if not inside:
        sys.exit(f"route_changes: {path} has no NETS section")
    return nets


before = read_nets(args.before)
after = read_nets(args.after)
if set(before) != set(after):
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    print(f"nets added: {len(added)} {' '.join(added[:20])}")
    print(f"nets removed: {len(removed)} {' '.join(removed[:20])}")

rerouted = []
connected = []
changed_layers = set()
for name in sorted(set(before) & set(after)):
    pins_before, pieces_before = before[name]
    pins_after, pieces_after = after[name]
    if pins_before != pins_after:
        connected.append(name)
    layers = {layer for layer in set(pieces_before) | set(pieces_after)
              if pieces_before.get(layer, set()) != pieces_after.get(layer, set())}
    if layers:
        rerouted.append((name, sorted(layers)))
        changed_layers |= layers

print(f"nets with other pins: {len(connected)}")
for name in connected:
    print(f"  {name}")
print(f"nets with other wires: {len(rerouted)}")
for name, layers in rerouted:
    print(f"  {name}: {' '.join(layers)}")
metals = sorted(layer for layer in changed_layers if layer.startswith("M"))
vias = sorted(layer for layer in changed_layers if layer.startswith("VIA"))
print(f"layers with changed wires: {' '.join(metals) or 'none'}")
print(f"via layers with changed vias: {' '.join(vias) or 'none'}")
