#!/usr/bin/env python3
"""Trace the scan chains of a routed DEF, and write the cell models for its netlist."""

import argparse
import glob
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402

LIBERTY = os.path.join(check_floorplan.FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
PHYSICAL_ONLY = re.compile(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
SLICE_MASTER = "enc_slice"


def port_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else -1


class Tracer:
    def __init__(self, design, cells, slice_chains):
        self.design = design
        self.cells = cells
        self.slice_chains = slice_chains or {}

    def master(self, instance):
        component = self.design.components.get(instance)
        return component["master"] if component else None

    def output_of(self, instance, master):
        outputs = [pin for pin, info in self.cells[master].pins.items() if info["direction"] == "OUTPUT"]
        connected = [pin for pin in outputs if (instance, pin) in self.design.net_of]
        return connected[0] if len(connected) == 1 else None

    def step(self, net):
        """Return the scan loads reached from a net through buffers and inverters."""
        found = []
        frontier = [(net, 0)]
        visited = set()
        while frontier:
            current, inverted = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            for instance, pin in self.design.nets.get(current, []):
                if instance == "PIN":
                    if pin.startswith("scan_out["):
                        found.append(("out", pin, None, inverted))
                    continue
                master = self.master(instance)
                if master == SLICE_MASTER:
                    if pin.startswith("scan_in["):
                        found.append(("slice", instance, port_index(pin), inverted))
                    continue
                cell = self.cells.get(master)
                if cell is None:
                    continue
                if master.startswith("SDF") and pin == "SI":
                    found.append(("flop", instance, master, inverted))
                # timing repair may also use the kit's large clock inverters (CKINVDC) on a chain
                elif re.match(r"(BUF|HB|INV|CKINV)", master) and cell.pins.get(pin, {}).get("direction") == "INPUT":
                    out_pin = self.output_of(instance, master)
                    if out_pin:
                        frontier.append((self.design.net_of[(instance, out_pin)],
                                         inverted ^ (1 if re.match(r"(CK)?INV", master) else 0)))
        return found

    def trace(self, pin_name):
        chain = {"input": pin_name, "flops": 0, "own": 0, "inverters": 0, "polarity": 0, "slices": [],
                 "members": [], "end": None, "problem": None}
        net = self.design.pins[pin_name]["net"]
        seen = set()
        while True:
            loads = self.step(net) if net else []
            if len(loads) != 1:
                chain["problem"] = "open after %d flops" % chain["flops"] if not loads else \
                    "fans out to %d scan loads after %d flops" % (len(loads), chain["flops"])
                return chain
            kind, instance, detail, inverted = loads[0]
            chain["polarity"] ^= inverted
            chain["inverters"] += inverted
            if kind == "out":
                chain["end"] = instance
                return chain
            if instance in seen and kind == "flop":
                chain["problem"] = "loops back to %s" % instance
                return chain
            seen.add(instance)
            if kind == "flop":
                chain["flops"] += 1
                chain["own"] += 1
                chain["members"].append((chain["flops"], instance))
                chain["polarity"] ^= 1
                net = self.design.net_of.get((instance, "QN"))
            else:
                inner = self.slice_chains.get(detail)
                if inner is None or (instance, detail) in seen:
                    chain["problem"] = "enters %s at scan_in[%d], which has no traced chain" % (instance, detail)
                    return chain
                seen.add((instance, detail))
                chain["flops"] += inner["flops"]
                chain["polarity"] ^= inner["polarity"]
                chain["slices"].append("%s/%d" % (instance.replace("\\", ""), detail))
                net = self.design.net_of.get((instance, "scan_out[%d]" % detail))


def read_cells():
    return check_floorplan.read_lef(glob.glob(os.path.join(check_floorplan.PLATFORM_LEF, "*.lef")))


def trace_level(def_path, cells, slice_chains=None):
    design = check_floorplan.Design(def_path)
    tracer = Tracer(design, cells, slice_chains)
    inputs = sorted((name for name in design.pins if name.startswith("scan_in[")), key=port_index)
    chains = {port_index(name): tracer.trace(name) for name in inputs}

    # second opinion from the floorplan check on chains that stay outside the slices
    problems = []
    for traced in check_floorplan.trace_chains(design, cells, []):
        chain = chains[port_index(traced["input"])]
        if chain["slices"] or chain["problem"]:
            continue
        if len(traced["flops"]) != chain["flops"] or traced["end"] != chain["end"]:
            problems.append("%s: %d flops to %s here, %d to %s in the floorplan check" % (
                traced["input"], chain["flops"], chain["end"], len(traced["flops"]), traced["end"]))
    scan_flops = sum(1 for entry in design.components.values() if entry["master"].startswith("SDF"))
    own_flops = sum(chain["own"] for chain in chains.values())
    return chains, problems, scan_flops, own_flops


def expect(args):
    cells = read_cells()
    failures = []
    slice_chains, problems, scan_flops, own_flops = trace_level(args.slice_def, cells)
    failures += problems
    chains = slice_chains
    if args.level == "engine":
        chains, problems, scan_flops, own_flops = trace_level(args.engine_def, cells, slice_chains)
        failures += problems

    with open(args.out, "w") as handle:
        for index, chain in sorted(chains.items()):
            route = ",".join(chain["slices"]) or "-"
            if chain["problem"]:
                failures.append("%s %s" % (chain["input"], chain["problem"]))
            elif chain["end"] != "scan_out[%d]" % index:
                failures.append("%s ends at %s" % (chain["input"], chain["end"]))
            else:
                handle.write("%d %d %d\n" % (index, chain["flops"], chain["polarity"]))
            print("trace %s chain %d flops %d polarity %s route %s" % (
                args.level, index, chain["flops"], "inverting" if chain["polarity"] else "noninverting", route))
    if own_flops != scan_flops:
        failures.append("%d of %d scan flops of the %s are in chains" % (own_flops, scan_flops, args.level))
    print("trace %s: %d chains, %d of %d scan flops in chains" % (args.level, len(chains), own_flops, scan_flops))
    for failure in failures:
        print("FAIL trace %s: %s" % (args.level, failure))
    return 1 if failures else 0


def module_names(path):
    with open(path) as handle:
        return re.findall(r"^module\s+(\w+)", handle.read(), re.M)


def models(args):
    used = set()
    defined = set()
    for path in args.netlists:
        with open(path) as handle:
            text = handle.read()
        defined.update(re.findall(r"^module\s+(\w+)", text, re.M))
        used.update(re.findall(r"^\s+(\w+)\s+(?:\\\S+|\w+)\s*\(", text, re.M))
    used -= {"input", "output", "inout", "wire", "assign", "module"}
    used -= defined
    own = {name: path for path in args.own for name in module_names(path)}
    os.makedirs(args.out, exist_ok=True)

    # cell logic from the Liberty views of all three thresholds, the project's own models kept
    script = os.path.join(args.out, "liberty_cells.ys")
    library = os.path.join(args.out, "liberty_cells.v")
    with open(script, "w") as handle:
        for path in sorted(glob.glob(os.path.join(LIBERTY, "asap7sc7p5t_*_[LRS]*VT_TT_nldm_*.lib*"))):
            if "FAKE" not in path:
                handle.write("read_liberty -ignore_miss_func %s\n" % path)
        handle.write("delete %s\n" % " ".join(sorted(own)))
        handle.write("write_verilog -noattr %s\n" % library)
    result = subprocess.run(["yosys", "-q", "-s", script], capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr, file=sys.stderr)
        return 1
    from_liberty = set(module_names(library))

    # read_liberty leaves out the clock gates, whose latch is modelled here as the kit has it
    extra = os.path.join(args.out, "extra_cells.v")
    written = set()
    with open(extra, "w") as handle:
        for name in sorted(used - set(own)):
            if re.match(r"ICGx\w+_ASAP7_75t_(R|L|SL)$", name) and name not in from_liberty:
                handle.write(CLOCK_GATE % name)
                written.add(name)
            elif PHYSICAL_ONLY.match(name) and name not in from_liberty:
                handle.write("module %s;\nendmodule\n" % name)
                written.add(name)

    sources = {}
    for name in used:
        sources[name] = [label for label, names in (("own", own), ("liberty", from_liberty), ("extra", written))
                         if name in names]
    missing = sorted(name for name, found in sources.items() if not found)
    doubled = sorted(name for name, found in sources.items() if len(found) > 1)
    for name in missing:
        print("no model for %s" % name, file=sys.stderr)
    for name in doubled:
        print("%s has more than one model" % name, file=sys.stderr)
    print(library)
    print(extra)
    return 1 if missing or doubled else 0


CLOCK_GATE = """module %s (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched <= ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("expect", help="write the expected length and polarity of every chain")
    trace.add_argument("level", choices=["slice", "engine"])
    trace.add_argument("--slice-def", required=True)
    trace.add_argument("--engine-def")
    trace.add_argument("--out", required=True)
    cell = commands.add_parser("models", help="write the cell models that the netlists need, print their files")
    cell.add_argument("--out", required=True, help="folder")
    cell.add_argument("--own", nargs="*", default=[])
    cell.add_argument("netlists", nargs="+")
    args = parser.parse_args()
    if args.command == "expect":
        if args.level == "engine" and not args.engine_def:
            parser.error("the engine needs --engine-def")
        return expect(args)
    return models(args)


if __name__ == "__main__":
    sys.exit(main())
