#!/usr/bin/env python3
"""Power of the routed engine at TT under the full-load run, by unit, by kind and by clock gate."""
import argparse
import collections
import csv
import filecmp
import hashlib
import json
import os
import re
import subprocess
import sys
import textwrap
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import unit_size  # noqa: E402
from netlist_shares import FLOP, GATE, LATCH, PASS, STANDARD  # noqa: E402
from power_table import CLOCKS, SLICES, SPEC_MW, Failure, sram_activity, table  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
TOLERANCE = 0.005
MIN_ANNOTATED = 95.0
KEPT = ".. the text below is written by hand and kept when the tables are regenerated"
SHARED = "shared clock tree"
ENGINE = "engine"

# The router's and the ECO's cells carry neither a hierarchy nor a register suffix in their names, so they
# are given to units by what they feed, as the anonymous cells of synthesis are.
ROUTED_ANONYMOUS = re.compile(r"^(_\d+_|clockgate\$_\d+|[^.$]+)$")
unit_size.ANONYMOUS = ROUTED_ANONYMOUS
BUFFER = re.compile(r"^(BUF|HB\d)")

KINDS = [
    ("trunk", "Clock trunk buffers"),
    ("gate", "Clock gates"),
    ("branch", "Clock branch buffers"),
    ("leaf", "Clock leaf nets"),
    ("register_clock", "Register clock pins"),
    ("register_data", "Register data pins and outputs"),
    ("data_buffer", "Buffers on data nets"),
    ("logic", "Combinational logic"),
    ("leakage", "Leakage"),
]
SRAM_KINDS = [("sram_clock", "SRAM clock pins"), ("sram_other", "SRAM other pins and leakage")]
CLOCK_KINDS = ("trunk", "gate", "branch", "leaf")
GROUPS = [("clock", "clock network"), ("register_clock", "register clock pins"),
          ("register_data", "register data and outputs"), ("data_buffer", "data buffers"),
          ("logic", "combinational logic"), ("leakage", "leakage")]


class Level:
    """One module of a flat netlist, with the driver and the loads of every net."""

    def __init__(self, path, top, outputs, rules):
        try:
            self.ports, self.instances, aliases = unit_size.parse(path, top)
        except SystemExit as error:
            raise Failure(f"{path}: {error}")
        if len({name for _, name, _ in self.instances}) != len(self.instances):
            raise Failure(f"{path}: instance names repeat")
        self.loads = collections.defaultdict(list)
        self.drivers = {}
        self.outputs = outputs
        for position, (cell, name, pins) in enumerate(self.instances):
            if cell not in outputs:
                raise Failure(f"{path}: no Liberty view of {cell} ({name})")
            for pin, nets in pins.items():
                for net in nets:
                    if net is None:
                        continue
                    while net in aliases:
                        net = aliases[net]
                    if pin in outputs[cell]:
                        self.drivers[net] = position
                    else:
                        self.loads[net].append((position, pin))
        units, _ = unit_size.attribute(self.instances, self.ports, aliases, outputs, rules, top)
        self.units = dict(zip((name for _, name, _ in self.instances), units))

    def output_net(self, position):
        cell, name, pins = self.instances[position]
        nets = [net for pin, connected in pins.items() if pin in self.outputs[cell] for net in connected if net]
        if len(nets) != 1:
            raise Failure(f"{name} ({cell}) on a clock has {len(nets)} output nets")
        return nets[0]


def trace_clocks(engine, slice_level, clock_ports):
    """Clock buffers and gates from each clock port down to the register and SRAM clock pins."""
    nodes = {}
    sinks = {}
    problems = []
    stack = []
    for port in clock_ports:
        if engine.ports.get(port) != "input" or not engine.loads.get(port):
            problems.append(f"clock port {port} is missing or drives nothing")
        stack.append((engine, "", port, None, None, port))
    while stack:
        level, prefix, net, gate, driver, clock = stack.pop()
        for position, pin in level.loads.get(net, []):
            cell, name, _ = level.instances[position]
            full = prefix + name
            if full in sinks and pin in CLOCKS.get(cell, ()) and pin not in sinks[full]["pins"]:
                sinks[full]["pins"].append(pin)
                if driver is not None:
                    nodes[driver]["leaf"] = True
                continue
            if cell == "enc_slice" and level is engine:
                if slice_level.ports.get(pin) == "input":
                    stack.append((slice_level, full + "/", pin, gate, driver, clock))
                else:
                    problems.append(f"{full}/{pin} is not an input of the slice")
                continue
            if full in nodes or full in sinks:
                problems.append(f"{full} is reached twice")
                continue
            entry = {"cell": cell, "gate": gate, "driver": driver, "clock": clock, "prefix": prefix, "name": name,
                     "children": []}
            if driver is not None:
                nodes[driver]["children"].append(full)
            if GATE.match(cell) and pin == "CLK":
                nodes[full] = dict(entry, role="gate", leaf=False)
                stack.append((level, prefix, level.output_net(position), full, full, clock))
            elif PASS.match(cell) and pin == "A":
                nodes[full] = dict(entry, role="buffer", leaf=False)
                stack.append((level, prefix, level.output_net(position), gate, full, clock))
            elif (FLOP.match(cell) or LATCH.match(cell)) and pin == "CLK" or pin in CLOCKS.get(cell, ()):
                sinks[full] = dict(entry, pins=[pin])
                if driver is not None:
                    nodes[driver]["leaf"] = True
            else:
                problems.append(f"clock {clock} reaches {full}/{pin} ({cell})")
    return nodes, sinks, problems


