"""Turn output ports of a flat netlist's top module into inner wires, and drop the
instances that connect nothing (taps, fillers, decaps)."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    head = re.search(r"module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
    if head is None:
        raise SystemExit(f"no module {args.top} in {args.netlist}")
    ports = [name.strip() for name in head.group(1).split(",")]
    kept = [name for name in ports if name not in args.port]
    if len(kept) != len(ports) - len(args.port):
        raise SystemExit(f"ports {args.port} are not all ports of {args.top}")
    text = text[:head.start(1)] + ",\n    ".join(kept) + text[head.end(1):]

    for name in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + name + ";", text, count=1)
        if count != 1:
            raise SystemExit(f"no output declaration of {name}")

    text = re.sub(r"^\s*[A-Za-z_][\w$]*\s+\S+\s*\(\s*\);\n", "", text, flags=re.M)

    open(args.out, "w").write(text)


if __name__ == "__main__":
    main()
