#!/usr/bin/env python3
"""Four-state simulation of the RTL top in Poppy: no control output is unknown after both resets."""

import argparse
import json
import os
import re
import signal
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from scan_shift import CLOCK_GATE  # noqa: E402

BENCH = os.path.join(ROOT, "scripts", "reset_x_tb.sv")
MACRO_MODELS = [os.path.join(ROOT, "tb", "models", name) for name in ("fakeram_256x128.sv", "fakeram7_256x32.sv")]
TIE_CELLS = {"TIEHIx1_ASAP7_75t_R": ("H", "1'b1"), "TIELOx1_ASAP7_75t_R": ("L", "1'b0")}
SUMMARY = re.compile(r"^RESET_X checked (\d+) output samples over (\d+) clk cycles after reset, "
                     r"initialization ended at cycle (-?\d+), unknown (\d+)$", re.M)


def fail(text):
    print("reset_x: FAIL, %s" % text)
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--rtl", default=ROOT, help="folder that the design's file list is relative to")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "reset_x"))
    parser.add_argument("--poppy", default=os.environ.get("POPPY", "poppy"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    try:
        with open(args.design) as design:
            files = [os.path.join(args.rtl, name) for name in json.load(design)["files"]]
    except (OSError, ValueError, KeyError) as error:
        return fail("cannot read the design's file list: %s" % error)
    sources = files + MACRO_MODELS + [BENCH]
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        return fail("no file %s" % missing[0])

    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    clock_gate = os.path.join(args.work, "clock_gate.sv")
    with open(clock_gate, "w") as out:
        out.write(CLOCK_GATE.format(name="ICGx1_ASAP7_75t_R"))

    # tie cells, for the RTL that instantiates them
    text = ""
    for path in files:
        with open(path) as source:
            text += source.read()
    ties = [name for name in sorted(TIE_CELLS) if re.search(r"\b%s\b" % name, text)]
    cell_models = [clock_gate]
    if ties:
        tie_models = os.path.join(args.work, "tie_cells.sv")
        with open(tie_models, "w") as out:
            for name in ties:
                pin, value = TIE_CELLS[name]
                out.write("module %s (output %s);\n  assign %s = %s;\nendmodule\n" % (name, pin, pin, value))
        cell_models.append(tie_models)

    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as out:
        out.write("\n".join(sources + cell_models) + "\n")

    log_path = os.path.join(args.work, "poppy.log")
    command = [args.poppy, "sim", "-f", file_list, "--top", "reset_x_tb", "--seed", str(args.seed),
               "--timescale", "1ns/1ps", "--threads", "1", "--build-threads", "4"]
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=args.work, start_new_session=True)
        try:
            code = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return fail("the simulation timed out after %d s (log %s)" % (args.timeout, log_path))

    with open(log_path) as log:
        text = log.read()
    for line in re.findall(r"^unknown .*$", text, re.M):
        print(line)
    summary = SUMMARY.search(text)
    if not summary:
        return fail("the simulation ended with code %d and no summary (log %s)" % (code, log_path))
    samples, cycles, ready, unknown = (int(value) for value in summary.groups())
    if code != 0 or unknown or ready < 0:
        print("reset_x: FAIL, %d of %d control output samples unknown over %d cycles after reset, ready from cycle %d (code %d)" % (
            unknown, samples, cycles, ready, code))
        return 1
    print("reset_x: PASS, 0 of %d control output samples unknown over %d cycles after reset, ready from cycle %d" % (
        samples, cycles, ready))
    return 0


if __name__ == "__main__":
    sys.exit(main())
