#!/usr/bin/env python3
"""Length, layers and slew of the engine's stream port nets."""
import argparse
import csv
import re
import sys
from collections import defaultdict

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_nets(def_path, wanted):
    units = None
    nets = {}
    current = None
    in_nets = False
    with open(def_path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("NETS "):
                in_nets = True
            elif text.startswith("END NETS"):
                break
            elif in_nets:
                if text.startswith("- "):
                    name = text.split()[1]
                    current = None
                    if name in wanted:
                        current = nets[name] = defaultdict(float)
                    continue
                if current is None:
                    continue
                match = re.match(r"(?:\+ ROUTED|NEW)\s+(\w+)", text)
                if not match:
                    continue
                layer = match.group(1)
                points = POINT.findall(text)
                for (x1, y1), (x2, y2) in zip(points, points[1:]):
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    current[layer] += abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))
    if units is None or not in_nets:
        sys.exit(f"{def_path}: no UNITS or NETS section")
    return {name: {layer: length / units for layer, length in layers.items()} for name, layers in nets.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("slews", help="table from flow/scripts/stream_report.tcl")
    parser.add_argument("--max-slew", type=float, required=True, help="ps")
    parser.add_argument("--worst", type=int, default=5)
    args = parser.parse_args()

    with open(args.slews) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        sys.exit(f"{args.slews}: no stream port")
    nets = read_nets(args.def_file, {row["port"] for row in rows})

    failed = 0
    constant = 0
    table = []
    for row in rows:
        net = nets.get(row["port"])
        if not net:
            print(f"FAIL {row['port']}: no routed net of that name in the DEF")
            failed += 1
            continue
        slew = float(row["slew_ps"])
        table.append((slew, row, net))
        # a tie cell's net never switches, so its slew is no budget
        if row["driver"].startswith("TIE"):
            constant += 1
        elif slew > args.max_slew:
            print(f"FAIL {row['port']}: slew {slew:.1f} ps over {args.max_slew:.1f} ps")
            failed += 1
    table.sort(key=lambda item: -item[0])

    print(f"{'port':<20} {'dir':<6} {'driver':<20} {'slew ps':>8} {'length um':>10}  layers (um)")
    for slew, row, net in table[: args.worst]:
        layers = " ".join(f"{layer} {value:.1f}" for layer, value in sorted(net.items()) if value >= 0.05)
        print(f"{row['port']:<20} {row['direction']:<6} {row['driver']:<20} {slew:8.1f} {sum(net.values()):10.1f}  {layers}")
    switching = [slew for slew, row, _ in table if not row["driver"].startswith("TIE")]
    print(f"{len(rows)} stream nets, {constant} of them constant; worst slew of a switching net "
          f"{max(switching):.1f} ps against {args.max_slew:.1f} ps")
    print(f"{len(rows) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
