#!/usr/bin/env python3
"""Maps of the static drop on each supply net, drawn from the node voltages of a
sign-off run."""
import argparse
import csv
import hashlib
import json
import math
import re
import sys
import tomllib
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

NETS = {"VDD": "POWER", "VSS": "GROUND"}

# dark blue through green and yellow to dark red
COLOURS = [(0.0, 0x30123b), (0.15, 0x4662d7), (0.35, 0x1ae4b6), (0.55, 0xa4fc3c), (0.75, 0xfaba39), (0.9, 0xe4460a), (1.0, 0x7a0403)]


class Failure(Exception):
    pass


def read_voltages(path, net, supply):
    """(instance, layer, x, y, drop in volts) of every node in a voltage file."""
    if not path.is_file():
        raise Failure(f"missing {path}")
    nodes = []
    with open(path) as handle:
        reader = csv.DictReader(handle)
        needed = {"Instance", "Layer", "X location", "Y location", "Voltage"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            raise Failure(f"{path}: the header lacks {', '.join(sorted(needed - set(reader.fieldnames or [])))}")
        for row in reader:
            try:
                volts = float(row["Voltage"])
                drop = supply - volts if NETS[net] == "POWER" else volts
                nodes.append((row["Instance"].replace("\\", ""), row["Layer"], float(row["X location"]), float(row["Y location"]), drop))
            except (TypeError, ValueError):
                raise Failure(f"{path}: unreadable line {reader.line_num}")
    if not nodes:
        raise Failure(f"{path} holds no node")
    return nodes


def read_supply(path):
    if not path.is_file():
        raise Failure(f"missing {path}")
    match = re.search(r"^Supply voltage\s*:\s*(\S+) V", path.read_text(errors="replace"), re.M)
    if not match or float(match.group(1)) <= 0:
        raise Failure(f"{path} states no supply voltage")
    return float(match.group(1))


def read_inputs(path):
    if not path.is_file():
        raise Failure(f"missing {path}")
    try:
        return dict(json.loads(path.read_text())["inputs"])
    except (ValueError, KeyError, TypeError):
        raise Failure(f"{path} lists no inputs")


def read_report(path, net):
    """The drop that the sign-off run judged on the net: percent, millivolts, instance, x, y."""
    if not path.is_file():
        raise Failure(f"missing {path}")
    try:
        report = json.loads(path.read_text())
        items = report["checks"]["ir"]["items"]
    except (ValueError, KeyError, TypeError):
        raise Failure(f"{path} holds no result of the ir check")
    for item in items:
        if item.get("name") == f"drop/{net}":
            match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)", item.get("text", ""))
            if not match:
                raise Failure(f"{path}: cannot read the drop of {net} from '{item.get('text')}'")
            return {"percent": float(match.group(1)), "limit": float(match.group(2)), "mv": float(match.group(3)),
                    "instance": match.group(4), "x": float(match.group(5)), "y": float(match.group(6)), "status": item.get("status")}
    raise Failure(f"{path} has no drop/{net} item")


def read_def(path):
    """Die box and placed components as {name: (macro, x, y, orientation)}, in um."""
    if not path.is_file():
        raise Failure(f"missing {path}")
    units, die, components = None, None, {}
    inside = False
    with open(path, errors="replace") as handle:
        for line in handle:
            if units is None and (match := re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)):
                units = int(match.group(1))
            elif die is None and (match := re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)):
                die = [int(value) for value in match.groups()]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and (match := re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)):
                components[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    if not units or not die:
        raise Failure(f"{path} has no units or die area")
    return [value / units for value in die], {name: (macro, x / units, y / units, orient) for name, (macro, x, y, orient) in components.items()}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not Path(path).is_file():
            raise Failure(f"missing {path}")
        macro = None
        for line in Path(path).read_text(errors="replace").splitlines():
            if match := re.match(r"\s*MACRO (\S+)", line):
                macro = match.group(1)
            elif macro and (match := re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)):
                sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def outline(x, y, size, orientation):
    width, height = size if orientation in ("N", "S", "FN", "FS") else size[::-1]
    return x, y, x + width, y + height


def style_layers(view, styles):
    """Fill, frame and pattern of each layer, by layer number."""
    position = view.begin_layers()
    while not position.at_end():
        node = position.current().dup()
        fill, frame, pattern = styles[node.source_layer]
        if fill is not None:
            node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = pattern
        view.set_layer_properties(position, node)
        position.next()


