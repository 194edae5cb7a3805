#!/usr/bin/env python3
"""Request paths into the SRAM clock gates of the routed slice, and the gated branch behind each."""
import argparse
import csv
import sys

COLUMNS = ["gate", "cell", "enable_slack_ps", "gate_clock_ps", "memory_clock_ps", "branch_ps", "memory_slew_ps",
           "clock_pins", "clock_nets"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="table written by flow/scripts/memory_gate_paths.tcl")
    parser.add_argument("--gates", type=int, default=12, help="SRAM clock gates expected in the slice")
    parser.add_argument("--slew-limit-ps", type=float, default=227.0, help="transition limit of the SRAM clock pins")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        print(f"FAIL cannot read {args.report}: {error}")
        print("0 passed, 1 failed")
        return 1

    passed = 0
    failed = 0
    if not rows or list(rows[0].keys()) != COLUMNS:
        print(f"FAIL {args.report} does not have the columns {', '.join(COLUMNS)}")
        print("0 passed, 1 failed")
        return 1

    if len(rows) == args.gates:
        passed += 1
    else:
        print(f"FAIL {len(rows)} SRAM clock gates found, {args.gates} expected")
        failed += 1

    print(f"{'gate':72s} {'cell':20s} {'slack':>7s} {'branch':>7s} {'slew':>6s}")
    for row in rows:
        try:
            slack = float(row["enable_slack_ps"])
            branch = float(row["branch_ps"])
            slew = float(row["memory_slew_ps"])
            pins = int(row["clock_pins"])
            nets = int(row["clock_nets"])
        except ValueError:
            print(f"FAIL {row['gate']}: unreadable figures {row}")
            failed += 1
            continue
        print(f"{row['gate']:72s} {row['cell']:20s} {slack:7.1f} {branch:7.1f} {slew:6.1f}")
        problems = []
        if slack < 0:
            problems.append(f"enable misses setup by {-slack:.1f} ps")
        expected = 2 if ".u_file." in row["gate"] else 1
        if pins != expected:
            problems.append(f"{pins} clock pins found on the macro, {expected} expected")
        if nets != 1:
            problems.append(f"the macro's clock pins are on {nets} nets")
        if slew > args.slew_limit_ps:
            problems.append(f"clock transition {slew:.1f} ps above {args.slew_limit_ps:.0f} ps")
        if problems:
            print(f"FAIL {row['gate']}: " + ", ".join(problems))
            failed += 1
        else:
            passed += 1

    worst = min(rows, key=lambda row: float(row["enable_slack_ps"]) if row["enable_slack_ps"] != "none" else -1e9)
    print(f"worst request path: {worst['gate']} at {worst['enable_slack_ps']} ps, branch {worst['branch_ps']} ps")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
