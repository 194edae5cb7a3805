#!/usr/bin/env python3
"""Distance from every standard cell of a placed or routed level to the nearest spare of each kind."""

import argparse
import fnmatch
import glob
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402

SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
OTHER = re.compile(r"^(TAPCELL|FILLER|FILL|DECAP|TIE)")
TIES = ("tielo", "tiehi")


def centre(component, master):
    x, y = component["location"]
    return (x + master.width / 2, y + master.height / 2)


def nearest(point, targets):
    return min(math.hypot(point[0] - x, point[1] - y) for x, y in targets)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["slice", "engine"])
    parser.add_argument("--def", dest="def_path", help="placed or routed DEF")
    parser.add_argument("--config", help="flow configuration of the level")
    parser.add_argument("--slice-lef", default="build/slice/layout/abstract/enc_slice.lef", help="abstract of the slice (engine)")
    parser.add_argument("--limit", type=float, default=20.0, help="um")
    args = parser.parse_args()
    results = "build/%s/layout/results/asap7/%s/base" % (args.level, args.level)
    args.def_path = args.def_path or os.path.join(results, "3_place.def")
    args.config = args.config or "flow/%s/config.mk" % args.level

    config = check_floorplan.read_config(args.config)
    lefs = glob.glob(os.path.join(check_floorplan.PLATFORM_LEF, "*.lef"))
    if args.level == "engine":
        lefs.append(args.slice_lef)
    cells = check_floorplan.read_lef(lefs)
    design = check_floorplan.Design(args.def_path)
    report = check_floorplan.Report()

    islands = {}
    standard = []
    for name, component in design.components.items():
        master = cells.get(component["master"])
        if master is None or component["location"] is None:
            report.check("component", False, "%s (%s) has no LEF view or no place" % (name, component["master"]))
            continue
        match = SPARE.match(name.replace("\\", ""))
        if match:
            islands.setdefault(int(match.group(1)), {})[match.group(2)] = centre(component, master)
        elif master.kind.startswith("CORE") and not OTHER.match(master.name):
            standard.append((name, centre(component, master)))

    # every island holds the same kinds, the reset flop apart
    kinds = sorted({kind for contents in islands.values() for kind in contents} - set(TIES) - {"reset_flop"})
    short = sorted(number for number, contents in islands.items()
                   if set(kinds) - set(contents) or set(TIES) - set(contents))
    report.check("spare islands", bool(islands) and bool(standard) and not short,
                 "%d islands of %s and two ties, %d standard cells%s" % (
                     len(islands), ", ".join(kinds) or "no kind", len(standard),
                     "; incomplete: " + " ".join("%02d" % number for number in short[:8]) if short else ""))

    for kind in kinds:
        targets = [contents[kind] for contents in islands.values() if kind in contents]
        worst = max(((nearest(point, targets), name) for name, point in standard), default=(float("inf"), "none"))
        report.check("nearest %s" % kind, worst[0] <= args.limit,
                     "%.1f um at most, against %.0f um (%s)" % (worst[0], args.limit, worst[1].replace("\\", "")))

    # the reset synchronizers' flops and the cells on the ports of the west edge reach a reset flop
    if args.level == "engine":
        targets = [contents["reset_flop"] for contents in islands.values() if "reset_flop" in contents]
        patterns = config.get("SPARE_RESET_NEAR", "").split()
        ports = config.get("SPARE_RESET_PORTS", "").split()
        near = {}
        flops = 0
        for name, point in standard:
            plain = name.replace("\\", "")
            master = design.components[name]["master"]
            if re.match(r"(DFF|SDF)", master) and any(fnmatch.fnmatchcase(plain, pattern) for pattern in patterns):
                near[plain] = point
                flops += 1
        west = [pin for pin, entry in design.pins.items() if entry["location"] and entry["use"] == "SIGNAL"
                and abs(entry["location"][0] - design.die[0]) <= 0.5
                and any(fnmatch.fnmatchcase(pin, pattern) for pattern in ports)]
        points = dict(standard)
        for pin in west:
            for instance, _ in design.nets.get(design.pins[pin]["net"], []):
                if instance in points:
                    near[instance.replace("\\", "")] = points[instance]
        worst = max(((nearest(point, targets), name) for name, point in near.items()),
                    default=(float("inf"), "none")) if targets else (float("inf"), "no reset flop")
        report.check("nearest reset_flop", bool(near) and worst[0] <= args.limit,
                     "%.1f um at most from %d synchronizer flops and %d cells of %d west ports, against %.0f um (%s)" % (
                         worst[0], flops, len(near) - flops, len(west), args.limit, worst[1]))

    print("%d passed, %d failed" % (report.passed, report.failed))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
