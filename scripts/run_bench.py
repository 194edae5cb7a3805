#!/usr/bin/env python3
"""Build the engine testbench with Verilator and run every run named in the design description."""
import argparse
import json
import pathlib
import re
import subprocess
import sys


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--out", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--threads", default="3")
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)
    bench = design["bench"]
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # the bench sees the same files as the sign-off build: RTL, macro models, then the bench;
    # a model of a module that the bench defines itself is left out, as sign-off leaves it out
    defined = set()
    for name in bench["files"]:
        with open(name) as handle:
            defined.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    models = []
    for name in arguments.models:
        with open(name) as handle:
            modules = set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
        if not modules or not modules <= defined:
            models.append(name)
    sources = design["files"] + models + bench["files"]
    build = [
        "verilator", "--binary", "--timing", "-Wno-fatal", "--timescale", bench.get("timescale", "1ns/1ps"),
        "--top-module", bench["top"], "-j", arguments.threads, "--Mdir", str(out / "obj"), "-o", "bench",
    ] + [f"-I{folder}" for folder in design.get("inc", []) + bench.get("inc", [])] + sources
    with open(out / "build.log", "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode:
            print(f"bench build failed, see {out / 'build.log'}")
            return 1

    period = design["clocks"][0]["period_ns"]
    passed = failed = 0
    for plusargs in bench["plusargs"]:
        name = run_name(plusargs)
        command = [str(out / "obj" / "bench")] + plusargs.split() + [f"+period_ns={period}"]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=300)
            text = result.stdout + result.stderr
            code = result.returncode
        except subprocess.TimeoutExpired as expired:
            text = (expired.stdout or b"").decode(errors="replace") + "\ntimed out\n"
            code = -1
        (out / f"{name}.log").write_text(text)
        # the simulator's own closing report starts with "- "
        lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
        good = (code == 0 and lines and lines[-1].strip() == "BENCH PASS"
                and "BENCH FAIL" not in text and "%Error" not in text)
        print(f"{'pass' if good else 'FAIL'} {name}")
        passed += bool(good)
        failed += not good

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
