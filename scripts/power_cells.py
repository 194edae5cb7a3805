#!/usr/bin/env python3
"""Write the cell models for a gate-level Verilator run of an ASAP7 netlist."""
import argparse
import pathlib
import re
import sys

COMBINATIONAL = ["AO", "OA", "SIMPLE", "INVBUF"]
FLAVOURS = ["R", "L", "SL"]


def strip(text):
    text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
    text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.S | re.M)
    text = re.sub(r"^\s*`.*$", "", text, flags=re.M)
    return text


def modules(text):
    return re.findall(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule\b", text, flags=re.S | re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stdcell", required=True)
    parser.add_argument("--sequential", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    bodies = []
    folder = pathlib.Path(arguments.stdcell)
    for group in COMBINATIONAL:
        files = sorted(folder.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if len(files) != 1:
            print(f"expected one {group} model file in {folder}, found {len(files)}")
            return 1
        bodies += modules(strip(files[0].read_text()))
    bodies += modules(strip(pathlib.Path(arguments.sequential).read_text()))
    if not bodies:
        print("no cell models found")
        return 1

    # cell internals stay out of the activity file, which then holds netlist nets only
    lines = ["`timescale 1ns/1ps", "/* verilator lint_off DECLFILENAME */", "/*verilator tracing_off*/"]
    for flavour in FLAVOURS:
        for body in bodies:
            lines.append(body.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}", 1))
    pathlib.Path(arguments.out).write_text("\n\n".join(lines) + "\n")
    print(f"{len(bodies)} cells in {len(FLAVOURS)} flavours written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
