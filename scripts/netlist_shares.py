#!/usr/bin/env python3
"""Cell, flop, clock-gate and SLVT shares of a flat ASAP7 netlist."""
import argparse
import gzip
import re
import sys
from pathlib import Path

GATED_SHARE_MIN = 92.0
SLVT_SHARE_MAX = 25.0

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
DEFAULT_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
PHYSICAL = re.compile(r"^(FILLER|FILL|TAPCELL|DECAP)")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
LATCH = re.compile(r"^(DHL|DLL)")
GATE = re.compile(r"^ICG")
PASS = re.compile(r"^(BUF|HB\d|INV|CKINVDC)")
STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
SPARE = re.compile(r"^spare_\d+_")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        # an escaped name is the same identifier as its plain spelling
        yield token[1:] if token.startswith("\\") else token


def read_liberty(directory):
    outputs = {}
    item = re.compile(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)|\b(?:pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)'
                      r'|\bdirection\s*:\s*"?(\w+)')
    for path in sorted(Path(directory).glob("*.lib*")):
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
        cell = pin = None
        for match in item.finditer(text):
            if match.group(1):
                cell = match.group(1)
                outputs.setdefault(cell, set())
            elif match.group(2):
                pin = match.group(2)
            elif cell and pin and match.group(3) == "output":
                outputs[cell].add(pin)
    return outputs


def net_name(expression):
    if len(expression) == 1:
        return expression[0]
    if len(expression) == 4 and expression[1] == "[" and expression[3] == "]":
        return f"{expression[0]}[{expression[2]}]"
    return None


def parse(path, top):
    stream = list(tokens(Path(path).read_text(errors="replace")))
    position = 0
    found = False
    ports = {}
    instances = []
    aliases = {}
    while position < len(stream):
        if stream[position] != "module":
            position += 1
            continue
        name = stream[position + 1]
        end = stream.index("endmodule", position)
        if name == top:
            found = True
            body = stream[position + 2:end]
            parse_body(body, ports, instances, aliases)
        position = end + 1
    if not found:
        sys.exit(f"module {top} not found in {path}")
    return ports, instances, aliases


def parse_body(body, ports, instances, aliases):
    # the header up to the first semicolon holds the port list
    position = body.index(";") + 1
    header = body[:position]
    direction = None
    for token in header:
        if token in ("input", "output", "inout"):
            direction = token
        elif direction and re.match(r"[A-Za-z_]", token) and token not in ("wire", "reg", "logic", "signed"):
            ports[token] = direction
    while position < len(body):
        end = body.index(";", position)
        statement = body[position:end]
        position = end + 1
        if not statement:
            continue
        keyword = statement[0]
        if keyword in ("input", "output", "inout"):
            for token in statement[1:]:
                if re.match(r"[A-Za-z_]", token) and token not in ("wire", "reg", "logic", "signed"):
                    ports[token] = keyword
        elif keyword == "assign":
            equals = statement.index("=")
            target = net_name(statement[1:equals])
            source = net_name(statement[equals + 1:])
            if target and source:
                aliases[target] = source
        elif keyword in ("wire", "reg", "supply0", "supply1", "tri", "parameter", "localparam"):
            continue
        else:
            instances.append((statement[0], statement[1 if statement[1] != "#" else skip_group(statement, 2)],
                              connections(statement)))


