#!/usr/bin/env python3
"""Count the cell kinds of both synthesized netlists and name the master of each spare kind."""

import argparse
import fnmatch
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402

# kind, pattern of the masters counted for it; a flop spare is the scan twin of the plain flop
KINDS = [
    ("nand2", r"NAND2x"),
    ("nor2", r"NOR2x"),
    ("inv", r"INVx"),
    ("buf", r"BUFx"),
    ("aoi21", r"AOI21x"),
    ("oai21", r"OAI21x"),
    ("xor2", r"XOR2x"),
    ("flop", r"DFFHQNx"),
    ("reset_flop", r"DFFASRHQNx"),
    ("tielo", r"TIELOx"),
    ("tiehi", r"TIEHIx"),
]
ISLAND = ["nand2", "nor2", "inv", "inv", "buf", "aoi21", "oai21", "xor2", "flop", "tielo", "tiehi"]
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", re.M)


def dont_use(path):
    with open(path) as handle:
        match = re.search(r"^LAYOUT_DONT_USE\s*=\s*(.*)$", handle.read(), re.M)
    return match.group(1).split() if match else []


def count(path):
    with open(path) as handle:
        return Counter(INSTANCE.findall(handle.read()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", default="build/slice/synth/enc_slice.v")
    parser.add_argument("--engine", default="build/engine/synth/enc_engine.v")
    parser.add_argument("--flow", default="flow/flow.mk")
    args = parser.parse_args()

    barred = dont_use(args.flow)
    levels = {"slice": count(args.slice), "engine": count(args.engine)}
    cells = check_floorplan.read_lef([os.path.join(check_floorplan.PLATFORM_LEF, name) for name in
                                      os.listdir(check_floorplan.PLATFORM_LEF) if name.startswith("asap7sc7p5t_28")])

    print("%-11s %-26s %7s %7s %6s  %s" % ("kind", "master", "slice", "engine", "share", "spare"))
    chosen = {}
    for kind, pattern in KINDS:
        total = Counter()
        for counts in levels.values():
            for master, number in counts.items():
                if re.match(pattern, master) and not any(fnmatch.fnmatchcase(master, bar) for bar in barred):
                    total[master] += number
        if not total:
            print("%-11s no usable master in either netlist" % kind)
            return 1
        master, number = total.most_common(1)[0]
        spare = master.replace("DFFHQN", "SDFH") if kind == "flop" else master
        if spare not in cells:
            print("%-11s %s has no LEF view" % (kind, spare))
            return 1
        chosen[kind] = spare
        print("%-11s %-26s %7d %7d %5.0f%%  %s" % (kind, master, levels["slice"][master], levels["engine"][master],
                                                 100.0 * number / sum(total.values()), spare))

    def area(kinds):
        return sum(cells[chosen[kind]].width * cells[chosen[kind]].height for kind in kinds)

    print("island: %d cells, %.3f um2; with the reset flop %d cells, %.3f um2" % (
        len(ISLAND), area(ISLAND), len(ISLAND) + 1, area(ISLAND + ["reset_flop"])))
    return 0


if __name__ == "__main__":
    sys.exit(main())