def read_tool_tables(instances_path, pins_path, cells_path):
    rows = {}
    with open(instances_path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            try:
                name = row["instance"].replace("\\", "")
                clock = row["clock_pin_internal_w"]
                rows[name] = {"instance": name, "cell": row["cell"], "internal": float(row["internal_w"]),
                              "switching": float(row["switching_w"]), "leakage": float(row["leakage_w"]),
                              "total": float(row["total_w"]), "clock_pin": float(clock) if clock else None}
            except (KeyError, TypeError, ValueError, AttributeError):
                raise Failure(f"{instances_path}: unreadable line {reader.line_num}")
    pins = {}
    with open(pins_path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            try:
                instance, pin = row["pin"].replace("\\", "").rsplit("/", 1)
                pins[(instance, pin)] = (float(row["density_per_s"]), float(row["duty"]), row["origin"])
            except (KeyError, TypeError, ValueError, AttributeError):
                raise Failure(f"{pins_path}: unreadable line {reader.line_num}")
    clock_cells = {line.strip().replace("\\", "") for line in open(cells_path) if line.strip()}
    if not rows or not pins or not clock_cells:
        raise Failure("the timer wrote an empty table")
    return rows, pins, clock_cells


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def mw(watts, digits=3):
    return f"{watts * 1e3:,.{digits}f}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


def add(target, values):
    for position, value in enumerate(values):
        target[position] += value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", default="build/checks/power", help="output folder of power_ratios.sh")
    parser.add_argument("--engine", default="build/engine/layout/results/asap7/engine/base")
    parser.add_argument("--slice", default="build/slice/layout/results/asap7/slice/base")
    parser.add_argument("--design", default="designs/engine.json")
    parser.add_argument("--run", default="workload", help="the full-load run of power_ratios.sh")
    parser.add_argument("--activity", help="default: pins.saif of the run")
    parser.add_argument("--liberty-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                                "platforms/asap7/lib/NLDM"))
    parser.add_argument("--work", default="build/checks/power_breakdown")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", default="doc/power_breakdown.rst")
    arguments = parser.parse_args()
    passed = failed = 0

    def check(ok, text):
        nonlocal passed, failed
        passed += bool(ok)
        failed += not ok
        print(f"{'pass' if ok else 'FAIL'} {text}")
        return ok

    try:
        text = build(arguments, check)
    except (Failure, OSError, ValueError, KeyError, IndexError) as error:
        check(False, str(error))
        text = None
    if text is not None and not failed:
        out = Path(arguments.out)
        kept = ""
        if out.is_file() and KEPT in out.read_text():
            kept = out.read_text().split(KEPT, 1)[1]
        out.parent.mkdir(parents=True, exist_ok=True)
        out.write_text("\n".join(text) + "\n" + KEPT + (kept or "\n"))
        print(f"wrote {out}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def build(arguments, check):
    power = Path(arguments.power)
    engine_dir, slice_dir = Path(arguments.engine), Path(arguments.slice)
    run = power / "runs" / arguments.run
    activity = Path(arguments.activity) if arguments.activity else run / "pins.saif"
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # inputs, and the netlists behind the activity
    inputs = {}
    for level, folder in (("engine", engine_dir), ("slice", slice_dir)):
        for kind in ("v", "spef"):
            path = folder / f"6_final.{kind}"
            copy = power / "inputs" / level / f"6_final.{kind}"
            for item in (path, copy):
                if not item.is_file() or item.stat().st_size == 0:
                    raise Failure(f"missing {item}")
            if not check(filecmp.cmp(path, copy, shallow=False), f"{path} is the file that the gate-level runs used"):
                raise Failure(f"{path} differs from {copy}")
            inputs[(level, kind)] = path
    for item in (activity, run / "netlists.md5", run / "power.log", run / "after.log", run / "before.log"):
        if not item.is_file() or item.stat().st_size == 0:
            raise Failure(f"missing {item}")
    netlist_md5 = [md5(inputs[("engine", "v")]), md5(inputs[("slice", "v")])]
    if not check(netlist_md5 == (run / "netlists.md5").read_text().split(),
                 f"{arguments.run}: the activity was simulated on these netlists"):
        raise Failure(f"{run / 'netlists.md5'} names other netlists")
    design = json.loads(Path(arguments.design).read_text())
    clocks = [(clock["port"], float(clock["period_ns"])) for clock in design["clocks"]]
    periods = dict(clocks)
    core_period = clocks[0][1]

    liberty_dir = Path(arguments.liberty_dir)
    liberty = sorted(liberty_dir.glob("asap7sc7p5t_*_TT_nldm_*.lib*"))
    liberty += [liberty_dir / f"{cell}.lib" for cell in SPEC_MW]
    missing = [str(path) for path in liberty if not path.is_file()]
    if missing or len(liberty) <= len(SPEC_MW):
        raise Failure(f"missing TT Liberty files in {liberty_dir} {' '.join(missing)}")
    seq = next((path for path in liberty if "_SEQ_RVT_TT_" in path.name), None)
    if seq is None:
        raise Failure(f"no TT library of the RVT registers in {liberty_dir}")
    with open(seq, errors="replace") as handle:
        header = handle.read(20000)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", header)
    temperature = re.search(r"nom_temperature\s*:\s*([\d.-]+)", header)
    if not voltage or not temperature:
        raise Failure(f"{seq} gives no nominal voltage or temperature")
    corner = f"{float(voltage.group(1)):.2f} V, {float(temperature.group(1)):g} C"

    # power of every cell, from the timer
    tables = {"POWER_INSTANCES": work / "instances.tsv", "POWER_PINS": work / "pins.tsv",
              "POWER_CLOCK_CELLS": work / "clock_cells.txt"}
    for path in tables.values():
        path.unlink(missing_ok=True)
    log = work / "power.log"
    environment = dict(os.environ, POWER_LIB_DIR=str(liberty_dir),
                       POWER_ENGINE_NETLIST=str(inputs[("engine", "v")].resolve()),
                       POWER_ENGINE_SPEF=str(inputs[("engine", "spef")].resolve()),
                       POWER_SLICE_NETLIST=str(inputs[("slice", "v")].resolve()),
                       POWER_SLICE_SPEF=str(inputs[("slice", "spef")].resolve()),
                       POWER_CLOCKS=" ".join(f"{port} {period}" for port, period in clocks),
                       POWER_ACTIVITY=str(activity.resolve()), POWER_SCOPE="enc_engine",
                       **{name: str(path.resolve()) for name, path in tables.items()})
    print(f"timing the engine, log in {log}")
    subprocess.run(["sh", str(ROOT / "tools/power_report.sh"), str(ROOT / "scripts/power_breakdown.tcl"),
                    str(log.resolve()), str(arguments.threads)], env=environment, check=False)
    text = log.read_text(errors="replace") if log.is_file() else ""
    groups = re.search(r"^BREAKDOWN-DESIGN (.*)$", text, re.M)
    if not re.search(r"^BREAKDOWN-END ", text, re.M) or not groups:
        errors = [line for line in text.splitlines() if re.search(r"ERROR|Error", line)]
        raise Failure(f"the timer stopped early: {' | '.join(errors[:3]) or 'see ' + str(log)}")
    groups = [float(value) for value in groups.group(1).split()]
    if len(groups) != 24:
        raise Failure(f"{log}: the design power has {len(groups)} figures, not 24")
    total = groups[3]
    annotated = re.search(r"^saif\s+(\d+)", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if not annotated or not unannotated:
        raise Failure(f"{log} has no activity annotation report")
    annotated, unannotated = int(annotated.group(1)), int(unannotated.group(1))
    annotated_share = 100.0 * annotated / max(1, annotated + unannotated)
    check(annotated_share >= MIN_ANNOTATED,
          f"{annotated_share:.2f}% of pins annotated from {activity}, at least {MIN_ANNOTATED:g}%")
    reported = re.search(rf"^POWER-RESULT {arguments.run} total (\S+) ",
                         (run / "power.log").read_text(errors="replace"), re.M)
    if not reported:
        raise Failure(f"{run / 'power.log'} has no POWER-RESULT line")
    reported = float(reported.group(1))
    check(abs(total - reported) <= TOLERANCE * reported,
          f"total {mw(total)} mW, {mw(reported)} mW in the power run of {arguments.run}")

    rows, pins, timer_clock_cells = read_tool_tables(*tables.values())
    listed = sum(row["total"] for row in rows.values())
    check(abs(listed - total) <= TOLERANCE * total,
          f"the cells add up to {mw(listed)} mW, the design to {mw(total)} mW")

    # netlists, units and the clock trees
    print("reading the netlists")
    _, outputs = unit_size.read_liberty(liberty)
    slice_level = Level(inputs[("slice", "v")], "enc_slice", outputs, unit_size.SLICE_UNITS)
    outputs["enc_slice"] = {name for name, direction in slice_level.ports.items() if direction == "output"}
    engine = Level(inputs[("engine", "v")], "enc_engine", outputs, unit_size.ENGINE_UNITS)
    slices = sorted(name for cell, name, _ in engine.instances if cell == "enc_slice")
    check(len(slices) == SLICES, f"{len(slices)} slices in the engine")

    nodes, sinks, problems = trace_clocks(engine, slice_level, [port for port, _ in clocks])
    check(not problems, f"{len(nodes)} clock buffers and gates, {len(sinks)} clock pins of registers and SRAMs traced"
          + (f", but {len(problems)} problems such as {'; '.join(problems[:3])}" if problems else ""))
    traced = set(nodes)
    extra, lost = sorted(timer_clock_cells - traced), sorted(traced - timer_clock_cells)
    check(not extra and not lost, "the clock cells traced in the netlists are the timer's"
          + (f", but not {(extra + lost)[:3]}" if extra or lost else ""))

    expected = {name for _, name, _ in engine.instances if name not in slices}
    expected |= {f"{slice_name}/{name}" for slice_name in slices for _, name, _ in slice_level.instances}
    check(expected == set(rows), f"the timer lists the netlists' {len(expected):,} cells"
          + (f", but not {sorted(expected ^ set(rows))[:3]}" if expected != set(rows) else ""))

    # roles of the cells
    def clock_level_gate(name):
        node = nodes[name]
        while True:
            driver = node["driver"]
            if driver is None or nodes[driver]["prefix"] != nodes[name]["prefix"]:
                return None
            if nodes[driver]["role"] == "gate":
                return driver
            node = nodes[driver]

    def level_units(name):
        return (slice_level if nodes.get(name, sinks.get(name))["prefix"] else engine).units

    cone = {}

    def cone_units(name):
        if name in cone:
            return cone[name]
        found = set()
        prefix = nodes[name]["prefix"]
        for child in nodes[name]["children"]:
            if child in sinks:
                if sinks[child]["prefix"] == prefix:
                    found.add(level_units(child)[sinks[child]["name"]])
            elif nodes[child]["prefix"] == prefix:
                found |= cone_units(child)
        cone[name] = found
        return found

    gate_below = {}

    def feeds_gate(name):
        if name not in gate_below:
            gate_below[name] = any(child in nodes and (nodes[child]["role"] == "gate" or feeds_gate(child))
                                   for child in nodes[name]["children"])
        return gate_below[name]

    def clock_unit(name):
        node = nodes[name]
        if not ROUTED_ANONYMOUS.match(node["name"]):
            return level_units(name)[node["name"]]
        found = cone_units(name)
        if len(found) == 1:
            return next(iter(found))
        gate = clock_level_gate(name)
        return clock_unit(gate) if node["role"] == "buffer" and gate else SHARED

    records = {}
    unknown = collections.Counter()
    for name, row in rows.items():
        level, local = level_of(name)
        cell = row["cell"]
        units = engine.units if level == ENGINE else slice_level.units
        unit = units.get(local)
        leaf = False
        if cell in SPEC_MW:
            role = "sram"
        elif FLOP.match(cell) or LATCH.match(cell):
            role = "register"
        elif name in nodes:
            node = nodes[name]
            role = "gate" if node["role"] == "gate" else "trunk" if feeds_gate(name) else "branch"
            leaf = node["leaf"]
            unit = clock_unit(name)
        elif GATE.match(cell):
            role = "untraced gate"
        elif BUFFER.match(cell):
            role = "data_buffer"
        elif STANDARD.search(cell):
            role = "logic"
        else:
            role = "unknown"
        if role in ("untraced gate", "unknown") or unit is None:
            unknown[f"{cell} ({role})"] += 1
            continue
        if role in ("sram", "register") and (row["clock_pin"] is None or not
                                            -1e-12 <= row["clock_pin"] <= row["internal"] * (1 + 1e-6) + 1e-12):
            unknown[f"{cell} (clock pin part missing or above its internal power)"] += 1
            continue
        if role in ("register", "sram") and name not in sinks:
            unknown[f"{cell} (clock pin not reached from a clock port)"] += 1
            continue
        records[name] = {"level": level, "unit": unit, "role": role, "leaf": leaf,
                         "parts": parts_of(row, role, leaf)}
    check(not unknown, "every cell has a unit and a kind"
          + (f", but not {dict(unknown.most_common(4))}" if unknown else ""))
    if unknown:
        raise Failure("cells without a unit or kind")

    # activity of clocks, enables and register outputs
    def activity_of(instance, pin, origins=("saif", "clock")):
        if (instance, pin) not in pins:
            raise Failure(f"no activity for {instance}/{pin}")
        density, duty, origin = pins[(instance, pin)]
        if origin not in origins:
            raise Failure(f"{instance}/{pin} takes its activity from '{origin}', not from the simulation")
        return density, duty

    # a register whose output is on no net drives nothing and counts no toggles
    registers = collections.defaultdict(lambda: [0, 0.0, 0.0])
    register_activity = {}
    unconnected = []
    for name, record in records.items():
        if record["role"] != "register":
            continue
        period = periods[sinks[name]["clock"]] * 1e-9
        output = next((pin for instance, pin in [(name, "QN"), (name, "Q")] if (instance, pin) in pins), None)
        if output is None:
            raise Failure(f"no activity for the output of {name}")
        edges = activity_of(name, "CLK")[0] * period / 2
        if pins[(name, output)][2] == "unconnected":
            unconnected.append(name)
            toggles = 0.0
        else:
            toggles = activity_of(name, output, ("saif",))[0] * period
        register_activity[name] = (edges, toggles)
        add(registers[(record["level"], record["unit"])], [1, edges, toggles])
    # only spare flops may leave their output open
    functional = sorted(name for name in unconnected if not re.split(r"[/.]", name)[-1].startswith("spare_"))
    check(not functional, f"{len(unconnected)} spare registers with an output on no net, counted without toggles"
          + (f", but {len(functional)} functional ones too ({', '.join(functional[:3])})" if functional else ""))

    srams = sram_activity([rows[name] for name in records if records[name]["role"] == "sram"],
                          pins, core_period, arguments.run)
    sram_counts = collections.Counter(sram["cell"] for sram in srams)
    check(sram_counts == {"fakeram_256x64": 10 * SLICES, "fakeregfile_64x64": 2 * SLICES},
          f"{len(srams)} SRAMs ({', '.join(f'{count} {cell}' for cell, count in sorted(sram_counts.items()))})")
    spec = {sram["instance"]: sram["spec"] for sram in srams}

    # sums by level, unit and kind
    by_unit = collections.defaultdict(lambda: [0.0] * 4)
    by_kind = collections.defaultdict(lambda: [0.0] * 3)
    flops = collections.Counter()
    unit_clock = collections.defaultdict(float)
    unit_register_clock = collections.defaultdict(float)
    unit_sram = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    kind_cells = collections.Counter()
    for name, record in records.items():
        row = rows[name]
        key = (record["level"], record["unit"])
        for kind, values in record["parts"].items():
            add(by_kind[(record["level"], kind)], values)
        if record["role"] == "sram":
            entry = unit_sram[key]
            add(entry, [1, row["clock_pin"], row["total"] - row["clock_pin"], spec[name]])
            kind_cells[(record["level"], "sram")] += 1
            continue
        add(by_unit[key], [row["internal"], row["switching"], row["leakage"], row["total"]])
        kind_cells[(record["level"], record["role"])] += 1
        if record["leaf"]:
            kind_cells[(record["level"], "leaf")] += 1
        if record["role"] in ("trunk", "gate", "branch"):
            unit_clock[key] += row["total"]
        if record["role"] == "register":
            unit_register_clock[key] += row["clock_pin"]
            flops[key] += bool(FLOP.match(row["cell"]))

    unit_sum = sum(values[3] for values in by_unit.values())
    unit_sum += sum(values[1] + values[2] for values in unit_sram.values())
    kind_sum = sum(sum(values) for values in by_kind.values())
    check(abs(unit_sum - total) <= TOLERANCE * total,
          f"the units add up to {mw(unit_sum)} mW, the timer's total is {mw(total)} mW")
    check(abs(kind_sum - total) <= TOLERANCE * total,
          f"the kinds add up to {mw(kind_sum)} mW, the timer's total is {mw(total)} mW")
    for slice_name in slices:
        units_part = sum(values[3] for key, values in by_unit.items() if key[0] == slice_name)
        units_part += sum(values[1] + values[2] for key, values in unit_sram.items() if key[0] == slice_name)
        kinds_part = sum(sum(values) for key, values in by_kind.items() if key[0] == slice_name)
        if not check(abs(units_part - kinds_part) <= TOLERANCE * kinds_part,
                     f"{slice_name}: units {mw(units_part)} mW, kinds {mw(kinds_part)} mW"):
            break

    # clock gates: their own power, the buffers and nets below them and the clock pins they drive
    def charges(own=0.0):
        return {"own": own, "below": 0.0, "registers": 0.0, "srams": 0.0, "flops": 0,
                "units": collections.defaultdict(lambda: [0, 0.0, 0.0])}

    gates = {name: charges(rows[name]["total"]) for name, node in nodes.items() if node["role"] == "gate"}
    ungated = collections.defaultdict(charges)

    def holder(name, entry):
        level = level_of(name)[0]
        return gates[entry["gate"]] if entry["gate"] else ungated[(level, entry["clock"])]

    for name, node in nodes.items():
        if node["role"] == "buffer":
            holder(name, node)["below"] += rows[name]["total"]
    for name, sink in sinks.items():
        target = holder(name, sink)
        if records[name]["role"] == "sram":
            target["srams"] += rows[name]["clock_pin"]
        else:
            target["registers"] += rows[name]["clock_pin"]
            target["flops"] += bool(FLOP.match(rows[name]["cell"]))
            add(target["units"][records[name]["unit"]], [1, *register_activity[name]])
    gate_sum = sum(sum(entry[key] for key in ("own", "below", "registers", "srams"))
                   for entry in list(gates.values()) + list(ungated.values()))
    clock_kinds = CLOCK_KINDS + ("register_clock", "sram_clock")
    clock_sum = sum(sum(values) for (level, kind), values in by_kind.items() if kind in clock_kinds)
    clock_sum += sum(rows[name]["leakage"] for name in nodes)
    check(abs(gate_sum - clock_sum) <= TOLERANCE * clock_sum,
          f"the clock gates and the ungated trees add up to {mw(gate_sum)} mW, "
          f"the clock network and clock pins to {mw(clock_sum)} mW")
    for name, entry in gates.items():
        clock = activity_of(name, "CLK")[0]
        entry["enable"] = activity_of(name, "ENA", ("saif",))[1]
        entry["open"] = activity_of(name, "GCLK", ("saif",))[0] / clock if clock else 0.0

    # clock cells between the port and each register, and those of them in the engine
    depths = collections.defaultdict(list)
    for name, sink in sinks.items():
        if records[name]["role"] != "register":
            continue
        cells = engine_cells = gate_count = 0
        driver = sink["driver"]
        while driver is not None:
            cells += 1
            engine_cells += not nodes[driver]["prefix"]
            gate_count += nodes[driver]["role"] == "gate"
            driver = nodes[driver]["driver"]
        depths["slice" if sink["prefix"] else ENGINE].append((cells, engine_cells, gate_count))

    figures = dict(total=total, depths=depths, slices=slices, by_unit=by_unit, by_kind=by_kind, unit_sram=unit_sram,
                   unit_clock=unit_clock, unit_register_clock=unit_register_clock, flops=flops, kind_cells=kind_cells,
                   registers=registers, gates=gates, ungated=ungated, records=records, netlist_md5=netlist_md5,
                   activity=activity, corner=corner, annotated_share=annotated_share)
    return render(arguments, figures)


def parts_of(row, role, leaf):
    internal, switching, leakage = row["internal"], row["switching"], row["leakage"]
    if role == "sram":
        return {"sram_clock": (row["clock_pin"], 0.0, 0.0),
                "sram_other": (internal - row["clock_pin"], switching, leakage)}
    parts = {"leakage": (0.0, 0.0, leakage)}
    if role == "register":
        parts["register_clock"] = (row["clock_pin"], 0.0, 0.0)
        parts["register_data"] = (internal - row["clock_pin"], switching, 0.0)
    elif leaf:
        parts[role] = (internal, 0.0, 0.0)
        parts["leaf"] = (0.0, switching, 0.0)
    else:
        parts[role] = (internal, switching, 0.0)
    return parts


def render(arguments, figures):
    slices = figures["slices"]
    count = len(slices)
    by_unit, by_kind, unit_sram = figures["by_unit"], figures["by_kind"], figures["unit_sram"]
    levels = {"slice": slices, "engine": [ENGINE]}
    tops = {"slice": "enc_slice", "engine": "enc_engine"}
    orders = {"slice": [unit for _, unit in unit_size.SLICE_UNITS] + ["enc_slice", SHARED],
              "engine": [unit for _, unit in unit_size.ENGINE_UNITS] + ["enc_engine", SHARED]}

    def level_mean(mapping, names, key, width=None):
        found = [mapping[(name, key)] for name in names if (name, key) in mapping]
        if width is None:
            return sum(found) / len(names)
        return [sum(entry[position] for entry in found) / len(names) for position in range(width)]

    def units_of(where):
        present = {unit for level, unit in list(by_unit) + list(unit_sram) if level in levels[where]}
        order = list(dict.fromkeys(orders[where]))
        return [unit for unit in order if unit in present] + sorted(present - set(order))

    def label(unit, where):
        if unit == tops[where]:
            return "own logic"
        if unit == "enc_slice":
            return "own logic of the slice"
        return unit if unit == SHARED else f"``{unit}``"

    def wrap(text):
        return textwrap.wrap(text, 110, break_on_hyphens=False) + [""]

    sram_liberty = sum(values[1] + values[2] for values in unit_sram.values())
    sram_spec = sum(values[3] for values in unit_sram.values())
    cells_total = figures["total"] - sram_liberty
    ends = []
    for part in ("before", "after"):
        log = Path(arguments.power) / "runs" / arguments.run / f"{part}.log"
        line = re.search(r"^WINDOW start (\d+) cycles (\d+)", log.read_text(errors="replace"), re.M)
        ends.append(int(line.group(1)) + int(line.group(2)) if line else None)
    window = f"{ends[1] - ends[0]:,} cycles from cycle {ends[0]:,}" if None not in ends else "the run's window"

    md5s = figures["netlist_md5"]
    lines = [f".. generated by scripts/power_breakdown.py from the netlists with MD5 sums {md5s[0]} (engine) and "
             f"{md5s[1]} (slice) and the activity file {figures['activity']} (MD5 {md5(figures['activity'])})", "",
             "Power breakdown", "===============", ""]
    lines += wrap(f"The standard cells of ``enc_engine`` draw {mw(cells_total, 2)} mW at TT ({figures['corner']}) "
                  f"under the full-load run of the gate-level testbench ({arguments.run}, {window}), timed on the "
                  f"routed netlists with their extracted wires and the simulated activity of every cell pin "
                  f"({figures['annotated_share']:.2f}% annotated). The 96 SRAMs add {mw(sram_liberty, 2)} mW on the "
                  f"kit's Liberty views, for {mw(figures['total'], 2)} mW in all, or {mw(sram_spec, 2)} mW on the "
                  f"specification's basis. Both SRAM figures are estimates (est.) and are kept apart from the "
                  f"standard cells. Slice figures are the mean of the eight slices, and every figure is in mW.")

    # units
    lines += ["Power by unit", "-------------", ""]
    lines += wrap("Cells are given to units as in the size table of the plan (``scripts/unit_size.py``): by name "
                  "where synthesis kept one, otherwise to the unit of the nearest register, memory or port that the "
                  "cell feeds. A clock buffer or gate that the flow added goes to the unit of the registers below it "
                  "when they all belong to one, otherwise to the unit of the clock gate above it, and to the shared "
                  "clock tree when neither applies. The clock network column holds the whole power of a unit's clock "
                  "buffers and gates, and the clock share adds its registers' clock pins.")
    for where, caption in (("slice", "Standard cells of one slice by unit (mean of eight)"),
                           ("engine", "Standard cells of the engine outside the slices by unit")):
        names = levels[where]
        rows = []
        sums = [0.0] * 7
        for unit in units_of(where):
            values = level_mean(by_unit, names, unit, 4)
            clock = level_mean(figures["unit_clock"], names, unit)
            register_clock = level_mean(figures["unit_register_clock"], names, unit)
            flops = level_mean(figures["flops"], names, unit)
            add(sums, values + [clock, register_clock, flops])
            row = [label(unit, where), f"{flops:,.0f}"] + [mw(value) for value in values]
            if where == "slice":
                totals = [by_unit[(name, unit)][3] if (name, unit) in by_unit else 0.0 for name in names]
                row.append(f"{mw(min(totals))} to {mw(max(totals))}")
            rows.append(row + [mw(clock), mw(register_clock), share(clock + register_clock, values[3])])
        expected = sum(values[3] for (level, _), values in by_unit.items() if level in names) / len(names)
        if abs(sums[3] - expected) > TOLERANCE * expected:
            raise Failure(f"the {where} table adds up to {mw(sums[3])} mW, not {mw(expected)} mW")
        row = ["Total", f"{sums[6]:,.0f}"] + [mw(value) for value in sums[:4]] + ([""] if where == "slice" else [])
        rows.append(row + [mw(sums[4]), mw(sums[5]), share(sums[4] + sums[5], sums[3])])
        header = ["Unit", "Flops", "Internal", "Switching", "Leakage", "Total"]
        header += ["Eight slices"] if where == "slice" else []
        lines += table(caption, header + ["Clock network", "Register clock pins", "Clock share"], rows)

    rows = []
    for name in slices:
        values = [sum(value[3] if isinstance(value, list) else value for (level, _), value in mapping.items()
                      if level == name) for mapping in (by_unit, figures["unit_clock"], figures["unit_register_clock"])]
        values.append(sum(entry[1] + entry[2] for (level, _), entry in unit_sram.items() if level == name))
        values.append(sum(entry[3] for (level, _), entry in unit_sram.items() if level == name))
        rows.append([f"``{name}``"] + [mw(value) for value in values])
    lines += table("The eight slices", ["Slice", "Standard cells", "Clock network", "Register clock pins",
                                         "SRAM, Liberty (est.)", "SRAM, spec. (est.)"], rows)

    rows = []
    for unit in units_of("slice") + ["Total"]:
        if unit == "Total":
            values = [sum(entry[position] for entry in unit_sram.values()) / count for position in range(4)]
        else:
            values = level_mean(unit_sram, slices, unit, 4)
        if values[0]:
            rows.append([label(unit, "slice") if unit != "Total" else unit, f"{values[0]:g}", mw(values[1]),
                         mw(values[2]), mw(values[1] + values[2]), mw(values[3])])
    lines += table("SRAMs of one slice by unit (mean of eight, est.)",
                   ["Unit", "Macros", "Liberty, clock pins", "Liberty, other pins and leakage", "Liberty, total",
                    "Specification's basis"], rows)
    lines += wrap("On the Liberty basis the clock pins' part is the macro's internal power with only its clock pins "
                  "toggling. The specification's basis is the macro's power at one access a cycle times its "
                  "accesses a cycle in the run, as in ``doc/power_table.rst``, and is not split by pin.")

    # kinds
    lines += ["Power by kind", "-------------", ""]
    rows = []
    slice_sum = [0.0] * 3
    engine_sum = [0.0] * 3
    for kind, title in KINDS:
        slice_values = level_mean(by_kind, slices, kind, 3)
        own_values = level_mean(by_kind, [ENGINE], kind, 3)
        engine_values = [count * value + own for value, own in zip(slice_values, own_values)]
        add(slice_sum, slice_values)
        add(engine_sum, engine_values)
        role = "register" if kind.startswith("register") else kind
        cells = "" if kind == "leakage" else f"{level_mean(figures['kind_cells'], slices, role):,.0f}"
        dynamic = ["", ""] if kind == "leakage" else [mw(value) for value in slice_values[:2]]
        rows.append([title, cells] + dynamic
                    + [mw(sum(slice_values)), mw(sum(engine_values)), share(sum(engine_values), cells_total)])
    if abs(sum(engine_sum) - cells_total) > TOLERANCE * cells_total:
        raise Failure(f"the kind table adds up to {mw(sum(engine_sum))} mW, not {mw(cells_total)} mW")
    rows.append(["Standard cells", "", "", "", mw(sum(slice_sum)), mw(sum(engine_sum)), "100.0%"])
    slice_sram = engine_sram = 0.0
    for kind, title in SRAM_KINDS:
        slice_value = sum(level_mean(by_kind, slices, kind, 3))
        engine_value = sum(sum(values) for (_, item), values in by_kind.items() if item == kind)
        slice_sram += slice_value
        engine_sram += engine_value
        rows.append([f"{title}, Liberty (est.)", "", "", "", mw(slice_value), mw(engine_value), ""])
    rows.append(["Total, SRAMs on Liberty (est.)", "", "", "", mw(sum(slice_sum) + slice_sram),
                 mw(sum(engine_sum) + engine_sram), ""])
    slice_spec = sram_spec / count
    rows.append(["SRAMs on the specification's basis (est.)", "", "", "", mw(slice_spec), mw(sram_spec), ""])
    rows.append(["Total, SRAMs on the specification's basis (est.)", "", "", "", mw(sum(slice_sum) + slice_spec),
                 mw(sum(engine_sum) + sram_spec), ""])
    lines += table("Power by kind, one slice (mean of eight) and the whole engine",
                   ["Kind", "Cells or nets in a slice", "Internal, slice", "Switching, slice", "Total, slice",
                    "Total, engine", "Share of standard cells"], rows)
    lines += wrap("The clock network is traced from the clock ports down through buffers, inverters and clock gates "
                  "to the clock pins of registers and SRAMs, and the timer's own list of clock cells must match it. "
                  "A trunk buffer drives at least one clock gate further down, the engine's slice gates among them, "
                  "and a branch buffer drives registers only. The leaf nets are the switching power of every clock "
                  "net that ends on register or SRAM clock pins, taken from the cell that drives it. A register's "
                  "clock pin part is its internal power with every other pin held still at its simulated state, and "
                  "the data part is the rest of its internal power with the switching power of its output net. "
                  "Leakage of every standard cell is in its own row, and that of the SRAMs is with their other pins.")

    rows = []
    for where, title in (("slice", "Registers in the slices"), (ENGINE, "Registers of the engine")):
        entries = figures["depths"].get(where)
        if entries:
            cells, engine_cells, gate_counts = zip(*entries)
            rows.append([title, f"{len(entries):,}", f"{min(cells)} to {max(cells)}", f"{sum(cells) / len(cells):.1f}",
                         f"{min(engine_cells)} to {max(engine_cells)}", f"{min(gate_counts)} to {max(gate_counts)}"])
    lines += table("Clock buffers and gates from the clock port to each register",
                   ["Registers", "Count", "Cells on the path", "Mean", "Of them in the engine", "Gates on the path"],
                   rows)

    # registers
    lines += ["Register activity", "-----------------", ""]
    lines += wrap("Clock edges are counted at each register's clock pin in cycles of its own clock, and the output "
                  "toggles at its output. A register whose clock edges far outnumber its output toggles is loaded "
                  "with the value it already holds.")
    rows = []
    for where in ("slice", "engine"):
        names = levels[where]
        for unit in units_of(where):
            number, edges, toggles = level_mean(figures["registers"], names, unit, 3)
            if number:
                rows.append([where, label(unit, where), f"{number:,.0f}", f"{edges / number:.3f}",
                             f"{toggles / number:.3f}", f"{toggles / edges:.3f}" if edges else "-",
                             mw(level_mean(figures["unit_register_clock"], names, unit))])
    lines += table("Register activity by unit (slice figures a mean of eight)",
                   ["Level", "Unit", "Registers", "Clock edges a cycle", "Output toggles a cycle",
                    "Toggles per clock edge", "Clock pins"], rows)

    # clock gates, a gate of the slice counted once over its eight copies
    gates = figures["gates"]
    grouped = collections.defaultdict(list)
    for name, entry in gates.items():
        level, local = level_of(name)
        key = ("slice", local) if level != ENGINE else ("engine", re.sub(r"^gen_slice\[\d+\]", "gen_slice[*]", name))
        grouped[key].append((name, entry))
    gate_rows = []
    for (where, local), entries in grouped.items():
        copies = len(entries)
        values = {key: sum(entry[key] for _, entry in entries) / copies
                  for key in ("own", "below", "registers", "srams", "flops", "enable", "open")}
        values["standard"] = values["own"] + values["below"] + values["registers"]
        behind = collections.defaultdict(lambda: [0, 0.0, 0.0])
        for _, entry in entries:
            for unit, numbers in entry["units"].items():
                add(behind[unit], numbers)
        gate_rows.append(dict(values, where=where, local=local, copies=copies, behind=behind,
                              unit=figures["records"][entries[0][0]]["unit"]))
    gate_rows.sort(key=lambda row: -row["standard"] * row["copies"])

    lines += ["Clock gates", "-----------", ""]
    lines += wrap(f"The engine holds {len(gates):,} clock gates, {len(gate_rows):,} when a gate of the slice is "
                  "counted once. Each gate is charged with its own power, the buffers and nets below it down to the "
                  "next gate, and the clock pins of the registers that it drives. The enable duty is the share of "
                  "time its enable is high in the run, and the open share is its output clock edges over its input "
                  "clock edges. The twenty gates that draw the most over all their copies follow, with the figures "
                  "for one copy.")
    rows = []
    for row in gate_rows[:20]:
        rows.append([f"``{row['local']}``", row["where"], label(row["unit"], row["where"]), str(row["copies"]),
                     f"{row['flops']:,.0f}", f"{row['enable']:.3f}", f"{row['open']:.3f}", mw(row["own"]),
                     mw(row["below"]), mw(row["registers"]), mw(row["standard"]), mw(row["standard"] * row["copies"]),
                     mw(row["srams"]) if row["srams"] else ""])
    lines += table("Clock gates by standard-cell power",
                   ["Gate", "Level", "Unit", "Copies", "Flops behind", "Enable duty", "Open share", "Own",
                    "Buffers and nets below", "Register clock pins", "Total", "Total, all copies",
                    "SRAM clock pins (est.)"], rows)
    buckets = [(0, 0, "none"), (1, 7, "1 to 7"), (8, 31, "8 to 31"), (32, 127, "32 to 127"),
               (128, float("inf"), "128 or more")]
    rows = []
    for low, high, title in buckets:
        row = [title]
        for where in ("slice", "engine"):
            chosen = [item for item in gate_rows if item["where"] == where and low <= round(item["flops"]) <= high
                      and not (where == "engine" and item["copies"] > 1)]
            copies = sum(item["copies"] for item in chosen)
            divisor = count if where == "slice" else 1
            power = sum(item["standard"] * item["copies"] for item in chosen) / divisor
            opened = sum(item["open"] * item["copies"] for item in chosen) / copies if copies else None
            row += [f"{copies // divisor:,}", mw(power), f"{opened:.3f}" if copies else "-"]
        if row[1] != "0" or row[4] != "0":
            rows.append(row)
    lines += wrap("The next table groups the gates by the flops directly behind them. The engine's columns leave "
                  "out the eight slice gates, which carry the slices' trunks.")
    lines += table("Clock gates by the number of flops directly behind them (slice figures for one slice)",
                   ["Flops behind a gate", "Gates, slice", "Power, slice", "Open share, slice",
                    "Gates, engine's own", "Power, engine's own", "Open share, engine's own"], rows)
    rows = []
    for row in gate_rows[:10]:
        ranked = sorted(row["behind"].items(), key=lambda pair: -pair[1][0])[:4]
        for position, (unit, (number, edges, toggles)) in enumerate(ranked):
            rows.append([f"``{row['local']}``" if position == 0 else "", label(unit, row["where"]),
                         f"{number / row['copies']:,.0f}", f"{edges / number:.3f}",
                         f"{toggles / edges:.3f}" if edges else "-"])
    lines += table("Registers directly behind the ten largest gates, by unit (at most four units a gate)",
                   ["Gate", "Unit", "Flops", "Clock edges a cycle", "Output toggles per clock edge"], rows)
    rows = []
    for (level, clock), entry in sorted(figures["ungated"].items()):
        rows.append([level, f"``{clock}``", f"{entry['flops']:,}", mw(entry["below"]), mw(entry["registers"]),
                     mw(entry["srams"])])
    if rows:
        lines += table("Clock trees with no gate above them",
                       ["Level", "Clock", "Flops", "Buffers and nets", "Register clock pins",
                        "SRAM clock pins (est.)"], rows)

    # largest contributors over the whole engine
    contributions = collections.defaultdict(float)
    for record in figures["records"].values():
        if record["role"] != "sram":
            where = "slice" if record["level"] != ENGINE else "engine"
            for kind, values in record["parts"].items():
                contributions[(where, record["unit"], "clock" if kind in CLOCK_KINDS else kind)] += sum(values)
    flops = collections.Counter()
    for (level, unit), value in figures["flops"].items():
        flops[("slice" if level != ENGINE else "engine", unit)] += value
    groups = dict(GROUPS)
    rows = []
    for (where, unit, group), value in sorted(contributions.items(), key=lambda item: -item[1])[:15]:
        rows.append([label(unit, where), "eight slices" if where == "slice" else "engine", groups[group],
                     f"{flops[(where, unit)]:,}", mw(value, 2), share(value, cells_total)])
    lines += ["Largest contributors", "--------------------", ""]
    lines += wrap("The largest standard-cell parts of the whole engine by unit and kind follow, with the eight "
                  "copies of a slice unit added together. The clock network holds a unit's clock buffers, gates and "
                  "leaf nets, and the flops are those of the unit in all its copies.")
    lines += table("Largest standard-cell contributors",
                   ["Unit", "Level", "Kind", "Flops", "mW", "Share of standard cells"], rows)
    return lines


def level_of(name):
    head, _, rest = name.partition("/")
    return (head, rest) if rest else (ENGINE, name)


if __name__ == "__main__":
    sys.exit(main())
