#!/usr/bin/env python3
"""Flat timing, clock insertion and clock-pin slew must each fail on inputs with a fault put in:
a missing or unreadable report or input, a clock period cut tenfold, a register clocked through
a chain of buffers, and a weak buffer driving many clock pins."""

import argparse
import concurrent.futures
import os
import re
import shutil
import sys
import tempfile

import fault_harness

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "flat_sta.py")
SDC = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "constraints", "l1d_cache.sdc")
SESSIONS = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]
DELAY_CELLS = 30
SLOW_LOADS = 64


def run(arguments):
    return fault_harness.run_command([sys.executable, SCRIPT] + arguments)


def session(args, mode, corner, report, **changed):
    inputs = {"top_netlist": args.top_netlist, "bank_netlist": args.bank_netlist, "top_spef": args.top_spef,
              "bank_spef": args.bank_spef, "sdc": SDC}
    inputs.update(changed)
    arguments = ["session", "--tool", args.tool, "--mode", mode, "--corner", corner, "--report", report,
                 "--work", os.path.dirname(report)]
    for key, value in inputs.items():
        arguments += ["--" + key.replace("_", "-"), value]
    return run(arguments)


def sinks_and_slews(report):
    arrivals, slews = {}, {}
    with open(report) as text:
        for line in text:
            words = line.split()
            if words[0] == "sink":
                arrivals[words[2]] = float(words[3])
            elif words[0] == "tree":
                slews[words[2]] = max(float(words[3]), slews.get(words[2], 0.0))
    return arrivals, slews


