#!/usr/bin/env python3
import argparse
import collections
import re

REPAIR = re.compile(r"^(rebuffer|split|load_slew|input|output|remap)")
OUTPUT_PINS = ("Y", "Q", "QN", "GCLK")


def read_netlist(path):
    drivers = {}
    inputs = {}
    masters = {}
    text = open(path).read()
    for match in re.finditer(r"\n\s*([A-Za-z0-9_]+)\s+(\\\S+|\S+)\s*\(([^;]*?)\);", text):
        master, name, body = match.group(1), match.group(2).replace("\\", ""), match.group(3)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        masters[name] = master
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            net = net.strip().replace("\\", "")
            if pin in OUTPUT_PINS or pin.startswith("rd_out"):
                drivers[net] = name
            else:
                inputs.setdefault(name, []).append(net)
    return drivers, inputs, masters


def read_units(path):
    units = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 3:
            units[fields[0].replace("\\", "")] = fields[2]
    return units


def read_power(path):
    power = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 5 and re.match(r"^[0-9.e+-]+$", fields[3]):
            power[fields[4].replace("\\", "")] = float(fields[3])
    return power


# the first cell ahead of a repair buffer that the layout did not add, through other repair buffers
def root_of(name, drivers, inputs):
    current = name
    for _ in range(100):
        nets = inputs.get(current, [])
        if not nets:
            return current
        driver = drivers.get(nets[0])
        if driver is None:
            return "port " + nets[0]
        current = driver
        if not REPAIR.match(current):
            return current
    raise SystemExit("repair roots: FAIL no root within 100 cells of %s" % name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power-dir", required=True)
    parser.add_argument("--unit", default=".*")
    parser.add_argument("--rows", type=int, default=10)
    args = parser.parse_args()

    drivers, inputs, masters = read_netlist(args.power_dir + "/bse.v")
    units = read_units(args.power_dir + "/units.tsv")
    power = read_power(args.power_dir + "/full.sta.instances.txt")
    if not units or not power:
        raise SystemExit("repair roots: FAIL no units or no instance power in %s" % args.power_dir)

    table = collections.defaultdict(lambda: [0, 0.0])
    for name, unit in units.items():
        if not REPAIR.match(name) or not re.match(args.unit, unit):
            continue
        if name not in power:
            raise SystemExit("repair roots: FAIL %s has no power in full.sta.instances.txt" % name)
        root = root_of(name, drivers, inputs)
        group = re.sub(r"\[\d+\]", "[]", root)
        group = "other logic" if re.match(r"^_\d+_$", group) else group
        key = (group, masters.get(root, ""))
        table[key][0] += 1
        table[key][1] += power[name] * 1e3

    print("repair buffers at full load by the cell that drives them, %s, units matching %s"
          % (args.power_dir, args.unit))
    print("%8s %9s  %s" % ("buffers", "mW", "driving cell"))
    for (group, master), (count, milliwatts) in sorted(table.items(), key=lambda item: -item[1][1])[:args.rows]:
        print("%8d %9.3f  %s %s" % (count, milliwatts, group, master))
    print("%8d %9.3f  all" % (sum(v[0] for v in table.values()), sum(v[1] for v in table.values())))


if __name__ == "__main__":
    main()
