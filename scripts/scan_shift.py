#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a final netlist and find it at the chain's output.

Cell models are written from the kit's Liberty by Yosys, which leaves out the clock gates, so
those are modelled here. The chains' lengths must add up to the scan flip-flops of the level,
banks included at the top. Spare flip-flops have a tied clock and stay off the chains until a
metal fix stitches one in, so they are counted apart.
"""

import argparse
import glob
import os
import re
import signal
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
BUILD = os.path.join(ROOT, "build")
PLATFORM = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
MACRO_MODELS = [os.path.join(ROOT, "tb", "models", name) for name in ("fakeram_256x128.sv", "fakeram7_256x32.sv")]
BANKS = 4
CLOCKS = ("clk", "reg_clk")
# the tail of the pattern that must be found at the output, so that a match cannot be chance
TAIL = 256

CLOCK_GATE = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enabled;
  always @(CLK or ENA or SE)
    if (!CLK)
      enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
"""


class CheckError(Exception):
    pass


def run(command, log_path, timeout, cwd):
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd, start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError("%s timed out after %d s (log %s)" % (os.path.basename(command[0]), timeout, log_path))
    if code != 0:
        raise CheckError("%s ended with code %d (log %s)" % (os.path.basename(command[0]), code, log_path))


def cell_models(masters, folder, timeout):
    """Verilog models of the standard cells, from the typical Liberty files."""
    nldm = os.path.join(PLATFORM, "lib", "NLDM")
    libraries = []
    for threshold in ("LVT", "RVT", "SLVT"):
        for family in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            found = sorted(glob.glob(os.path.join(nldm, "asap7sc7p5t_%s_%s_TT_nldm_2*.lib*" % (family, threshold))))
            if not found:
                raise CheckError("no typical %s %s library in %s" % (family, threshold, nldm))
            libraries.append(found[0])
    script = os.path.join(folder, "cells.ys")
    models = os.path.join(folder, "cells.v")
    with open(script, "w") as out:
        for library in libraries:
            # Yosys reads no compressed Liberty, so each goes through a plain copy
            plain = os.path.join(folder, os.path.basename(library).replace(".gz", ""))
            subprocess.run("zcat -f %s > %s" % (library, plain), shell=True, check=True)
            out.write("read_liberty -ignore_miss_func %s\n" % plain)
        out.write("write_verilog -noattr %s\n" % models)
    run(["yosys", "-q", "-s", script], os.path.join(folder, "cells.log"), timeout, folder)
    with open(models) as text:
        modelled = set(re.findall(r"^module (\S+?)\s*\(", text.read(), flags=re.M))
    gates = sorted(m for m in masters if m.startswith("ICG"))
    physical = sorted(m for m in masters if m.startswith(netlist.PHYSICAL))
    with open(os.path.join(folder, "clock_gates.v"), "w") as out:
        for gate in gates:
            out.write(CLOCK_GATE.format(name=gate))
        # taps and fillers have no logic
        for cell in physical:
            out.write("module %s ();\nendmodule\n" % cell)
    missing = sorted(m for m in masters if netlist.flavour(m) and m not in modelled and m not in gates)
    if missing:
        raise CheckError("no model for %s" % " ".join(missing[:5]))
    return [models, os.path.join(folder, "clock_gates.v")]


