#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import glob
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM_LEF = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
ALLOWED_ORIENTATIONS = {"N", "FN", "FS", "S"}
FLIP = {
    "N": {},
    "FN": {"west": "east", "east": "west"},
    "FS": {"south": "north", "north": "south"},
    "S": {"west": "east", "east": "west", "south": "north", "north": "south"},
}
STREAM_ORDER = ["tdata", "tkeep", "tlast", "tvalid", "tready"]
WEST_PORTS = ("s_axil_", "clk", "axil_clk", "rst_n", "axil_rst_n", "scan_en", "test_mode", "scan_in")


class Macro:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.kind = ""
        self.pins = {}
        self.pin_edges = []


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = Macro(words[1])
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macro.width = float(words[1])
                    macro.height = float(words[3])
                elif words[0] == "CLASS" and pin is None:
                    macro.kind = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                    macro.pins[pin] = {"direction": "INPUT", "use": "SIGNAL", "rects": []}
                elif pin and words[0] == "DIRECTION":
                    macro.pins[pin]["direction"] = words[1]
                elif pin and words[0] == "USE":
                    macro.pins[pin]["use"] = words[1]
                elif pin and words[0] == "RECT":
                    macro.pins[pin]["rects"].append([float(value) for value in words[1:5]])
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro.name:
                        macro = None
    for macro in macros.values():
        if macro.kind.startswith("BLOCK"):
            macro.pin_edges = pin_edge(macro)
    return macros


def pin_edge(macro):
    count = {"west": 0, "east": 0, "south": 0, "north": 0}
    for pin in macro.pins.values():
        if pin["use"] != "SIGNAL" or not pin["rects"]:
            continue
        x1, y1, x2, y2 = pin["rects"][0]
        distance = {"west": x1, "east": macro.width - x2, "south": y1, "north": macro.height - y2}
        count[min(distance, key=distance.get)] += 1
    return [edge for edge in count if count[edge] > 0]


def statements(text):
    tokens = text.split()
    statement = []
    for token in tokens:
        if token == ";":
            if statement:
                yield statement
            statement = []
        elif token.endswith(";") and len(token) > 1:
            statement.append(token[:-1])
            yield statement
            statement = []
        else:
            statement.append(token)


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


