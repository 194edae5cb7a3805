#!/usr/bin/env python3
"""Mean clock arrival of core_clk and axil_clk at the engine's registers, per corner."""
import argparse
import sys

CORNERS = ("slow", "typical", "fast")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="table from flow/scripts/clock_balance.tcl")
    parser.add_argument("--max-difference", type=float, required=True, help="ps")
    args = parser.parse_args()

    rows = {}
    with open(args.report) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 7:
                sys.exit(f"{args.report}:{number}: expected 7 fields, found {len(fields)}")
            rows[fields[0]] = fields[1:]

    failed = 0
    print(f"{'corner':<8} {'core_clk':>9} {'axil_clk':>9} {'axil-core':>10}   axil->core setup/hold   core->axil setup/hold")
    for corner in CORNERS:
        if corner not in rows:
            print(f"FAIL {corner}: no figures")
            failed += 1
            continue
        try:
            core, axil, *slacks = [float(value) for value in rows[corner]]
        except ValueError:
            print(f"FAIL {corner}: a figure is missing: {' '.join(rows[corner])}")
            failed += 1
            continue
        difference = axil - core
        print(f"{corner:<8} {core:9.1f} {axil:9.1f} {difference:10.1f}   {slacks[0]:8.1f} {slacks[1]:8.1f}"
              f"          {slacks[2]:8.1f} {slacks[3]:8.1f}")
        faults = []
        if abs(difference) > args.max_difference:
            faults.append(f"mean arrivals differ by {difference:.1f} ps, over {args.max_difference:.1f} ps")
        if min(slacks) < 0:
            faults.append("a path between the clocks has negative slack")
        for fault in faults:
            print(f"FAIL {corner}: {fault}")
        failed += 1 if faults else 0
    print(f"{len(CORNERS) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
