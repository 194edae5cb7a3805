#!/usr/bin/env python3
"""Write the manifest of the hand-off views: size, SHA-256, and the run and commit behind every file."""

import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys

LEVELS = ("slice", "engine")
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
TIMING_CORNERS = ("SS", "TT", "FF")


def views(level):
    """Hand-off files of a level, each with the kind of run that made it."""
    name = "enc_" + level
    files = {"%s/%s.gds" % (level, name): "layout", "%s/%s.lef" % (level, name): "layout",
             "%s/%s.v" % (level, name): "layout", "%s/%s_pins.csv" % (level, name): "layout",
             "%s/%s_scan_chains.csv" % (level, name): "layout", "%s/%s_spares.csv" % (level, name): "layout",
             "%s/%s.fingerprint" % (level, name): "layout"}
    if level == "engine":
        files["engine/enc_engine_revision.csv"] = "layout"
    for corner in CORNERS:
        files["%s/%s_%s.lib" % (level, name, corner)] = "layout"
        files["%s/%s_%s.spef" % (level, name, corner)] = "signoff"
    for mode in MODES:
        for corner in TIMING_CORNERS:
            files["%s/%s_%s_%s.sdc" % (level, name, mode, corner)] = "signoff"
    return files


def stamp(path):
    moment = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return moment.strftime("%Y-%m-%d %H:%M UTC")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def commit(root):
    head = subprocess.run(["git", "-C", root, "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        raise ValueError("no commit: %s" % head.stderr.strip())
    changed = subprocess.run(["git", "-C", root, "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True)
    count = len([line for line in changed.stdout.splitlines() if line.strip()])
    text = head.stdout.strip()
    return text if count == 0 else "%s with %d tracked files changed in the working tree" % (text, count)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff", help="folder of the hand-off views")
    parser.add_argument("--slice-layout", required=True, help="final database of the slice")
    parser.add_argument("--engine-layout", required=True, help="final database of the engine")
    parser.add_argument("--slice-signoff", required=True, help="sign-off folder of the slice")
    parser.add_argument("--engine-signoff", required=True, help="sign-off folder of the engine")
    parser.add_argument("--power", nargs="*", default=[], help="power tables and IR maps, by name in HANDOFF/power")
    parser.add_argument("--check", action="append", default=[], metavar="NAME=STATUS",
                        help="exit status of a check of the views, recorded in the header")
    parser.add_argument("--label", default="", help="name of the run in runs/, where there is one")
    parser.add_argument("--out", default="manifest.csv", help="file name inside the hand-off folder")
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    target = os.path.join(args.handoff, args.out)
    if os.path.exists(target):
        os.remove(target)

    # every slot must be filled, the power table and the IR maps included
    expected = {}
    for level in LEVELS:
        expected.update(views(level))
    for name in args.power:
        expected["power/" + os.path.basename(name)] = "power"
    missing = sorted(path for path in expected if not os.path.isfile(os.path.join(args.handoff, path)))
    for path in missing:
        print("FAIL  missing %s" % path)

    runs = {}
    problems = list(missing)
    try:
        for level in LEVELS:
            database = getattr(args, level + "_layout")
            runs["layout-" + level] = "final database %s of %s" % (database, stamp(database))
            folder = getattr(args, level + "_signoff")
            report = os.path.join(folder, "report.json")
            with open(report) as handle:
                facts = json.load(handle)
            runs["signoff-" + level] = "%s, signoff %s, %s, report of %s" % (
                folder, facts["version"], facts["verdict"], stamp(report))
        runs["commit"] = commit(root)
    except (OSError, ValueError, KeyError) as error:
        print("FAIL  %s" % error)
        problems.append(str(error))
    if problems:
        print("manifest: %d problems, none written" % len(problems))
        return 1

    rows = []
    for path in sorted(expected):
        kind = expected[path]
        level = path.split("/")[0]
        run = "power" if kind == "power" else "%s-%s" % (kind, level)
        full = os.path.join(args.handoff, path)
        rows.append("%s,%d,%s,%s" % (path, os.path.getsize(full), digest(full), run))
    extra = sorted(os.path.relpath(os.path.join(folder, name), args.handoff)
                   for folder, _, names in os.walk(args.handoff) for name in names)
    extra = [path for path in extra if path not in expected and path != args.out]
    for path in extra:
        print("FAIL  %s is no hand-off view" % path)
    if extra:
        print("manifest: %d problems, none written" % len(extra))
        return 1

    lines = ["# generated by scripts/handoff_manifest.py; do not edit",
             "# commit %s" % runs["commit"]]
    if args.label:
        lines.append("# run %s" % args.label)
    for name in ("layout-slice", "layout-engine", "signoff-slice", "signoff-engine"):
        lines.append("# %s: %s" % (name, runs[name]))
    if args.power:
        lines.append("# power: %s" % ", ".join("%s of %s" % (name, stamp(name)) for name in args.power))
    for entry in args.check:
        name, _, status = entry.partition("=")
        lines.append("# check %s: %s" % (name, "passed" if status == "0" else "FAILED (exit %s)" % (status or "unknown")))
    lines.append("file,bytes,sha256,run")
    lines.extend(rows)
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("manifest: %d files in %s" % (len(rows), target))
    return 0


if __name__ == "__main__":
    sys.exit(main())
