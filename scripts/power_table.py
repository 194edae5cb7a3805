#!/usr/bin/env python3
"""Power of each workload with the SRAMs on the specification's basis, from the
gate-level runs of power_ratios.sh."""
import argparse
import csv
import filecmp
import hashlib
import json
import re
import sys
import textwrap
from collections import defaultdict
from pathlib import Path

# milliwatts at one access a cycle
SPEC_MW = {"fakeram_256x64": 1.5, "fakeregfile_64x64": 0.8}
ENABLES = {"fakeram_256x64": ("ce_in",), "fakeregfile_64x64": ("ren_in", "wen_in")}
CLOCKS = {"fakeram_256x64": ("clk",), "fakeregfile_64x64": ("rclk", "wclk")}
SLICES = 8
RUNS = ("workload", "two_slice", "idle")


class Failure(Exception):
    pass


def read_instances(path):
    if not path.is_file():
        raise Failure(f"missing {path}")
    rows = []
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            try:
                rows.append({"instance": row["instance"].replace("\\", ""), "cell": row["cell"], "group": row["group"],
                             "internal": float(row["internal_w"]), "switching": float(row["switching_w"]),
                             "leakage": float(row["leakage_w"]), "total": float(row["total_w"])})
            except (KeyError, TypeError, ValueError):
                raise Failure(f"{path}: unreadable line {reader.line_num}")
    if not rows:
        raise Failure(f"{path} lists no instance")
    return rows


