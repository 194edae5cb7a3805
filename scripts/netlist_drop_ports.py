#!/usr/bin/env python3
"""Turn output ports of a netlist's top module into plain wires (stdin to stdout)."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("ports", nargs="+")
    arguments = parser.parse_args()
    text = sys.stdin.read()

    module = re.search(r"\bmodule\s+\\?" + re.escape(arguments.top) + r"\s*\((.*?)\);", text, re.S)
    if not module:
        sys.exit(f"module {arguments.top} not found")
    end = text.index("endmodule", module.end())
    header = [name.strip() for name in module.group(1).split(",")]
    kept = [name for name in header if name not in arguments.ports]
    if len(kept) == len(header):
        sys.exit(f"no port {' '.join(arguments.ports)} in the header of {arguments.top}")
    body = text[module.end():end]
    for port in arguments.ports:
        declaration = re.compile(r"\boutput\s+((?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
        body, count = declaration.subn(lambda match: "wire " + match.group(1).replace("wire ", "") + port + ";", body)
        if count != 1:
            sys.exit(f"no output declaration of {port}")
    start = text[:module.start()] + f"module {arguments.top} (" + ",\n    ".join(kept) + ");"
    sys.stdout.write(start + body + text[end:])


if __name__ == "__main__":
    main()