def skip_group(statement, position):
    depth = 0
    for index in range(position, len(statement)):
        if statement[index] == "(":
            depth += 1
        elif statement[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    return len(statement) - 1


def connections(statement):
    pins = {}
    index = 0
    while index < len(statement):
        if statement[index] == "." and index + 2 < len(statement) and statement[index + 2] == "(":
            pin = statement[index + 1]
            depth = 0
            start = index + 3
            for close in range(index + 2, len(statement)):
                if statement[close] == "(":
                    depth += 1
                elif statement[close] == ")":
                    depth -= 1
                    if depth == 0:
                        break
            pins[pin] = net_name(statement[start:close])
            index = close + 1
        else:
            index += 1
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty-dir")
    arguments = parser.parse_args()

    outputs = read_liberty(arguments.liberty_dir) if arguments.liberty_dir else {}
    ports, instances, aliases = parse(arguments.netlist, arguments.top)

    # drivers of every single-bit net
    driver = {}
    for cell, name, pins in instances:
        output_pins = outputs.get(cell, DEFAULT_OUTPUTS)
        for pin, net in pins.items():
            if net and pin in output_pins:
                driver[net] = (cell, pins)

    unknown = sorted({cell for cell, _, _ in instances if outputs and STANDARD.search(cell) and cell not in outputs})
    if unknown:
        print(f"warning: {len(unknown)} cell types not in the liberty files, such as {unknown[0]}")

    def clock_source(net):
        for _ in range(64):
            if net is None:
                return "undriven"
            if net in aliases:
                net = aliases[net]
                continue
            if net in driver:
                cell, pins = driver[net]
                if GATE.match(cell):
                    return "gate"
                if PASS.match(cell) and "A" in pins:
                    net = pins["A"]
                    continue
                return "logic"
            base = net.split("[")[0]
            return "port" if ports.get(base) == "input" else "undriven"
        return "logic"

    # Spare cells are counted apart: they carry none of the design's logic, and their flops,
    # each on a gate's leaf, would lift the gated share, while their gates, none of them SLVT,
    # would lower the SLVT share.
    spares = [(cell, pins) for cell, name, pins in instances if SPARE.match(name)]
    design = [(cell, name, pins) for cell, name, pins in instances if not SPARE.match(name)]
    logic = [cell for cell, _, _ in design if not PHYSICAL.match(cell)]
    cells = [cell for cell in logic if STANDARD.search(cell)]
    macros = [cell for cell in logic if not STANDARD.search(cell)]
    flops = [pins for cell, _, pins in design if FLOP.match(cell)]
    spare_flops = [pins for cell, pins in spares if FLOP.match(cell)]
    spare_gated = sum(1 for pins in spare_flops if clock_source(pins.get("CLK")) == "gate")
    latches = sum(1 for cell in cells if LATCH.match(cell))
    gates = sum(1 for cell in cells if GATE.match(cell))
    slvt = sum(1 for cell in cells if cell.endswith("_SL"))
    sources = {"gate": 0, "port": 0, "logic": 0, "undriven": 0}
    for pins in flops:
        sources[clock_source(pins.get("CLK"))] += 1

    gated_share = 100.0 * sources["gate"] / len(flops) if flops else 0.0
    slvt_share = 100.0 * slvt / len(cells) if cells else 0.0
    print(f"cells {len(cells)} (macros apart)")
    print(f"flops {len(flops)}")
    print(f"latches {latches}")
    print(f"clock_gates {gates}")
    print(f"gated_flops {sources['gate']}")
    print(f"flops_clocked_from_port {sources['port']}")
    print(f"flops_clocked_from_logic {sources['logic'] + sources['undriven']}")
    print(f"gated_flops_pct {gated_share:.2f}")
    print(f"slvt_cells {slvt}")
    print(f"slvt_pct {slvt_share:.2f}")
    print(f"macros {len(macros)}")
    print(f"spare_cells {len(spares)} (left out of the figures above: they hold none of the design's logic)")
    print(f"spare_flops {len(spare_flops)}")
    print(f"spare_flops_gated {spare_gated}")

    checks = [
        (f"clock-gated flops {gated_share:.2f}% (at least {GATED_SHARE_MIN:g}%)", gated_share >= GATED_SHARE_MIN),
        (f"SLVT cells {slvt_share:.2f}% (at most {SLVT_SHARE_MAX:g}%)", slvt_share <= SLVT_SHARE_MAX),
        (f"spare flops on clock gate leaves {spare_gated} of {len(spare_flops)}", bool(spare_flops) and spare_gated == len(spare_flops)),
    ]
    for text, ok in checks:
        print(f"{'pass' if ok else 'FAIL'} {text}")
    failed = sum(1 for _, ok in checks if not ok)
    print(f"{len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