def label(view, x1, y1, x2, y2, text, style=lay.Annotation.StyleLine, xalign=lay.Annotation.AlignLeft):
    note = lay.Annotation()
    note.p1, note.p2 = db.DPoint(x1, y1), db.DPoint(x2, y2)
    note.fmt = text.replace("$", "$$")
    note.style = style
    note.outline = lay.Annotation.OutlineDiag
    note.main_position = lay.Annotation.PositionP1
    note.main_xalign = xalign
    note.main_yalign = lay.Annotation.AlignCenter
    view.insert_annotation(note)


def draw(arguments, net, nodes, report, supply, die, blocks, sources, out):
    left, bottom, right, top = die
    worst = max(nodes, key=lambda node: node[4])
    scale_mv = max(report["limit"] / 100 * supply * 1e3, worst[4] * 1e3)

    # one pixel per bin, the worst node of each bin
    step = arguments.bin
    columns, rows = math.ceil((right - left) / step), math.ceil((top - bottom) / step)
    values = [None] * (columns * rows)
    for instance, _, x, y, drop in nodes:
        span = arguments.block_marker if instance in blocks else 0
        for dx in range(-span, span + 1):
            for dy in range(-span, span + 1):
                column = min(columns - 1, max(0, int((x - left) / step) + dx))
                row = min(rows - 1, max(0, int((y - bottom) / step) + dy))
                index = row * columns + column
                if values[index] is None or drop > values[index]:
                    values[index] = drop

    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                       ("cell-box-visible", "false"), ("ruler-color", "#000000"), ("text-visible", "false")):
        view.set_config(key, value)
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("map")
    die_layer, block_layer, bump_layer = (layout.layer(number, 0) for number in (1, 2, 3))

    image = lay.Image(columns, rows, [value * 1e3 if value is not None else 0.0 for value in values])
    for index, value in enumerate(values):
        if value is None:
            image.set_mask(index % columns, index // columns, False)
    image.trans = db.DCplxTrans(step, 0, False, db.DVector(left, bottom))
    image.min_value, image.max_value = 0.0, scale_mv
    mapping = lay.ImageDataMapping()
    mapping.clear_colormap()
    for position, colour in COLOURS:
        mapping.add_colormap_entry(position, colour)
    image.data_mapping = mapping
    view.insert_image(image)

    cell.shapes(die_layer).insert(db.DBox(left, bottom, right, top))
    for box in blocks.values():
        cell.shapes(block_layer).insert(db.DBox(*box))
    mark = arguments.bump_size / 2
    for x, y in sources:
        cell.shapes(bump_layer).insert(db.DBox(x - mark, y - mark, x + mark, y + mark))

    # colour scale right of the die, in mV and in percent of the supply
    width, gap = (right - left) * 0.03, (right - left) * 0.04
    magnification = (top - bottom) / 256
    bar = lay.Image(max(1, round(width / magnification)), 256,
                    [scale_mv * index / 255 for index in range(256) for _ in range(max(1, round(width / magnification)))])
    bar.trans = db.DCplxTrans(magnification, 0, False, db.DVector(right + gap, bottom))
    bar.min_value, bar.max_value = 0.0, scale_mv
    bar.data_mapping = mapping
    view.insert_image(bar)
    cell.shapes(die_layer).insert(db.DBox(right + gap, bottom, right + gap + width, top))
    view.show_layout(layout, False)
    view.add_missing_layers()
    view.max_hier()
    style_layers(view, {1: (None, 0x000000, 1), 2: (None, 0x808080, 1), 3: (0x000000, 0x000000, 0)})
    ticks = 5
    for index in range(ticks + 1):
        value = scale_mv * index / ticks
        y = bottom + (top - bottom) * index / ticks
        label(view, right + gap + width * 1.3, y, right + gap + width * 1.3, y,
              f"{value:.2f} mV  {100 * value / (supply * 1e3):.3f}%")

    # caption and worst point
    label(view, worst[2], worst[3], worst[2], worst[3], "", style=lay.Annotation.StyleCrossBoth)
    ring = (right - left) * 0.015
    circle = lay.Annotation()
    circle.p1, circle.p2 = db.DPoint(worst[2] - ring, worst[3] - ring), db.DPoint(worst[2] + ring, worst[3] + ring)
    circle.style = lay.Annotation.StyleLine
    circle.outline = lay.Annotation.OutlineEllipse
    circle.fmt = circle.fmt_x = circle.fmt_y = ""
    view.insert_annotation(circle)
    caption = [f"{arguments.title}: static drop on {net} at full load, supply {supply:g} V, limit {report['limit']:g}%",
               f"worst {worst[4] * 1e3:.2f} mV ({100 * worst[4] / supply:.3f}%) at ({worst[2]:.2f}, {worst[3]:.2f}) um on {worst[1]} (circled)",
               f"  at {worst[0]}"]
    if sources:
        caption.append(f"black squares: the {len(sources)} {net} bumps, the sources of the drop")
    if blocks:
        caption.append(f"grey outlines: {arguments.block_words}")
    line = (top - bottom) * arguments.line
    for index, text in enumerate(caption):
        label(view, left, bottom - line * (index + 1), left, bottom - line * (index + 1), text)

    # room for the tick labels right of the scale
    margin = (right - left) * 0.02
    span = (right + gap + width - left + margin) / (1 - arguments.label_pixels / arguments.width)
    height = top - bottom + line * (len(caption) + 2) + margin
    view.zoom_box(db.DBox(left - margin, bottom - line * (len(caption) + 1) - margin, left - margin + span, top + line))
    view.save_image(str(out), arguments.width, round(arguments.width * height / span))
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--run", required=True, help="the folder of a sign-off run with power and ir")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the blocks to outline")
    parser.add_argument("--title", required=True)
    parser.add_argument("--block-words", default="hard blocks")
    parser.add_argument("--block-marker", type=int, default=0, help="half width in bins of the mark of a block's node")
    parser.add_argument("--bin", type=float, default=1.0, help="bin width in um")
    parser.add_argument("--bump-size", type=float, default=6.0)
    parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
    parser.add_argument("--label-pixels", type=int, default=130, help="room for the scale's labels")
    parser.add_argument("--line", type=float, default=0.045, help="caption line height over the die height")
    parser.add_argument("--out", required=True, help="file stem; NET.png is added")
    arguments = parser.parse_args()

    failed = passed = 0
    try:
        config = tomllib.loads(Path(arguments.config).read_text())
        die, components = read_def(Path(config["files"]["def"]))
        sizes = read_lef_sizes(arguments.lef)
        blocks = {name: outline(x, y, sizes[macro], orientation) for name, (macro, x, y, orientation) in components.items() if macro in sizes}
        run = Path(arguments.run)
        judged = read_inputs(run / "report.json").get(config["files"]["def"])
        digest = hashlib.sha256(Path(config["files"]["def"]).read_bytes()).hexdigest()
        if judged != digest:
            raise Failure(f"the run in {run} judged another {config['files']['def']} than the one there now")
        # the ground net's log gives 0 V, so both take the power net's
        supply = read_supply(run / "ir" / "VDD.log")
        for net in NETS:
            nodes = read_voltages(run / "ir" / f"{net}.voltage.csv", net, supply)
            report = read_report(run / "report.json", net)
            sources = [(point[1], point[2]) for point in config.get("power", {}).get("sources", {}).get(net, [])]
            out = Path(f"{arguments.out}{net}.png")
            out.parent.mkdir(parents=True, exist_ok=True)
            worst = draw(arguments, net, nodes, report, supply, die, blocks, sources, out)
            # the report gives three significant digits
            same = (worst[0] == report["instance"] and abs(worst[4] * 1e3 - report["mv"]) <= 0.006 * report["mv"]
                    and abs(worst[2] - report["x"]) < 0.01 and abs(worst[3] - report["y"]) < 0.01)
            ok = same and out.is_file() and out.stat().st_size > 0
            passed += ok
            failed += not ok
            print(f"{'pass' if ok else 'FAIL'} {net}: worst {worst[4] * 1e3:.3f} mV ({100 * worst[4] / supply:.4f}%) at "
                  f"({worst[2]:.3f}, {worst[3]:.3f}) on {worst[1]}, {worst[0]}; the sign-off run judged {report['mv']} mV at "
                  f"{report['instance']} ({report['x']}, {report['y']}); {len(nodes)} nodes; {out} {out.stat().st_size if out.is_file() else 0} bytes")
    except (Failure, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        failed += 1
        print(f"FAIL {error}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
