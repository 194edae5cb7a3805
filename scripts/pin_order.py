#!/usr/bin/env python3
"""Write the pin order of a level from its final DEF, and check the pin sides of the specification."""

import argparse
import os
import re
import sys

EDGES = ["south", "west", "north", "east"]
STREAM_FIELDS = [("tdata", 256), ("tkeep", 32), ("tlast", 0), ("tvalid", 0), ("tready", 0)]

# a pin shape turned by the pin's orientation, about its placement point
TURN = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


def statements(text, name):
    start = re.search(r"^\s*%s\s+\d+\s*;" % name, text, re.M)
    end = re.search(r"^\s*END\s+%s\b" % name, text, re.M)
    if not start or not end:
        raise ValueError("no %s section" % name)
    body = text[start.end():end.start()]
    return [part.split() for part in body.split(";") if part.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not design or not units or not die:
        raise ValueError("%s has no DESIGN, UNITS or rectangular DIEAREA" % path)
    scale = float(units.group(1))
    box = [int(value) / scale for value in die.groups()]

    pins = []
    for words in statements(text, "PINS"):
        if words[0] != "-":
            raise ValueError("cannot read the pin statement %s" % " ".join(words[:6]))
        name = words[1].replace("\\", "")
        fields = {}
        for key in ("DIRECTION", "USE"):
            if key in words:
                fields[key] = words[words.index(key) + 1]
        if "SPECIAL" in words or fields.get("USE", "SIGNAL") in ("POWER", "GROUND"):
            continue
        if "LAYER" not in words:
            raise ValueError("pin %s has no shape" % name)
        at = words.index("LAYER")
        layer = words[at + 1]
        numbers = [word for word in words[at + 2:at + 10] if word not in "()"]
        x1, y1, x2, y2 = [int(value) for value in numbers[:4]]
        place = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]
        if not place:
            raise ValueError("pin %s is not placed" % name)
        at = place[0]
        origin_x, origin_y = int(words[at + 2]), int(words[at + 3])
        orient = words[at + 5]
        corners = [TURN[orient](x, y) for x, y in ((x1, y1), (x2, y2))]
        left = (origin_x + min(x for x, _ in corners)) / scale
        right = (origin_x + max(x for x, _ in corners)) / scale
        bottom = (origin_y + min(y for _, y in corners)) / scale
        top = (origin_y + max(y for _, y in corners)) / scale
        pins.append({"name": name, "direction": fields.get("DIRECTION", "INOUT").lower(), "layer": layer,
                     "box": (left, bottom, right, top)})
    return design.group(1), box, pins


def place_on_edges(box, pins):
    """Sets each pin's edge, centre and order; returns the pins that touch no edge or two."""
    stray = []
    for pin in pins:
        left, bottom, right, top = pin["box"]
        touching = [edge for edge, hit in zip(EDGES, (bottom <= box[1], left <= box[0], top >= box[3], right >= box[2])) if hit]
        pin["x"] = (left + right) / 2
        pin["y"] = (bottom + top) / 2
        if len(touching) != 1:
            stray.append(pin["name"])
            pin["edge"] = None
        else:
            pin["edge"] = touching[0]
    for edge in EDGES:
        along = "x" if edge in ("south", "north") else "y"
        ranked = sorted((pin for pin in pins if pin["edge"] == edge), key=lambda pin: (pin[along], pin["name"]))
        for order, pin in enumerate(ranked, 1):
            pin["order"] = order
    return stray


def stream_order():
    names = []
    for prefix in ("s_lit_", "m_enc_"):
        for field, width in STREAM_FIELDS:
            if width:
                names.extend("%s%s[%d]" % (prefix, field, bit) for bit in range(width))
            else:
                names.append(prefix + field)
    return names


def on_edge(pins, edge):
    along = "x" if edge in ("south", "north") else "y"
    return [pin["name"] for pin in sorted((pin for pin in pins if pin["edge"] == edge), key=lambda pin: pin[along])]


def check_engine(pins, results):
    expected = stream_order()
    south = on_edge(pins, "south")
    first = next((index for index, (seen, wanted) in enumerate(zip(south, expected)) if seen != wanted), None)
    if south == expected:
        results.append((True, "south edge: %d pins from s_lit_tdata[0] at the west end to m_enc_tready" % len(south)))
    elif first is None:
        results.append((False, "south edge: %d pins where the stream order has %d" % (len(south), len(expected))))
    else:
        results.append((False, "south edge: pin %d from the west end is %s where the stream order has %s" % (
            first + 1, south[first], expected[first])))
    control = [pin for pin in pins if pin["name"].startswith("s_axil_")]
    away = [pin["name"] for pin in control if pin["edge"] != "west"]
    results.append((bool(control) and not away, "west edge: %d AXI4-Lite pins, %d elsewhere%s" % (
        len(control), len(away), (" (%s)" % ", ".join(away[:4])) if away else "")))


def check_slice(pins, results):
    away = [pin["name"] for pin in pins if pin["edge"] != "south"]
    results.append((not away, "south edge: %d of %d pins, facing the spine%s" % (
        len(pins) - len(away), len(pins), (" (%s elsewhere)" % ", ".join(away[:4])) if away else "")))


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def write_table(path, design, box, pins):
    lines = [
        "# generated by scripts/pin_order.py from the final DEF of %s; do not edit" % design,
        "# die %.3f x %.3f um; south and north edges are ordered from the west, west and east edges from the south" % (
            box[2] - box[0], box[3] - box[1]),
        "edge,order,name,direction,layer,x_um,y_um",
    ]
    for pin in sorted(pins, key=lambda pin: (EDGES.index(pin["edge"]), pin["order"])):
        lines.append("%s,%d,%s,%s,%s,%.3f,%.3f" % (pin["edge"], pin["order"], pin["name"], pin["direction"],
                                                   pin["layer"], pin["x"], pin["y"]))
    folder = os.path.dirname(path)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["slice", "engine"])
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--out", required=True, help="table to write (CSV)")
    args = parser.parse_args()

    # a failed check leaves no table behind, so that no later comparison reads a stale one
    if os.path.exists(args.out):
        os.remove(args.out)
    try:
        design, box, pins = read_def(args.def_file)
    except (OSError, ValueError, IndexError, KeyError) as error:
        print("Error: %s" % error)
        print("0 passed, 1 failed")
        return 1

    results = []
    top = {"slice": "enc_slice", "engine": "enc_engine"}[args.level]
    results.append((design == top, "design %s, expected %s" % (design, top)))
    stray = place_on_edges(box, pins)
    results.append((bool(pins) and not stray, "%d signal pins, %d not on exactly one die edge%s" % (
        len(pins), len(stray), (" (%s)" % ", ".join(sorted(stray, key=natural)[:4])) if stray else "")))
    if not stray:
        if args.level == "engine":
            check_engine(pins, results)
        else:
            check_slice(pins, results)
        for edge in EDGES:
            print("%-5s %4d pins" % (edge, sum(1 for pin in pins if pin["edge"] == edge)))

    for passed, text in results:
        print("%s  %s" % ("pass" if passed else "FAIL", text))
    failed = sum(1 for passed, _ in results if not passed)
    print("%d passed, %d failed" % (len(results) - failed, failed))
    if failed:
        return 1
    write_table(args.out, design, box, pins)
    print("wrote %s" % args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
