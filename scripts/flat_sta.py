#!/usr/bin/env python3
"""Flat timing, clock insertion and clock-pin slew of the cache across its hierarchy."""

import argparse
import glob
import gzip
import os
import re
import signal
import subprocess
import sys
import time

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
BUILD = os.path.join(ROOT, "build")
PLATFORM = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
BANKS = ["u_bank0", "u_bank1", "u_bank2", "u_bank3"]
MODES = ["func", "shift"]
CORNERS = ["SS", "FF"]
THRESHOLDS = ["LVT", "RVT", "SLVT"]
FAMILIES = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]

# the specification's clock targets, measured flat from the clk port
INSERTION_LIMIT_PS = 595.0
SKEW_LIMIT_PS = 100.0
# The tree is built to this transition at the slow corner. Where the constraints limit the clock
# paths' transition, every corner is held to it.
CLOCK_SLEW_LIMIT_PS = 75.0


class CheckError(Exception):
    pass


def need_file(path, what):
    if not os.path.isfile(path):
        raise CheckError("no %s at %s" % (what, path))
    return path


def clock_gate_copy(path, folder):
    """A copy of a sequential library in which the clock arcs of the ICG cells carry no
    condition. OpenSTA passes no clock edge through an ICG whose enable or test enable is
    held at 1, which scan_en is in shift mode, and the registers behind it would go untimed."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as library:
        text = library.read()
    text, count = re.subn(r'^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n', "", text, flags=re.M)
    if not count:
        raise CheckError("%s has no conditional clock-gate arcs to take off" % path)
    os.makedirs(folder, exist_ok=True)
    copy = os.path.join(folder, os.path.basename(path).replace(".gz", ""))
    # sessions side by side write the same copy, each through a file of its own
    partial = "%s.%d" % (copy, os.getpid())
    with open(partial, "w") as out:
        out.write(text)
    os.replace(partial, copy)
    return copy


def libraries(corner, folder):
    nldm = os.path.join(PLATFORM, "lib", "NLDM")
    found = []
    for threshold in THRESHOLDS:
        for family in FAMILIES:
            pattern = os.path.join(nldm, "asap7sc7p5t_%s_%s_%s_nldm_2*.lib*" % (family, threshold, corner))
            # the layout flow reads the first release of the fast SIMPLE cells, and so does this
            paths = sorted(p for p in glob.glob(pattern) if "250407" not in p)
            if len(paths) != 1:
                raise CheckError("%d libraries match %s" % (len(paths), pattern))
            found.append(clock_gate_copy(paths[0], folder) if family == "SEQ" else paths[0])
    for macro in ("fakeram_256x128", "fakeram7_256x32"):
        found.append(need_file(os.path.join(nldm, macro + ".lib"), "macro library"))
    return found


def lefs():
    lef = os.path.join(PLATFORM, "lef")
    names = ["asap7_tech_1x_201209.lef"] + ["asap7sc7p5t_28_%s_1x_220121a.lef" % t for t in ("L", "R", "SL")] + \
            ["fakeram_256x128.lef", "fakeram7_256x32.lef"]
    return [need_file(os.path.join(lef, name), "LEF") for name in names]


def run_tool(command, environment, log_path, timeout, cwd):
    """Run a tool in its own process group, so that a time-out ends all of it."""
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, env=environment, cwd=cwd,
                                   start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError("%s timed out after %d s (log %s)" % (command[0], timeout, log_path))


def session(args):
    corner = args.corner
    top_netlist = need_file(args.top_netlist, "top netlist")
    bank_netlist = need_file(args.bank_netlist, "bank netlist")
    top_spef = need_file(args.top_spef.format(corner=corner), "top parasitics")
    bank_spef = need_file(args.bank_spef.format(corner=corner), "bank parasitics")
    sdc = need_file(args.sdc, "top constraints")
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    report = os.path.abspath(args.report)
    partial = report + ".partial"
    if os.path.exists(report):
        os.remove(report)
    environment = dict(os.environ)
    environment.update({
        "FLAT_MODE": args.mode,
        "FLAT_CORNER": corner,
        "FLAT_REPORT": partial,
        "FLAT_TOP": "l1d_cache",
        "FLAT_LEFS": " ".join(lefs()),
        "FLAT_LIBS": " ".join(libraries(corner, os.path.join(work, "liberty"))),
        "FLAT_NETLISTS": " ".join(os.path.abspath(p) for p in (top_netlist, bank_netlist)),
        "FLAT_SPEF": os.path.abspath(top_spef),
        "FLAT_BLOCK_SPEFS": " ".join("%s %s" % (bank, os.path.abspath(bank_spef)) for bank in BANKS),
        "FLAT_SDC": os.path.abspath(sdc),
    })
    log = os.path.splitext(report)[0] + ".log"
    command = [args.tool, "-exit", "-no_init", "-threads", "1", os.path.join(ROOT, "scripts", "flat_sta.tcl")]
    started = time.time()
    code = run_tool(command, environment, log, args.timeout, work)
    if code != 0:
        raise CheckError("%s ended with code %d (log %s)" % (args.tool, code, log))
    read_report(partial)
    os.replace(partial, report)
    print("flat_sta: %s %s timed in %.0f s, report %s" % (args.mode, corner, time.time() - started, report))
    return 0


def read_report(path):
    if not os.path.isfile(path):
        raise CheckError("no report at %s" % path)
    with open(path) as text:
        lines = text.read().splitlines()
    if not lines or not lines[0].startswith("session "):
        raise CheckError("%s does not start with its session line" % path)
    if lines[-1] != "end":
        raise CheckError("%s ends early" % path)
    found = {"tree": {}, "sink": {}, "clock": {}}
    for number, line in enumerate(lines[:-1], 1):
        words = line.split()
        try:
            if words[0] == "session" and words[1] == "mode" and words[3] == "corner" and len(words) == 5:
                found["mode"], found["corner"] = words[2], words[4]
            elif words[0] == "annotation" and len(words) == 7:
                found["annotation"] = {"missing": int(words[2]), "partial": int(words[4]), "first": words[6]}
            elif words[0] in ("setup", "hold") and words[1] == "wns_ps" and len(words) == 7:
                found[words[0]] = {"wns": float(words[2]), "tns": float(words[4]), "violations": int(words[6])}
            elif words[0] in ("setup", "hold") and words[1] == "worst" and len(words) == 3:
                found[words[0] + "_end"] = words[2]
            elif words[0] == "tree" and len(words) == 4:
                found["tree"].setdefault(words[1], []).append((words[2], float(words[3])))
            elif words[0] == "sink" and len(words) == 4:
                found["sink"].setdefault(words[1], []).append((words[2], float(words[3])))
            elif words[0] == "clock" and words[2] == "tree_pins" and len(words) == 4:
                found["clock"][words[1]] = int(words[3])
            else:
                raise ValueError
        except (IndexError, ValueError):
            raise CheckError("%s line %d cannot be read: %s" % (path, number, line[:120]))
    for section in ("mode", "annotation", "setup", "hold"):
        if section not in found:
            raise CheckError("%s has no %s line" % (path, section))
    return found


def read_sessions(paths, needed):
    sessions = {}
    for path in paths:
        report = read_report(path)
        sessions[(report["mode"], report["corner"])] = report
    missing = [" ".join(key) for key in needed if key not in sessions]
    if missing:
        raise CheckError("no report for %s" % ", ".join(missing))
    return sessions


def timing(args):
    sessions = read_sessions(args.reports, [(m, c) for m in MODES for c in CORNERS])
    faults = []
    worst = {}
    print("%-6s %-6s %10s %12s %6s %10s %12s %6s" % ("mode", "corner", "setup WNS", "setup TNS", "ends", "hold WNS", "hold TNS", "ends"))
    for (mode, corner), report in sorted(sessions.items()):
        setup, hold = report["setup"], report["hold"]
        print("%-6s %-6s %10.1f %12.1f %6d %10.1f %12.1f %6d" % (mode, corner, setup["wns"], setup["tns"], setup["violations"],
                                                                  hold["wns"], hold["tns"], hold["violations"]))
        for check in ("setup", "hold"):
            if check not in worst or report[check]["wns"] < worst[check][0]:
                worst[check] = (report[check]["wns"], "%s %s" % (mode, corner))
            if report[check]["wns"] < 0:
                faults.append("%s slack %.1f ps in %s %s at %s, %d endpoints" % (
                    check, report[check]["wns"], mode, corner, report.get(check + "_end", "?"), report[check]["violations"]))
        annotation = report["annotation"]
        if annotation["missing"] or annotation["partial"]:
            faults.append("%d nets without parasitics and %d in part in %s %s, such as %s" % (
                annotation["missing"], annotation["partial"], mode, corner, annotation["first"]))
    for fault in faults:
        print("FAIL: %s" % fault)
    print("flat_timing: %s, worst setup slack %.1f ps (%s), worst hold slack %.1f ps (%s)" % (
        "FAIL" if faults else "PASS", worst["setup"][0], worst["setup"][1], worst["hold"][0], worst["hold"][1]))
    return 1 if faults else 0


def clock_tree(args):
    sessions = read_sessions(args.reports, [(m, "SS") for m in MODES])
    faults = []
    figures = []
    for (mode, corner), report in sorted(sessions.items()):
        if corner != "SS":
            continue
        sinks = report["sink"].get(args.clock, [])
        if not sinks:
            raise CheckError("no %s sinks in the %s %s report" % (args.clock, mode, corner))
        latest = max(sinks, key=lambda sink: sink[1])
        earliest = min(sinks, key=lambda sink: sink[1])
        skew = latest[1] - earliest[1]
        print("%s %s: %d sinks, insertion %.1f to %.1f ps (%s to %s), skew %.1f ps" % (
            mode, corner, len(sinks), earliest[1], latest[1], earliest[0], latest[0], skew))
        if latest[1] > args.insertion_limit:
            faults.append("insertion %.1f ps at %s in %s, over %.0f" % (latest[1], latest[0], mode, args.insertion_limit))
        if skew > args.skew_limit:
            faults.append("skew %.1f ps in %s, from %s to %s, over %.0f" % (skew, mode, earliest[0], latest[0], args.skew_limit))
        figures.append((latest[1], skew))
    for fault in faults:
        print("FAIL: %s" % fault)
    print("clock_tree: %s, insertion at most %.1f ps (limit %.0f), skew at most %.1f ps (limit %.0f), nominal delays at SS" % (
        "FAIL" if faults else "PASS", max(f[0] for f in figures), args.insertion_limit, max(f[1] for f in figures), args.skew_limit))
    return 1 if faults else 0


def clock_slew(args):
    sessions = read_sessions(args.reports, [(m, c) for m in MODES for c in CORNERS])
    faults = []
    worst_at = {}
    for (mode, corner), report in sorted(sessions.items()):
        pins = [(pin, slew, clock) for clock, tree in report["tree"].items() for pin, slew in tree]
        if not pins:
            raise CheckError("no clock tree pins in the %s %s report" % (mode, corner))
        worst = max(pins, key=lambda pin: pin[1])
        print("%s %s: %d clock tree pins, worst slew %.1f ps at %s (%s)" % (mode, corner, len(pins), worst[1], worst[0], worst[2]))
        if corner not in worst_at or worst[1] > worst_at[corner][0]:
            worst_at[corner] = (worst[1], mode)
        if corner in args.corners:
            over = sorted((p for p in pins if p[1] > args.limit), key=lambda pin: -pin[1])
            if over:
                faults.append("%d clock pins over %.0f ps in %s %s, worst %s" % (
                    len(over), args.limit, mode, corner, ", ".join("%s %.1f" % (p[0], p[1]) for p in over[:5])))
    for fault in faults:
        print("FAIL: %s" % fault)
    figures = ["%.1f ps at %s%s" % (worst_at[corner][0], corner, " (limit %.0f)" % args.limit if corner in args.corners else "")
               for corner in CORNERS]
    print("clock_slew: %s, worst clock-pin slew %s" % ("FAIL" if faults else "PASS", ", ".join(figures)))
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    one = commands.add_parser("session", help="time the flat design in one mode at one corner")
    one.add_argument("--mode", required=True, choices=MODES)
    one.add_argument("--corner", required=True, choices=CORNERS)
    one.add_argument("--report", required=True)
    one.add_argument("--top-netlist", default=os.path.join(BUILD, "signoff", "l1d_cache", "layout", "final.v"))
    one.add_argument("--bank-netlist", default=os.path.join(BUILD, "signoff", "l1d_bank", "layout", "final.v"))
    one.add_argument("--top-spef", default=os.path.join(BUILD, "signoff", "l1d_cache", "parasitics", "{corner}.spef"),
                     help="{corner} is replaced by SS or FF")
    one.add_argument("--bank-spef", default=os.path.join(BUILD, "signoff", "l1d_bank", "parasitics", "{corner}.spef"))
    one.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "l1d_cache.sdc"))
    one.add_argument("--tool", default="sta", help="the timer: sta, or a binary that takes OpenROAD's command line")
    one.add_argument("--work", default=os.path.join(BUILD, "checks", "flat"))
    one.add_argument("--timeout", type=int, default=3600)
    one.set_defaults(run=session)

    judge = commands.add_parser("timing", help="setup and hold in every mode at both corners")
    judge.add_argument("reports", nargs="+")
    judge.set_defaults(run=timing)

    judge = commands.add_parser("clock-tree", help="insertion delay and skew at the slow corner")
    judge.add_argument("reports", nargs="+")
    judge.add_argument("--clock", default="clk")
    judge.add_argument("--insertion-limit", type=float, default=INSERTION_LIMIT_PS)
    judge.add_argument("--skew-limit", type=float, default=SKEW_LIMIT_PS)
    judge.set_defaults(run=clock_tree)

    judge = commands.add_parser("clock-slew", help="slew at every pin of the clock trees")
    judge.add_argument("reports", nargs="+")
    judge.add_argument("--limit", type=float, default=CLOCK_SLEW_LIMIT_PS)
    judge.add_argument("--corners", nargs="+", choices=CORNERS, default=["SS"], help="the corners held to the limit")
    judge.set_defaults(run=clock_slew)

    args = parser.parse_args()
    try:
        return args.run(args)
    except CheckError as error:
        name = {"session": "flat_sta", "timing": "flat_timing", "clock-tree": "clock_tree", "clock-slew": "clock_slew"}[args.command]
        print("%s: FAIL, %s" % (name, error))
        return 1


if __name__ == "__main__":
    sys.exit(main())