def ports(path, top):
    with open(path) as text:
        body = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(top), text.read(), flags=re.S)
    if not body:
        raise CheckError("%s has no module %s" % (path, top))
    found = []
    for direction, high, low, name in re.findall(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([\w$]+)\s*;", body.group(1), flags=re.M):
        found.append((direction, name, int(high) - int(low) + 1 if high else 1))
    return found


def testbench(path, top, port_list, cycles):
    names = {name for _, name, _ in port_list}
    for needed in ("clk", "scan_en", "scan_in", "scan_out"):
        if needed not in names:
            raise CheckError("%s has no port %s" % (top, needed))
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for direction, name, width in port_list:
        kind = "logic" if direction == "input" else "wire"
        lines.append("  %s [%d:0] %s;" % (kind, width - 1, name))
    for direction, name, width in port_list:
        if direction != "input" or name in ("scan_in",):
            continue
        value = "1'b1" if name in ("scan_en", "rst_n", "reg_rst_n") else "'0"
        if name in CLOCKS:
            value = "1'b0"
            lines.append("  always #5 %s = ~%s;" % (name, name))
        lines.append("  initial %s = %s;" % (name, value))
    connections = ", ".join(".%s(%s)" % (name, name) for _, name, _ in port_list)
    lines += [
        "  %s dut (%s);" % (top, connections),
        "  initial begin",
        "    scan_in = $urandom;",
        "    for (int cycle = 0; cycle < %d; cycle++) begin" % cycles,
        "      @(negedge clk);",
        '      $display("shift %0d %b %b", cycle, scan_in, scan_out);',
        "      scan_in = $urandom;",
        "    end",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def chain_latency(inputs, outputs):
    """(latency, inverting) such that outputs[c] == inputs[c - latency], inverted or not, for
    every cycle from the latency on, or None."""
    last = len(inputs) - TAIL
    for inverting in (False, True):
        seen = outputs.translate(str.maketrans("01", "10")) if inverting else outputs
        at = inputs.find(seen[last:])
        while 0 <= at <= last:
            latency = last - at
            if seen[latency:] == inputs[:len(inputs) - latency]:
                return latency, inverting
            at = inputs.find(seen[last:], at + 1)
    return None


def flip_flops(cells, spares, chained=()):
    """Flip-flops that belong on a chain, and spare ones. A spare flip-flop that a later revision
    has stitched into a chain belongs on it."""
    names = [name for master, name in cells if master.startswith(("SDF", "DFF"))]
    missing = set(chained) - set(names)
    if missing:
        raise CheckError("no flip-flop %s in the netlist" % sorted(missing)[0])
    spare = sum(1 for name in names if re.search(spares, name) and name not in chained)
    return len(names) - spare, spare


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True, choices=["l1d_bank", "l1d_cache"])
    parser.add_argument("--top-netlist", default=os.path.join(BUILD, "signoff", "l1d_cache", "layout", "final.v"))
    parser.add_argument("--bank-netlist", default=os.path.join(BUILD, "signoff", "l1d_bank", "layout", "final.v"))
    parser.add_argument("--work", default=None, help="default: build/checks/scan/LEVEL")
    parser.add_argument("--jobs", type=int, default=4, help="Verilator's build jobs")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--spares", default=r"(^|[/.])spare_g\d+_dff\d+$",
                        help="instance names of the spare flip-flops, which have a tied clock and stay off the chains")
    parser.add_argument("--chained", nargs="*", default=[],
                        help="spare flip-flops of the top that a metal-only change has put on a chain")
    args = parser.parse_args()

    work = os.path.abspath(args.work or os.path.join(BUILD, "checks", "scan", args.level))
    try:
        os.makedirs(work, exist_ok=True)
        bank = os.path.abspath(args.bank_netlist)
        bank_cells = netlist.read_instances(bank, "l1d_bank")
        netlists = [bank]
        masters = {master for master, _ in bank_cells}
        flops, spares = flip_flops(bank_cells, args.spares)
        if args.level == "l1d_cache":
            top = os.path.abspath(args.top_netlist)
            top_cells = netlist.read_instances(top, "l1d_cache")
            banks = sum(1 for master, _ in top_cells if master == "l1d_bank")
            if banks != BANKS:
                raise CheckError("%s holds %d banks, not %d" % (top, banks, BANKS))
            netlists.insert(0, top)
            masters |= {master for master, _ in top_cells}
            top_flops, top_spares = flip_flops(top_cells, args.spares, args.chained)
            flops = BANKS * flops + top_flops
            spares = BANKS * spares + top_spares
        cycles = flops + TAIL + 16

        models = cell_models(masters, work, args.timeout)
        port_list = ports(netlists[0], args.level)
        bench = os.path.join(work, "scan_shift_tb.sv")
        testbench(bench, args.level, port_list, cycles)
        command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--x-assign", "unique", "--x-initial", "unique", "--top-module", "scan_shift_tb",
                   "--Mdir", os.path.join(work, "obj"), "-o", "scan_shift"] + models + MACRO_MODELS + netlists + [bench]
        run(command, os.path.join(work, "build.log"), args.timeout, work)
        simulation = os.path.join(work, "simulation.log")
        run([os.path.join(work, "obj", "scan_shift"), "+verilator+rand+reset+2", "+verilator+seed+%d" % args.seed],
            simulation, args.timeout, work)

        inputs, outputs = None, None
        with open(simulation) as log:
            rows = [line.split() for line in log if line.startswith("shift ")]
        if len(rows) != cycles or any(len(row) != 4 or not re.fullmatch(r"[01]+", row[2] + row[3]) for row in rows):
            raise CheckError("the simulation printed %d readable cycles of %d (log %s)" % (
                sum(1 for row in rows if len(row) == 4), cycles, simulation))
        width = len(rows[0][2])
        inputs = ["".join(row[2][width - 1 - chain] for row in rows) for chain in range(width)]
        outputs = ["".join(row[3][width - 1 - chain] for row in rows) for chain in range(width)]
    except (CheckError, netlist.NetlistError, OSError) as error:
        print("scan_shift: FAIL, %s" % error)
        return 1

    faults = []
    chained = 0
    for chain in range(width):
        found = chain_latency(inputs[chain], outputs[chain])
        if found is None:
            faults.append("the pattern into scan_in[%d] does not come out of scan_out[%d]" % (chain, chain))
            print("chain %d: pattern not found at the output" % chain)
            continue
        # the output is sampled after the edge that loads the first flip-flop
        length = found[0] + 1
        chained += length
        print("chain %d: %d flip-flops, %s" % (chain, length, "inverting" if found[1] else "not inverting"))
    print("%d spare flip-flops off the chains" % spares)
    if not faults and chained != flops:
        faults.append("the chains hold %d flip-flops, and the netlist has %d" % (chained, flops))
    for fault in faults:
        print("FAIL: %s" % fault)
    print("scan_shift: %s, %s: %d of %d chains shift, %d of %d flip-flops on them, %d cycles" % (
        "FAIL" if faults else "PASS", args.level, width - sum(1 for f in faults if "does not come out" in f), width,
        chained, flops, cycles))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