def read_pins(path):
    if not path.is_file():
        raise Failure(f"missing {path}")
    pins = {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            try:
                instance, pin = row["pin"].replace("\\", "").rsplit("/", 1)
                pins[(instance, pin)] = (float(row["density_per_s"]), float(row["duty"]), row["origin"])
            except (KeyError, TypeError, ValueError, AttributeError):
                raise Failure(f"{path}: unreadable line {reader.line_num}")
    return pins


def read_total(path, run):
    if not path.is_file():
        raise Failure(f"missing {path}")
    match = re.search(rf"^POWER-RESULT {run} total (\S+) ", path.read_text(errors="replace"), re.M)
    if not match:
        raise Failure(f"{path} has no POWER-RESULT line for {run}")
    return float(match.group(1))


def slice_of(instance):
    head, _, rest = instance.partition("/")
    return (head, rest) if rest else (None, instance)


def summary(rows):
    cells = [row for row in rows if row["cell"] not in SPEC_MW]
    srams = [row for row in rows if row["cell"] in SPEC_MW]
    return {
        "internal": sum(row["internal"] for row in cells),
        "switching": sum(row["switching"] for row in cells),
        "leakage": sum(row["leakage"] for row in cells),
        "cells": sum(row["total"] for row in cells),
        "clock": sum(row["total"] for row in cells if row["group"] == "clock"),
        "sram_liberty": sum(row["total"] for row in srams),
    }


def sram_activity(rows, pins, period_ns, run):
    """Accesses a cycle, clock edges a cycle and both powers of every SRAM instance."""
    found = []
    for row in rows:
        cell = row["cell"]
        if cell not in SPEC_MW:
            continue
        name = row["instance"]
        values = {}
        for pin in ENABLES[cell] + CLOCKS[cell]:
            if (name, pin) not in pins:
                raise Failure(f"{run}: no activity for {name}/{pin}")
            density, duty, origin = pins[(name, pin)]
            if origin not in ("saif", "user"):
                raise Failure(f"{run}: {name}/{pin} takes its activity from '{origin}', not from the simulation")
            values[pin] = (density, duty)
        accesses = sum(values[pin][1] for pin in ENABLES[cell])
        edges = min(values[pin][0] * period_ns * 1e-9 / 2 for pin in CLOCKS[cell])
        found.append({"instance": name, "cell": cell, "accesses": accesses, "edges": edges,
                      "spec": SPEC_MW[cell] * accesses * 1e-3, "liberty": row["total"]})
    return found


def same_inputs(power, engine, slice_):
    stale = []
    for level, folder in (("engine", engine), ("slice", slice_)):
        for kind in ("v", "spef"):
            copy, current = power / "inputs" / level / f"6_final.{kind}", folder / f"6_final.{kind}"
            if not copy.is_file() or not current.is_file():
                raise Failure(f"missing {copy if not copy.is_file() else current}")
            if not filecmp.cmp(copy, current, shallow=False):
                stale.append(str(current))
    return stale


def milliwatts(watts, digits=2):
    return f"{watts * 1e3:.{digits}f}"


def table(caption, header, rows):
    widths = [max(len(text) for text in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {caption}", ""]
    body = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    body += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    body.append(rule)
    lines += ["   " + line for line in body]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", default="build/checks/power", help="output folder of power_ratios.sh")
    parser.add_argument("--engine", default="build/engine/layout/results/asap7/engine/base")
    parser.add_argument("--slice", default="build/slice/layout/results/asap7/slice/base")
    parser.add_argument("--design", default="designs/engine.json")
    parser.add_argument("--out", default="doc/power_table.rst")
    parser.add_argument("--sram-out", help="default: sram_activity.tsv in the folder of --power")
    arguments = parser.parse_args()
    power = Path(arguments.power)
    failed = passed = 0

    def check(ok, text):
        nonlocal failed, passed
        passed += ok
        failed += not ok
        print(f"{'pass' if ok else 'FAIL'} {text}")

    try:
        period_ns = float(json.loads(Path(arguments.design).read_text())["clocks"][0]["period_ns"])
        stale = same_inputs(power, Path(arguments.engine), Path(arguments.slice))
        check(not stale, "the gate-level runs used the current layouts" + (f", not: {', '.join(stale)}" if stale else ""))

        results = {}
        for run in RUNS:
            folder = power / "runs" / run
            record = folder / "netlists.md5"
            if not record.is_file():
                raise Failure(f"missing {record}, so the netlists behind {run}'s activity are not known")
            simulated = record.read_text().split()
            current = [hashlib.md5((Path(level) / "6_final.v").read_bytes()).hexdigest() for level in (arguments.engine, arguments.slice)]
            check(simulated == current, f"{run}: the activity was simulated on the current netlists")
            rows = read_instances(folder / "instances.tsv")
            pins = read_pins(folder / "sram_pins.tsv")
            total = read_total(folder / "power.log", run)
            listed = sum(row["total"] for row in rows)
            check(abs(listed - total) <= 1e-3 * total,
                  f"{run}: the instances add up to {milliwatts(listed, 3)} mW, the design to {milliwatts(total, 3)} mW")
            window = folder / "after.log"
            if not window.is_file():
                raise Failure(f"missing {window}")
            line = re.search(r"^WINDOW start (\d+) cycles (\d+) frames (\d+) failures (\d+)", window.read_text(errors="replace"), re.M)
            check(bool(line) and line.group(4) == "0" and (run == "idle" or int(line.group(3)) > 0),
                  f"{run}: the testbench " + (f"checked {line.group(3)} frames with {line.group(4)} failures" if line else "printed no WINDOW line"))
            srams = sram_activity(rows, pins, period_ns, run)
            counts = defaultdict(int)
            for sram in srams:
                counts[sram["cell"]] += 1
            check(counts == {"fakeram_256x64": 10 * SLICES, "fakeregfile_64x64": 2 * SLICES},
                  f"{run}: {len(srams)} SRAMs ({', '.join(f'{count} {cell}' for cell, count in sorted(counts.items()))})")
            by_slice = defaultdict(list)
            for row in rows:
                by_slice[slice_of(row["instance"])[0]].append(row)
            slices = sorted(name for name in by_slice if name is not None)
            check(len(slices) == SLICES, f"{run}: {len(slices)} slices in the instance list")
            results[run] = {"engine": summary(rows), "srams": srams, "slices": {name: summary(by_slice[name]) for name in slices}}
            results[run]["engine"]["sram_spec"] = sum(sram["spec"] for sram in srams)
            for name in slices:
                results[run]["slices"][name]["sram_spec"] = sum(sram["spec"] for sram in srams if slice_of(sram["instance"])[0] == name)
    except (Failure, OSError, ValueError, KeyError, IndexError) as error:
        check(False, str(error))
        print(f"{passed} passed, {failed} failed")
        return 1

    # every SRAM of the full-load run draws at least its specification power in Liberty
    full = results["workload"]["srams"]
    short = [sram for sram in full if sram["liberty"] < sram["spec"]]
    check(not short, f"workload: Liberty power is at least the specification's basis at all {len(full)} SRAMs"
          + (f", not at {', '.join(sram['instance'] for sram in short[:4])}" if short else ""))
    late = [sram for sram in full if sram["accesses"] > len(ENABLES[sram["cell"]]) + 1e-6]
    check(not late, "workload: no SRAM is enabled on more than every cycle of each port")
    idle = [sram for sram in results["idle"]["srams"] if sram["accesses"] > 0]
    check(not idle, "idle: no SRAM enable is asserted" + (f", but it is at {', '.join(sram['instance'] for sram in idle[:4])}" if idle else ""))

    def mean(run):
        slices = results[run]["slices"].values()
        return {key: sum(entry[key] for entry in slices) / len(slices) for key in next(iter(slices))}

    rows = []
    labels = (("Slice, full load", mean("workload")), ("Slice, idle", mean("idle")),
              ("Engine, full load", results["workload"]["engine"]), ("Engine, two slices", results["two_slice"]["engine"]),
              ("Engine, idle", results["idle"]["engine"]))
    for label, entry in labels:
        digits = 3 if entry["cells"] < 0.01 else 2
        rows.append([label] + [milliwatts(entry[key], digits) for key in ("internal", "switching", "leakage", "cells", "clock")]
                    + [milliwatts(entry["sram_spec"], digits), milliwatts(entry["cells"] + entry["sram_spec"], digits),
                       milliwatts(entry["sram_liberty"], digits), milliwatts(entry["cells"] + entry["sram_liberty"], digits)])
    header = ["Workload", "Internal", "Switching", "Leakage", "Cells", "Clock network", "SRAM, spec. (est.)",
              "Total, spec.", "SRAM, Liberty (est.)", "Total, Liberty"]

    positions = defaultdict(list)
    for sram in full:
        positions[(sram["cell"], slice_of(sram["instance"])[1])].append(sram)
    sram_rows = []
    for (cell, position), entries in sorted(positions.items(), key=lambda item: item[0][1]):
        accesses = [entry["accesses"] for entry in entries]
        sram_rows.append([position.replace(".u_macro", ""), cell, f"{min(accesses):.3f} to {max(accesses):.3f}",
                          f"{min(entry['edges'] for entry in entries):.3f}",
                          f"{max(entry['spec'] for entry in entries) * 1e3:.3f}",
                          f"{min(entry['liberty'] for entry in entries) * 1e3:.3f}"])
    sram_header = ["SRAM in each slice", "Macro", "Accesses a cycle", "Clock edges a cycle",
                   "Spec. mW, largest (est.)", "Liberty mW, smallest (est.)"]

    # the window lies between the ends of the two recordings of each run
    windows = {}
    for run in RUNS:
        ends = []
        for part in ("before", "after"):
            log = power / "runs" / run / f"{part}.log"
            line = re.search(r"^WINDOW start (\d+) cycles (\d+)", log.read_text(errors="replace"), re.M) if log.is_file() else None
            ends.append(int(line.group(1)) + int(line.group(2)) if line else None)
        windows[run] = f"{ends[1] - ends[0]:,} cycles from cycle {ends[0]:,}" if None not in ends else "a window given with --activity"

    text = [".. generated by scripts/power_table.py from the gate-level runs of scripts/power_ratios.sh",
            f".. on the netlists with MD5 sums {simulated[0]} (engine) and {simulated[1]} (slice)", ""]
    text += table("Power at TT in mW, the SRAMs on the specification's basis and on the kit's Liberty", header, rows)
    note = ("Slice rows are the mean of the eight slices in the engine's runs. Cells include every standard cell, "
            "the clock network's among them. Windows: " + "; ".join(f"{run} {windows[run]}" for run in RUNS) + ".")
    text += textwrap.wrap(note, 100) + [""]
    text += table("SRAM enable activity at full load over the eight slices", sram_header, sram_rows)
    # a table is written only when every check has passed
    if not failed:
        Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.out).write_text("\n".join(text))

    sram_out = Path(arguments.sram_out or power / "sram_activity.tsv")
    sram_out.parent.mkdir(parents=True, exist_ok=True)
    with open(sram_out, "w") as handle:
        handle.write("run\tinstance\tcell\taccesses_per_cycle\tclock_edges_per_cycle\tspec_mw\tliberty_mw\n")
        for run in RUNS:
            for sram in results[run]["srams"]:
                handle.write(f"{run}\t{sram['instance']}\t{sram['cell']}\t{sram['accesses']:.5f}\t{sram['edges']:.5f}\t"
                             f"{sram['spec'] * 1e3:.5f}\t{sram['liberty'] * 1e3:.5f}\n")

    print("\n".join(text))
    for run in RUNS:
        for name, entry in sorted(results[run]["slices"].items()):
            print(f"{run} {name}: cells {milliwatts(entry['cells'], 3)} mW, SRAM {milliwatts(entry['sram_spec'], 3)} mW "
                  f"on the specification's basis, {milliwatts(entry['sram_liberty'], 3)} mW in Liberty")
    for cell in SPEC_MW:
        powers = [sram["spec"] * 1e3 for sram in full if sram["cell"] == cell]
        print(f"workload {cell}: specification's basis {min(powers):.4f} to {max(powers):.4f} mW, mean {sum(powers) / len(powers):.4f} mW")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
