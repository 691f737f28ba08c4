#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True, help="stage timing report of flow/report_stage.tcl")
    parser.add_argument("--drc", required=True, help="router violation report of the stage")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    text = pathlib.Path(args.timing).read_text()
    figures = {}
    for kind in ("max", "min"):
        match = re.search(rf"^worst slack {kind} (\S+)$", text, re.M)
        if not match:
            print(f"SLACK CHECK FAIL: no 'worst slack {kind}' line in {args.timing}")
            return 1
        figures[kind] = float(match.group(1))

    drc = pathlib.Path(args.drc)
    if not drc.exists():
        print(f"SLACK CHECK FAIL: no router report {drc}")
        return 1
    markers = len(re.findall(r"violation type", drc.read_text(), re.I))

    # a miss stands only while signoff/pending lists it under the project's own key
    listed = pending_keys(pathlib.Path(args.pending))
    failures = []
    for kind, key in (("max", "flow-setup"), ("min", "flow-hold")):
        state = "pass" if figures[kind] >= 0 else ("listed" if key in listed else "FAIL")
        print(f"{key} worst slack {figures[kind]:.1f} ps {state}")
        if state == "FAIL":
            failures.append(key)
    state = "pass" if markers == 0 else ("listed" if "flow-drc" in listed else "FAIL")
    print(f"flow-drc router violations {markers} {state}")
    if state == "FAIL":
        failures.append("flow-drc")

    if failures:
        print("SLACK CHECK FAIL: " + ", ".join(failures))
        return 1
    print("SLACK CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
