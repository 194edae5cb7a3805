#!/usr/bin/env python3
"""Turn two SAIF files of nets, recorded from the same cycle of one run and ending
where a window starts and where it ends, into a SAIF file of the window's
activity on the pins of every cell of a netlist."""
import argparse
import re
import sys
from pathlib import Path

NET = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)\s*$")
INSTANCE = re.compile(r"^\s*\(INSTANCE (\S+)\s*$")
DURATION = re.compile(r"^\s*\(DURATION (\d+)\)\s*$")
TIMESCALE = re.compile(r"^\s*\(TIMESCALE (\S+)\s*\)\s*$")
PIN = re.compile(r"\.([\w$]+)\s*\(\s*([^()]*?)\s*\)")
FIELDS = ("T1", "TZ", "TX", "TB", "TC")


def plain(name):
    return name.replace("\\", "")


def read_saif(path, scope):
    """Counts by (instance path below the scope, net name), the duration and the time scale."""
    counts = {}
    stack = []
    duration = timescale = None
    with open(path) as handle:
        for line in handle:
            net = NET.match(line)
            if net:
                path = [name for name in stack if name is not None]
                if path[:len(scope)] == scope:
                    key = (tuple(path[len(scope):]), plain(net.group(1)))
                    counts[key] = [int(value) for value in net.groups()[2:]]
                continue
            instance = INSTANCE.match(line)
            if instance:
                stack.append(plain(instance.group(1)))
                continue
            stripped = line.strip()
            if stripped == "(NET":
                stack.append(None)
            elif stripped == ")" and stack:
                stack.pop()
            elif DURATION.match(line):
                duration = int(DURATION.match(line).group(1))
            elif TIMESCALE.match(line):
                timescale = TIMESCALE.match(line).group(1)
    return counts, duration, timescale


def read_netlists(paths):
    """Cell instances of each module as (instance, cell, [(pin, net)])."""
    modules = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+([\w$]+)\b(.*?)\bendmodule\b", text, re.S):
            body = match.group(2)
            cells = []
            for statement in body.split(";"):
                statement = statement.strip()
                head = re.match(r"^([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, re.S)
                if not head or head.group(1) in ("input", "output", "inout", "wire", "assign"):
                    continue
                pins = []
                for pin, expression in PIN.findall(head.group(3)):
                    if expression.startswith("{"):
                        parts = [part.strip() for part in expression.strip("{}").split(",")]
                        width = len(parts)
                        pins += [(f"{pin}[{width - 1 - index}]", plain(part)) for index, part in enumerate(parts)]
                    elif expression:
                        pins.append((pin, plain(expression)))
                cells.append((plain(head.group(2)), head.group(1), pins))
            modules[match.group(1)] = cells
    return modules


def escape(name):
    return re.sub(r"([\[\].])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--scope", required=True, help="instance path of the design in both files, with /")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    scope = arguments.scope.split("/")

    before, start, scale_before = read_saif(arguments.before, scope)
    after, end, scale_after = read_saif(arguments.after, scope)
    if start is None or end is None or scale_before != scale_after:
        print("a SAIF file lacks its duration, or the two time scales differ")
        return 1
    window = end - start
    if window <= 0 or not after:
        print(f"window of {window} {scale_after} with {len(after)} nets under {arguments.scope}")
        return 1
    if set(before) != set(after):
        print(f"the two files name different nets ({len(before)} and {len(after)})")
        return 1

    # the simulator counts each net's first value as a toggle, which the subtraction removes
    activity = {}
    for key, later in after.items():
        values = dict(zip(FIELDS, (b - a for a, b in zip(before[key], later))))
        values["T0"] = window - values["T1"] - values["TZ"] - values["TX"]
        if min(values.values()) < 0:
            print(f"{'/'.join(key[0] + (key[1],))} has a negative count, so the two runs diverged")
            return 1
        activity[key] = values

    modules = read_netlists(arguments.netlist)
    if arguments.top not in modules:
        print(f"module {arguments.top} not in the netlists")
        return 1

    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )",
             f"(TIMESCALE {scale_after})", f"(DURATION {window})"]
    totals = {"pins": 0, "missing": 0}

    def entry(name, values, depth):
        return (" " * depth + f"({escape(name)} (T0 {values['T0']}) (T1 {values['T1']}) (TZ {values['TZ']}) "
                f"(TX {values['TX']}) (TB {values['TB']}) (TC {values['TC']}))")

    def write(module, path, depth):
        # ports of the top level match the design's ports
        if not path:
            ports = [(net, values) for (where, net), values in activity.items() if where == ()]
            lines.append(" " * depth + "(NET")
            lines.extend(entry(net, values, depth + 1) for net, values in ports)
            lines.append(" " * depth + ")")
        for instance, cell, pins in modules[module]:
            lines.append(" " * depth + f"(INSTANCE {escape(instance)}")
            if cell in modules:
                write(cell, path + (instance,), depth + 1)
            else:
                lines.append(" " * (depth + 1) + "(NET")
                for pin, net in pins:
                    values = activity.get((path, net))
                    if values is None:
                        totals["missing"] += 1
                        continue
                    totals["pins"] += 1
                    lines.append(entry(pin, values, depth + 2))
                lines.append(" " * (depth + 1) + ")")
            lines.append(" " * depth + ")")

    lines.append(f"(INSTANCE {arguments.top}")
    write(arguments.top, (), 1)
    lines += [")", ")"]
    Path(arguments.out).write_text("\n".join(lines) + "\n")

    toggling = sum(1 for values in activity.values() if values["TC"] > 0)
    print(f"window {window} {scale_after}, {len(activity)} nets ({toggling} toggling), "
          f"{totals['pins']} cell pins written, {totals['missing']} cell pins on nets not in the files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
