#!/usr/bin/env python3
"""Stand-in for the registers of the sign-off's equivalence check that are spare flops."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_shares  # noqa: E402

SPARE_FLOP = re.compile(r"^spare_\d+_(flop|reset_flop)$")
PASS_CELL = re.compile(r"^(BUF|HB\d|INV|CKINVDC)")
INVERTING = re.compile(r"^(INV|CKINVDC)")
SCAN_FLOP = re.compile(r"^SDFH")
OUTPUTS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="final netlist of the level")
    parser.add_argument("--top", required=True)
    parser.add_argument("--points", required=True, help="points.txt of the sign-off run's equiv check")
    parser.add_argument("--scan-enable", default="scan_en")
    arguments = parser.parse_args()

    ports, instances, aliases = netlist_shares.parse(arguments.netlist, arguments.top)
    driver = {}
    loads = {}
    for cell, name, pins in instances:
        for pin, net in pins.items():
            if net is None:
                continue
            net = aliases.get(net, net)
            if pin in OUTPUTS:
                driver[net] = (cell, name, pin)
            else:
                loads.setdefault(net, []).append((cell, name, pin))
    results = []

    def check(passed, text):
        results.append(passed)
        print(("pass " if passed else "FAIL ") + text)

    instance_pins = {name: pins for _, name, pins in instances}

    # the net behind buffers and inverter pairs, back to its source cell or port
    def source(net):
        inverted = False
        for _ in range(64):
            net = aliases.get(net, net)
            if net in ports:
                return ("port", net) if not inverted else ("inverted port", net)
            if net not in driver:
                return ("undriven", net)
            cell, name, pin = driver[net]
            if PASS_CELL.match(cell):
                inverted ^= bool(INVERTING.match(cell))
                net = instance_pins[name].get("A")
                continue
            return (cell, name) if not inverted else ("inverted " + cell, name)
        return ("deep", net)

    # what a net reaches, over buffers and inverters, as the final pins
    def reach(net, seen=None):
        seen = seen if seen is not None else set()
        found = []
        for cell, name, pin in loads.get(aliases.get(net, net), []):
            if name in seen:
                continue
            seen.add(name)
            if PASS_CELL.match(cell):
                found += reach(instance_pins[name].get("Y"), seen)
            else:
                found.append((cell, name, pin))
        if aliases.get(net, net) in ports and ports[aliases.get(net, net)] == "output":
            found.append(("port", aliases.get(net, net), ""))
        for target, alias in aliases.items():
            if alias == net and target in ports and ports[target] == "output":
                found.append(("port", target, ""))
        return found

    # every spare flop holds a tied value and is seen only by scan inputs
    spares = [(cell, name, pins) for cell, name, pins in instances if SPARE_FLOP.match(name)]
    check(len(spares) > 0, f"{len(spares)} spare flops in {arguments.netlist}")
    bad = []
    for cell, name, pins in spares:
        data = source(pins.get("D")) if pins.get("D") else ("open", None)
        if not data[0].startswith("TIELO"):
            bad.append(f"{name}: D from {data}")
        if SCAN_FLOP.match(cell):
            enable = source(pins.get("SE")) if pins.get("SE") else ("open", None)
            if enable != ("port", arguments.scan_enable):
                bad.append(f"{name}: SE from {enable}")
        for pin in ("QN", "Q"):
            if pins.get(pin):
                for load_cell, load_name, load_pin in reach(pins[pin]):
                    scan_input = SCAN_FLOP.match(load_cell) and load_pin == "SI"
                    scan_port = load_cell == "port" and load_name.startswith("scan_out")
                    if not (scan_input or scan_port):
                        bad.append(f"{name}: {pin} reaches {load_cell} {load_name}/{load_pin}")
        for pin in ("SETN", "RESETN"):
            if pin in pins:
                level = source(pins[pin])
                if not level[0].startswith("TIEHI"):
                    bad.append(f"{name}: {pin} from {level}")
    check(not bad, f"spare flops with tied data and set, scan enable from {arguments.scan_enable}, "
          f"outputs only at SI pins or scan outputs: {len(spares) - len({b.split(':')[0] for b in bad})} of {len(spares)}")
    for line in bad[:10]:
        print("  " + line)

    # the equivalence check's open points are spare flops and nothing else
    points = Path(arguments.points)
    if not points.is_file():
        check(False, f"no {points}")
    else:
        lines = [line.split() for line in points.read_text().splitlines() if line.strip()]
        spare_names = {name for _, name, _ in spares}
        others = [" ".join(words) for words in lines
                  if not (len(words) == 3 and words[:2] == ["undecided", "registers"] and words[2] in spare_names)]
        check(not others, f"{len(lines)} open points in {points}, {len(lines) - len(others)} of them spare flops")
        for line in others[:10]:
            print("  " + line)

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