def clock_faults(text):
    """A bank netlist in which one register is clocked through a chain of buffers, and a weak
    buffer drives the clock pins of 64 others. Returns the netlist and the pins to look at."""
    flops = list(re.finditer(r"SDFH\w*\s+(\S+)\s+\(\.CLK\(([^()]+)\)", text))
    if len(flops) < SLOW_LOADS + 1:
        return text, None, None
    wires = []
    cells = []
    delayed, clock = flops[0].group(1).lstrip("\\"), flops[0].group(2)
    net = clock
    for index in range(DELAY_CELLS):
        wires.append("fault_delay_%d" % index)
        cells.append(" BUFx2_ASAP7_75t_R fault_delay_cell_%d (.A(%s), .Y(fault_delay_%d));" % (index, net, index))
        net = "fault_delay_%d" % index
    edits = [(flops[0].start(2), flops[0].end(2), net)]
    wires.append("fault_slow_clock")
    cells.append(" HB1xp67_ASAP7_75t_R fault_slow_cell (.A(%s), .Y(fault_slow_clock));" % flops[1].group(2))
    slowed = []
    for flop in flops[1:SLOW_LOADS + 1]:
        edits.append((flop.start(2), flop.end(2), "fault_slow_clock"))
        slowed.append(flop.group(1).lstrip("\\") + "/CLK")
    for start, end, name in sorted(edits, reverse=True):
        text = text[:start] + name + text[end:]
    header = text.index(";", text.index("module l1d_bank")) + 1
    text = text[:header] + "\n" + "\n".join(" wire %s;" % wire for wire in wires) + text[header:]
    tail = text.rindex("endmodule")
    text = text[:tail] + "\n".join(cells) + "\n" + text[tail:]
    return text, delayed + "/CLK", slowed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tool", default="sta")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--bank-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--bank-spef", required=True)
    args = parser.parse_args()

    tally = fault_harness.Tally()

    with tempfile.TemporaryDirectory() as folder, concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        # unchanged inputs
        base = os.path.join(folder, "base")
        os.makedirs(base)
        reports = {key: os.path.join(base, "%s_%s.rpt" % key) for key in SESSIONS}
        runs = [pool.submit(session, args, mode, corner, reports[(mode, corner)]) for mode, corner in SESSIONS]
        for done in runs:
            code, output = done.result()
            if code != 0:
                print("the unchanged inputs give no report:\n" + output)
                return 1
        code, output = run(["timing"] + list(reports.values()))
        base_setup = float(re.search(r"worst setup slack (-?[\d.]+)", output).group(1))
        base_arrivals, _ = sinks_and_slews(reports[("func", "SS")])

        # faulty inputs, side by side
        faulty = os.path.join(folder, "faulty")
        os.makedirs(faulty)
        with open(SDC) as text:
            sdc = text.read()
        short_sdc = os.path.join(faulty, "short_period.sdc")
        with open(short_sdc, "w") as out:
            out.write(sdc.replace("? 10000 : 1071}", "? 10000 : 107}"))
        with open(args.bank_netlist) as text:
            bank = text.read()
        clocked, delayed, slowed = clock_faults(bank)
        bank_copy = os.path.join(faulty, "bank.v")
        with open(bank_copy, "w") as out:
            out.write(clocked)
        cut_copy = os.path.join(faulty, "cut.v")
        with open(cut_copy, "w") as out:
            out.write(bank[:len(bank) // 2])
        jobs = {
            "short period": pool.submit(session, args, "func", "SS", os.path.join(faulty, "short", "func_SS.rpt"), sdc=short_sdc),
            "clock func": pool.submit(session, args, "func", "SS", os.path.join(faulty, "clock", "func_SS.rpt"), bank_netlist=bank_copy),
            "clock shift": pool.submit(session, args, "shift", "SS", os.path.join(faulty, "clock", "shift_SS.rpt"), bank_netlist=bank_copy),
            "netlist cut": pool.submit(session, args, "func", "SS", os.path.join(faulty, "cut", "func_SS.rpt"), bank_netlist=cut_copy),
            "parasitics missing": pool.submit(session, args, "func", "SS", os.path.join(faulty, "missing", "func_SS.rpt"),
                                              bank_spef=os.path.join(faulty, "none.spef")),
        }
        results = {name: job.result() for name, job in jobs.items()}

        # the session itself
        tally.expect("bank parasitics missing", *results["parasitics missing"], "no bank parasitics")
        tally.expect("bank netlist cut short", *results["netlist cut"], "ended with code")
        if sdc == open(short_sdc).read():
            tally.miss("short period", "the fault could not be put in")
        else:
            if results["short period"][0] != 0:
                tally.miss("short period", "no report:\n" + results["short period"][1])
            else:
                mixed = dict(reports)
                mixed[("func", "SS")] = os.path.join(faulty, "short", "func_SS.rpt")
                code, output = run(["timing"] + list(mixed.values()))
                setup = re.search(r"worst setup slack (-?[\d.]+)", output)
                worse = setup is not None and float(setup.group(1)) < base_setup - 500
                tally.expect("clock period cut tenfold", code, output, "ps in func SS", worse,
                       " worst setup %s ps, unchanged %.1f" % (setup.group(1) if setup else "?", base_setup))

        # reports that are cut, unreadable or absent
        cut = os.path.join(faulty, "cut_report.rpt")
        with open(reports[("func", "SS")]) as text:
            lines = text.read().splitlines()
        with open(cut, "w") as out:
            out.write("\n".join(lines[:-1]) + "\n")
        code, output = run(["timing", cut] + [reports[key] for key in SESSIONS[1:]])
        tally.expect("report ends early", code, output, "ends early")
        garbled = os.path.join(faulty, "garbled.rpt")
        with open(garbled, "w") as out:
            out.write("\n".join(lines[:2] + ["setup wns_ps none tns_ps 0 violations 0"] + lines[2:]) + "\n")
        code, output = run(["clock-slew", garbled] + [reports[key] for key in SESSIONS[1:]])
        tally.expect("report line unreadable", code, output, "cannot be read")
        code, output = run(["clock-slew"] + [reports[key] for key in SESSIONS[:3]])
        tally.expect("report of a session absent", code, output, "no report for shift FF")

        # the clock faults, in every bank
        if delayed is None:
            tally.miss("clock faults", "the faults could not be put in")
        elif results["clock func"][0] or results["clock shift"][0]:
            tally.miss("clock faults", "no report:\n" + results["clock func"][1] + results["clock shift"][1])
        else:
            clock_reports = [os.path.join(faulty, "clock", "func_SS.rpt"), os.path.join(faulty, "clock", "shift_SS.rpt")]
            arrivals, slews = sinks_and_slews(clock_reports[0])
            pin = "u_bank0/" + delayed
            later = arrivals.get(pin, 0.0) - base_arrivals.get(pin, 0.0)
            code, output = run(["clock-tree"] + clock_reports)
            tally.expect("register clocked through %d buffers" % DELAY_CELLS, code, output, "FAIL", later > 300,
                   " %s arrives %.1f ps later" % (pin, later))
            slow = max(slews.get("u_bank0/" + name, 0.0) for name in slowed)
            code, output = run(["clock-slew"] + clock_reports + [reports[("func", "FF")], reports[("shift", "FF")]])
            tally.expect("weak buffer on %d clock pins" % SLOW_LOADS, code, output, "clock pins over", slow > 75,
                   " slew %.1f ps at its loads" % slow)

        shutil.rmtree(faulty, ignore_errors=True)
    return tally.summary()


if __name__ == "__main__":
    sys.exit(main())
