#!/usr/bin/env python3
"""Tabulate the worst slack of the paths that an ECO touches, before and after, and fail on a miss."""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--out")
    arguments = parser.parse_args()

    slacks = {}
    names = []
    with open(arguments.report) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"paths_table: unread line '{line.strip()}'")
            layout, corner, delay, name, slack = fields
            slacks[(layout, delay, name)] = slack
            if name not in names:
                names.append(name)

    failures = []
    rows = [("Paths", "Setup SS, release", "Setup SS, ECO", "Hold FF, release", "Hold FF, ECO")]
    for name in names:
        row = [name]
        for delay in ("max", "min"):
            for layout in ("release", "eco"):
                value = slacks.get((layout, delay, name))
                if value is None:
                    failures.append(f"{name}: no {delay} figure for {layout}")
                    value = "missing"
                elif value == "none" and not (layout == "release" and name.startswith("new ")):
                    failures.append(f"{name}: no {delay} path in {layout}")
                elif value != "none" and layout == "eco" and float(value) < 0:
                    failures.append(f"{name}: {delay} slack {value} ps in the ECO")
                row.append(value if value != "none" else "-")
        rows.append(tuple(row))

    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    lines.append(rule)
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{len(names) * 4 - len(failures)} passed, {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