class Design:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.path = path
        self.margin = 0.0
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        self.dbu = float(units.group(1))
        die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
        self.die = [int(value) / self.dbu for value in die.groups()]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count, _, step, _ = (int(value) for value in match.groups())
            self.rows.append((x / self.dbu, y / self.dbu, (x + count * step) / self.dbu))
        self.components = {}
        for words in statements(section(text, "COMPONENTS")):
            if words[0] != "-":
                continue
            entry = {"master": words[2], "location": None, "orient": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    entry["location"] = (int(words[index + 2]) / self.dbu, int(words[index + 3]) / self.dbu)
                    entry["orient"] = words[index + 5]
            self.components[words[1]] = entry
        self.pins = {}
        for words in statements(section(text, "PINS")):
            if words[0] != "-":
                continue
            entry = {"net": None, "layers": [], "location": None, "use": "SIGNAL"}
            for index, word in enumerate(words):
                if word == "NET":
                    entry["net"] = words[index + 1]
                elif word == "LAYER":
                    entry["layers"].append(words[index + 1])
                elif word == "USE":
                    entry["use"] = words[index + 1]
                elif word in ("PLACED", "FIXED"):
                    entry["location"] = (int(words[index + 2]) / self.dbu, int(words[index + 3]) / self.dbu)
            self.pins[words[1]] = entry
        self.nets = {}
        self.net_layers = set()
        for words in statements(section(text, "NETS")):
            if words[0] != "-":
                continue
            members = []
            index = 2
            while index + 3 < len(words) + 1 and index < len(words) and words[index] == "(":
                members.append((words[index + 1], words[index + 2]))
                index += 4
            self.nets[words[1]] = members
            for position, word in enumerate(words):
                if word in ("ROUTED", "NEW") and position + 1 < len(words):
                    self.net_layers.add(words[position + 1])
        self.special_layers = set()
        for words in statements(section(text, "SPECIALNETS")):
            for position, word in enumerate(words):
                if word in ("ROUTED", "NEW") and position + 1 < len(words):
                    self.special_layers.add(words[position + 1])
        self.net_of = {}
        for net, members in self.nets.items():
            for member in members:
                self.net_of[member] = net

    def core(self):
        margin = self.margin
        return (self.die[0] + margin, self.die[1] + margin, self.die[2] - margin, self.die[3] - margin)

    def row_height(self):
        levels = sorted({row[1] for row in self.rows})
        steps = [round(b - a, 4) for a, b in zip(levels, levels[1:])]
        return min(steps) if steps else 0.27


def box(component, macro):
    x, y = component["location"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        return (x, y, x + macro.height, y + macro.width)
    return (x, y, x + macro.width, y + macro.height)


def overlap(a, b, margin=1e-4):
    return a[0] < b[2] - margin and b[0] < a[2] - margin and a[1] < b[3] - margin and b[1] < a[3] - margin


def facing(box_, edge, depth):
    x1, y1, x2, y2 = box_
    return {
        "west": (x1 - depth, y1, x1, y2),
        "east": (x2, y1, x2 + depth, y2),
        "south": (x1, y1 - depth, x2, y1),
        "north": (x1, y2, x2, y2 + depth),
    }[edge]


def read_config(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def note(self, name, detail):
        print("INFO  %-28s %s" % (name, detail))

    def check(self, name, ok, detail):
        print("%s  %-28s %s" % ("PASS" if ok else "FAIL", name, detail))
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def macros_of(design, cells):
    return {name: entry for name, entry in design.components.items()
            if cells.get(entry["master"]) and cells[entry["master"]].kind.startswith("BLOCK")}


def check_macros(report, design, cells, channel, keepout):
    core = design.core()
    macros = macros_of(design, cells)
    bad = [name for name, entry in macros.items() if entry["orient"] not in ALLOWED_ORIENTATIONS]
    report.check("macro orientation", not bad and macros,
                 "%d macros, %s" % (len(macros), ", ".join(bad) if bad else "all R0, MY, MX or R180"))
    boxes = {name: box(entry, cells[entry["master"]]) for name, entry in macros.items()}
    outside = [name for name, b in boxes.items()
               if b[0] < core[0] - 1e-3 or b[1] < core[1] - 1e-3 or b[2] > core[2] + 1e-3 or b[3] > core[3] + 1e-3]
    pairs = [(a, b) for a in boxes for b in boxes if a < b and overlap(boxes[a], boxes[b])]
    report.check("macro legality", not outside and not pairs,
                 "%d outside the core, %d overlapping pairs" % (len(outside), len(pairs)))

    narrow = []
    crowded = []
    for name, entry in macros.items():
        master = cells[entry["master"]]
        for edge in master.pin_edges:
            edge = FLIP.get(entry["orient"], {}).get(edge, edge)
            front = facing(boxes[name], edge, channel)
            if (front[0] < core[0] - 1e-3 or front[1] < core[1] - 1e-3 or front[2] > core[2] + 1e-3
                    or front[3] > core[3] + 1e-3 or any(overlap(front, boxes[other]) for other in boxes if other != name)):
                narrow.append(name)
            zone = facing(boxes[name], edge, keepout)
            for cell_name, cell in design.components.items():
                master_of = cells.get(cell["master"])
                if (cell["location"] is None or master_of is None or master_of.kind.startswith("BLOCK")
                        or cell["master"].startswith("TAPCELL")):
                    continue
                if overlap(zone, box(cell, master_of)):
                    crowded.append(cell_name)
    report.check("pin channels", not narrow, "%.1f um in front of every pin edge%s" % (
        channel, "; too narrow at " + ", ".join(narrow) if narrow else ""))
    report.check("pin keep-out", not crowded, "%.2f um in front of pin edges, %d cells inside" % (keepout, len(crowded)))
    return boxes


def check_flush(report, design, cells, boxes):
    core = design.core()
    step = design.row_height()
    loose = []
    for name, b in boxes.items():
        if not cells[design.components[name]["master"]].name.startswith("fakeram"):
            continue
        gaps = [b[0] - core[0], core[2] - b[2], b[1] - core[1], core[3] - b[3]]
        if min(gaps) > step:
            loose.append(name)
    report.check("macros flush", not loose, "every SRAM within one row of a core edge%s" % (
        "; not " + ", ".join(loose) if loose else ""))


def utilization(design, cells):
    core = design.core()
    area = 0.0
    for entry in design.components.values():
        master = cells.get(entry["master"])
        if master and not master.kind.startswith("CORE SPACER"):
            area += master.width * master.height
    return 100.0 * area / ((core[2] - core[0]) * (core[3] - core[1]))


def spares_of(design, cells):
    """Islands, cells and area of the spares, which are named spare_NN_KIND."""
    islands = set()
    count = 0
    area = 0.0
    for name, entry in design.components.items():
        match = re.match(r"spare_(\d+)_", name)
        master = cells.get(entry["master"])
        if match and master:
            islands.add(match.group(1))
            count += 1
            area += master.width * master.height
    return len(islands), count, area


def check_spares(report, design, cells):
    islands, count, area = spares_of(design, cells)
    report.check("spare cells", islands > 0, "%d islands, %d cells, %.1f um2 in %s" % (
        islands, count, area, os.path.basename(design.path)))
    return area


def trace_chains(design, cells, exclude):
    """Follow each scan input through scan flops and buffers to a scan output."""
    loads = {}
    for net, members in design.nets.items():
        loads[net] = members
    chains = []
    for pin_name in sorted(design.pins, key=lambda name: [int(v) if v.isdigit() else v for v in re.split(r"(\d+)", name)]):
        if not pin_name.startswith("scan_in["):
            continue
        net = design.pins[pin_name]["net"]
        flops = []
        ending = None
        seen = set()
        while net and net not in seen:
            seen.add(net)
            next_net = None
            frontier = [net]
            visited = set()
            while frontier and next_net is None and ending is None:
                current = frontier.pop()
                if current in visited:
                    continue
                visited.add(current)
                for instance, pin in loads.get(current, []):
                    if instance == "PIN":
                        if pin.startswith("scan_out["):
                            ending = pin
                        continue
                    component = design.components.get(instance)
                    master = cells.get(component["master"]) if component else None
                    if master is None:
                        continue
                    if master.kind.startswith("BLOCK"):
                        if not flops:
                            ending = "block " + instance
                    elif pin == "SI" and master.name.startswith("SDF"):
                        flops.append(instance)
                        next_net = design.net_of.get((instance, "QN"))
                        break
                    elif re.match(r"(BUF|HB|INV|CKINV)", master.name) and master.pins.get(pin, {}).get("direction") == "INPUT":
                        for out_pin, info in master.pins.items():
                            if info["direction"] == "OUTPUT" and (instance, out_pin) in design.net_of:
                                frontier.append(design.net_of[(instance, out_pin)])
            net = next_net
        chains.append({"input": pin_name, "flops": flops, "end": ending,
                       "excluded": [flop for flop in flops if any(fnmatch.fnmatchcase(flop, pattern) for pattern in exclude)]})
    return chains


def check_scan_inputs(report, design, cells):
    """Every scan input reaches, through buffers and inverters, only scan flops' SI pins
    and hardened blocks' scan inputs. The functional mode's setup exception from these
    ports rests on that."""
    stray = []
    for pin_name in design.pins:
        if not pin_name.startswith("scan_in["):
            continue
        frontier = [design.pins[pin_name]["net"]]
        visited = set()
        while frontier:
            net = frontier.pop()
            if net is None or net in visited:
                continue
            visited.add(net)
            for instance, pin in design.nets.get(net, []):
                if instance == "PIN":
                    if pin != pin_name:
                        stray.append("%s at port %s" % (pin_name, pin))
                    continue
                component = design.components.get(instance)
                master = cells.get(component["master"]) if component else None
                if master is None:
                    stray.append("%s at unknown %s/%s" % (pin_name, instance, pin))
                elif master.pins.get(pin, {}).get("direction") != "INPUT":
                    continue
                elif master.kind.startswith("BLOCK") and pin.startswith("scan_in["):
                    continue
                elif master.name.startswith("SDF") and pin == "SI":
                    continue
                elif re.match(r"(BUF|HB|INV|CKINV)", master.name):
                    frontier.extend(design.net_of[(instance, out_pin)] for out_pin, info in master.pins.items()
                                    if info["direction"] == "OUTPUT" and (instance, out_pin) in design.net_of)
                else:
                    stray.append("%s at %s/%s" % (pin_name, instance, pin))
    report.check("scan inputs reach only SI pins", not stray,
                 "%d stray loads%s" % (len(stray), ": " + ", ".join(stray[:5]) if stray else ""))


def check_chains(report, design, cells, exclude, expected):
    chains = [chain for chain in trace_chains(design, cells, exclude) if not (chain["end"] or "").startswith("block")]
    lengths = [len(chain["flops"]) for chain in chains]
    open_chains = [chain["input"] for chain in chains if not (chain["end"] or "").startswith("scan_out")]
    report.check("scan chain count", len(chains) == expected and not open_chains,
                 "%d chains, %d expected%s" % (len(chains), expected,
                                                "; open at " + ", ".join(open_chains) if open_chains else ""))
    if lengths:
        spread = (max(lengths) - min(lengths)) / float(max(lengths))
        report.check("scan chain lengths", min(lengths) >= 360 and max(lengths) <= 400 and spread <= 0.10,
                     "%d to %d flops (spread %.1f%%), %d in all" % (min(lengths), max(lengths), 100 * spread, sum(lengths)))
    excluded = [flop for chain in chains for flop in chain["excluded"]]
    report.check("scan exclusions", not excluded, "%d synchronizer flops in chains" % len(excluded))
    in_chains = sum(lengths)
    scan_flops = sum(1 for entry in design.components.values() if entry["master"].startswith("SDF"))
    report.check("scan coverage", in_chains == scan_flops, "%d of %d scan flops stitched" % (in_chains, scan_flops))


def check_layers(report, design, config, top_signal, top_supply):
    limit = LAYER_ORDER.index(top_signal)
    setting = config.get("MAX_ROUTING_LAYER", "")
    report.check("routing layers", setting == top_signal and config.get("MIN_ROUTING_LAYER", "M1") in LAYER_ORDER[:limit + 1],
                 "flow %s-%s, allowed up to %s" % (config.get("MIN_ROUTING_LAYER", "?"), setting, top_signal))
    high_pins = [name for name, pin in design.pins.items() if pin["use"] == "SIGNAL"
                 and any(LAYER_ORDER.index(layer) > limit for layer in pin["layers"] if layer in LAYER_ORDER)]
    high_wires = [layer for layer in design.net_layers if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > limit]
    high_supply = [layer for layer in design.special_layers
                   if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index(top_supply)]
    report.check("layer use", not high_pins and not high_wires and not high_supply,
                 "signal pins and wires up to %s, supply up to %s; %d pins, wires on %s, supply on %s above" % (
                     top_signal, top_supply, len(high_pins), ",".join(sorted(high_wires)) or "none",
                     ",".join(sorted(high_supply)) or "none"))


def check_slice(args, report):
    config = read_config(args.config)
    lefs = glob.glob(os.path.join(PLATFORM_LEF, "*.lef"))
    cells = read_lef(lefs)
    floorplan = Design(args.floorplan)
    placed = Design(args.placed)
    floorplan.margin = placed.margin = float(config.get("CORE_MARGIN_UM", "0"))
    target = float(config.get("TARGET_UTILIZATION", "0.54")) * 100
    # spares come after global placement, so the floorplan has none; the placement's are added
    start = utilization(floorplan, cells)
    core = floorplan.core()
    spare_area = check_spares(report, placed, cells)
    with_spares = start + 100.0 * spare_area / ((core[2] - core[0]) * (core[3] - core[1]))
    report.check("utilization at start", abs(start - target) <= 1.0 and abs(with_spares - target) <= 1.0,
                 "%.2f%% before spares, %.2f%% with them, against %.0f%%" % (start, with_spares, target))
    core = placed.core()
    report.note("outline", "core %.2f x %.2f um, die %.2f x %.2f um" % (
        core[2] - core[0], core[3] - core[1], placed.die[2] - placed.die[0], placed.die[3] - placed.die[1]))
    keepout = float(config.get("MACRO_ROWS_HALO_X", "0")) + float(config.get("PIN_KEEPOUT_UM", "0"))
    boxes = check_macros(report, placed, cells, float(config.get("PIN_CHANNEL_UM", "8")), keepout)
    check_flush(report, placed, cells, boxes)
    signal = {name: pin for name, pin in placed.pins.items() if pin["use"] == "SIGNAL"}
    off_edge = [name for name, pin in signal.items() if pin["location"] is None or abs(pin["location"][1] - placed.die[1]) > 0.5]
    report.check("pins on the spine edge", not off_edge, "%d of %d pins off the south edge" % (len(off_edge), len(signal)))
    middle = (placed.die[0] + placed.die[2]) / 2
    clock = signal.get("clk", {}).get("location")
    report.check("clock pin", clock is not None and abs(clock[0] - middle) <= 2.0,
                 "clk at x = %s um, middle %.2f um" % ("%.2f" % clock[0] if clock else "none", middle))
    expected = sum(1 for name in placed.pins if name.startswith("scan_in["))
    check_chains(report, placed, cells, config.get("SCAN_EXCLUDE", "").split(), expected)
    check_scan_inputs(report, placed, cells)
    check_layers(report, placed, config, "M6", "M6")


def check_engine(args, report):
    config = read_config(args.config)
    lefs = glob.glob(os.path.join(PLATFORM_LEF, "*.lef")) + [args.slice_lef]
    cells = read_lef(lefs)
    placed = Design(args.placed)
    placed.margin = float(config.get("CORE_MARGIN_UM", "0"))
    core = placed.core()
    die = placed.die
    check_spares(report, placed, cells)
    report.note("outline", "core %.2f x %.2f um, die %.2f x %.2f um" % (
        core[2] - core[0], core[3] - core[1], die[2] - die[0], die[3] - die[1]))
    keepout = float(config.get("MACRO_ROWS_HALO_X", "0")) + float(config.get("PIN_KEEPOUT_UM", "0"))
    boxes = check_macros(report, placed, cells, float(config.get("PIN_CHANNEL_UM", "8")), keepout)
    slices = {name: box_ for name, box_ in boxes.items() if placed.components[name]["master"] == "enc_slice"}
    middle_y = (die[1] + die[3]) / 2
    north = sorted((b for n, b in slices.items() if b[1] > middle_y), key=lambda b: b[0])
    south = sorted((b for n, b in slices.items() if b[1] <= middle_y), key=lambda b: b[0])
    orient_ok = all(placed.components[n]["orient"] == ("N" if b[1] > middle_y else "FS") for n, b in slices.items())
    report.check("slice rows", len(north) == 4 and len(south) == 4 and orient_ok,
                 "%d north (R0), %d south (MX), orientations %s" % (len(north), len(south), "as planned" if orient_ok else "wrong"))
    gaps = []
    for row in (north, south):
        if row:
            gaps.append(row[0][0] - die[0])
            gaps.append(die[2] - row[-1][2])
            gaps.extend(b[0] - a[2] for a, b in zip(row, row[1:]))
    if north:
        gaps.append(die[3] - max(b[3] for b in north))
    if south:
        gaps.append(min(b[1] for b in south) - die[1])
    report.check("channels", gaps and max(gaps) <= 10.0 and min(gaps) >= 0.0,
                 "%.2f to %.2f um between slices and to the die edge" % (min(gaps or [0]), max(gaps or [0])))
    if north and south:
        report.note("spine", "%.2f um between the rows" % (min(b[1] for b in north) - max(b[3] for b in south)))

    signal = {name: pin for name, pin in placed.pins.items() if pin["use"] == "SIGNAL" and pin["location"]}
    order = []
    for prefix in ("s_lit_", "m_enc_"):
        for field in STREAM_ORDER:
            bits = sorted((name for name in signal if re.match(r"%s%s(\[\d+\])?$" % (prefix, field), name)),
                          key=lambda name: int(re.search(r"\[(\d+)\]", name).group(1)) if "[" in name else 0)
            order.extend(bits)
    xs = [signal[name]["location"][0] for name in order]
    on_south = all(abs(signal[name]["location"][1] - die[1]) <= 0.5 for name in order)
    ascending = all(b > a for a, b in zip(xs, xs[1:]))
    centred = xs and abs((xs[0] + xs[-1]) / 2 - (die[0] + die[2]) / 2) <= 0.1 * (die[2] - die[0])
    report.check("stream pins", bool(order) and on_south and ascending and centred,
                 "%d pins, %s, %s, %s" % (len(order), "south edge" if on_south else "off the south edge",
                                          "in order" if ascending else "out of order", "near the middle" if centred else "off centre"))
    west = [name for name in signal if name.startswith(WEST_PORTS) and name not in order]
    off_west = [name for name in west if abs(signal[name]["location"][0] - die[0]) > 0.5]
    scan_out = [name for name in signal if name.startswith("scan_out")]
    off_side = [name for name in scan_out if min(abs(signal[name]["location"][0] - die[0]), abs(signal[name]["location"][0] - die[2])) > 0.5]
    report.check("west pins", not off_west and not off_side,
                 "%d control, clock, reset and test pins, %d off the west edge; %d scan outputs off the west and east edges" % (
                     len(west), len(off_west), len(off_side)))
    slice_chains = sum(1 for name in cells["enc_slice"].pins if name.startswith("scan_in["))
    ports = sum(1 for name in placed.pins if name.startswith("scan_in["))
    check_chains(report, placed, cells, config.get("SCAN_EXCLUDE", "").split(), ports - len(slices) * slice_chains)
    check_scan_inputs(report, placed, cells)
    check_layers(report, placed, config, "M7", "M9")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["slice", "engine"])
    parser.add_argument("--floorplan", help="DEF after the floorplan (slice)")
    parser.add_argument("--placed", help="DEF after placement")
    parser.add_argument("--config", help="flow configuration of the level")
    parser.add_argument("--slice-lef", help="abstract of the slice (engine)")
    args = parser.parse_args()
    results = "build/%s/layout/results/asap7/%s/base" % (args.level, args.level)
    args.floorplan = args.floorplan or os.path.join(results, "2_floorplan.def")
    args.placed = args.placed or os.path.join(results, "3_place.def")
    args.config = args.config or "flow/%s/config.mk" % args.level
    args.slice_lef = args.slice_lef or "build/slice/layout/abstract/enc_slice.lef"

    report = Report()
    if args.level == "slice":
        check_slice(args, report)
    else:
        check_engine(args, report)
    print("%s floorplan: %d of %d checks passed" % (args.level, report.passed, report.passed + report.failed))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
