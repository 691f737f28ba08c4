#!/usr/bin/env python3
import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tree-log", required=True, help="log of the clock tree stage, with the memory clock hook's lines")
    parser.add_argument("--clock-report", required=True, help="clock report of a later stage (make clock-check)")
    args = parser.parse_args()

    # aim and chosen arrival of each memory clock, from the hook's line at the tree stage
    tree = {}
    for line in open(args.tree_log):
        match = re.match(r"memory (\S+): target ([0-9.]+), hung (\w+) by (\S+), ([0-9.]+) off; tried (.*)", line)
        if not match:
            continue
        tried = {(branch, master): float(arrival)
                 for branch, master, arrival in re.findall(r"(\w+) (\S+) ([0-9.]+)", match.group(6))}
        tree[match.group(1).replace("\\", "")] = (float(match.group(2)), tried[(match.group(3), match.group(4))])

    later = {}
    classes = {}
    for line in open(args.clock_report):
        match = re.match(r"\s+memory (\S+)/clk\s+late\s+([0-9.]+)", line)
        if match:
            later[match.group(1)] = float(match.group(2))
        match = re.match(r"\s+class (.+?)\s+sinks\s+\d+\s+min\s+[0-9.]+\s+mean\s+([0-9.]+)", line)
        if match:
            classes[match.group(1)] = float(match.group(2))
    if not tree or set(tree) != set(later) or "channel registers" not in classes:
        raise SystemExit("memory lead: FAIL the hook's lines and the clock report do not name the same memories")

    print("%-48s %7s %7s %7s %7s" % ("memory", "aim", "hook", "later", "moved"))
    for name in sorted(tree):
        aim, arrival = tree[name]
        print("%-48s %7.1f %7.1f %7.1f %+7.1f" % (name, aim, arrival, later[name], later[name] - arrival))
    count = len(tree)
    print("mean miss of the aim at the hook %+.1f ps, mean move after it %+.1f ps"
          % (sum(a - t for t, a in tree.values()) / count, sum(later[n] - tree[n][1] for n in tree) / count))
    fetch = [later[n] for n in later if n.startswith("u_fetch.")]
    store = [later[n] for n in later if n.startswith("u_store.")]
    print("estimate memories %.1f ps against the channel registers' %.1f ps; correlation and power memories %.1f ps "
          "against the store's %.1f ps (means)"
          % (sum(fetch) / len(fetch), classes["channel registers"], sum(store) / len(store), classes.get("store", 0.0)))


if __name__ == "__main__":
    main()
