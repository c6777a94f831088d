"""Flow-to-sign-off slack correlation on the worst endpoints of each mode.

Reads sign-off's endpoint slacks (timing/MODE/CORNER/sta.tsv of a sign-off run) and
one or more tables from endpoint_slacks.tcl, and prints an RST table of the gap,
flow minus sign-off, by path class on sign-off's 20 worst setup and hold endpoints.
"""

import argparse
import statistics
import sys
from pathlib import Path

WORST = 20


def signoff_slacks(path, side):
    slacks = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != side:
            continue
        kind, value, endpoint, startpoint = fields[2], float(fields[4]) * 1000.0, fields[5], fields[6]
        if endpoint not in slacks or value < slacks[endpoint][0]:
            slacks[endpoint] = (value, kind, startpoint)
    if not slacks:
        sys.exit(f"correlation FAILED: no {side} slacks in {path}")
    return slacks


def flow_slacks(path):
    slacks = {"max": {}, "min": {}}
    for line in Path(path).read_text().splitlines():
        side, endpoint, _, value = line.split("\t")
        slacks[side][endpoint] = float(value)
    if not slacks["max"] or not slacks["min"]:
        sys.exit(f"correlation FAILED: {path} lacks setup or hold rows")
    return slacks


def path_class(kind, endpoint, startpoint):
    if kind.startswith("output"):
        return "output port"
    if "/" not in startpoint:
        return "input port"
    if ".partition/" in startpoint or ".partition/" in endpoint:
        return "partition pin"
    if ".macro/" in startpoint or ".macro/" in endpoint:
        return "SRAM pin"
    return "register to register"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff", required=True, help="a sign-off run's folder")
    parser.add_argument("--flow", action="append", required=True, help="LABEL=endpoint table")
    arguments = parser.parse_args()

    flows = []
    for entry in arguments.flow:
        label, path = entry.split("=", 1)
        flows.append((label, flow_slacks(path)))

    header = ["Mode", "Check", "Class", "Endpoints", "Sign-off worst (ps)"]
    for label, _ in flows:
        header += [f"{label} gap mean (ps)", f"{label} gap range (ps)"]
    rows = []
    for mode in ("func", "shift"):
        for check, side, corner in (("setup", "max", "SS"), ("hold", "min", "FF")):
            slacks = signoff_slacks(Path(arguments.signoff) / "timing" / mode / corner / "sta.tsv", side)
            worst = sorted(slacks.items(), key=lambda item: item[1][0])[:WORST]
            classes = {}
            for endpoint, (value, kind, startpoint) in worst:
                classes.setdefault(path_class(kind, endpoint, startpoint), []).append((endpoint, value))
            for name in sorted(classes):
                members = classes[name]
                row = [mode, check, name, str(len(members)), f"{min(v for _, v in members):.1f}"]
                for label, table in flows:
                    gaps = []
                    for endpoint, value in members:
                        if endpoint not in table[side]:
                            sys.exit(f"correlation FAILED: {endpoint} missing from the {label} table")
                        gaps.append(table[side][endpoint] - value)
                    row += [f"{statistics.mean(gaps):+.1f}", f"{min(gaps):+.1f} to {max(gaps):+.1f}"]
                rows.append(row)

    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(cell.ljust(width) for cell, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)))
    print(rule)


if __name__ == "__main__":
    main()
