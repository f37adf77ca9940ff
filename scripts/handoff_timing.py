#!/usr/bin/env python3
"""Worst setup and hold slack of the hand-off constraints, read flat with the hand-off netlists
and parasitics, beside sign-off's figures for the same revision.

Every mode and corner is read with the constraints written for that corner. Sign-off times each
level alone, so its figure for a mode and corner is the lower of the two levels'. A reading that
differs from it by more than the tolerance fails, unless the bank's figure is that of a path at
one of its ports. Read flat, that path runs through the top's logic in place of the bank's port
budget, and the reading is held to the top's figure instead.
"""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat_sta  # noqa: E402
from flat_sta import CheckError  # noqa: E402
from handoff_sdc import CORNERS  # noqa: E402

TOLERANCE_PS = 2.0
CHECKS = ["setup", "hold"]
LEVELS = ["l1d_bank", "l1d_cache"]
ITEM = re.compile(r"^(-?[\d.]+) ns .*?, (\S+) to (\S+)$")


def signoff_figures(paths):
    """{(level, mode, corner, check): (slack in ps, startpoint, endpoint)}, the worse of the
    paths to registers and to ports."""
    figures = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError("no sign-off report at %s" % path)
        with open(path) as text:
            report = json.load(text)
        level = next((name for name in LEVELS if report.get("top") == name or report.get("name", "").startswith(name)), None)
        if level is None:
            raise CheckError("%s is the report of no level" % path)
        for item in report.get("checks", {}).get("slack", {}).get("items", []):
            kind, _, place = item["name"].partition("/")
            if kind.replace("output_", "") not in CHECKS or place.count("/") != 1:
                continue
            mode, corner = place.split("/")
            found = ITEM.match(item["text"])
            if not found:
                raise CheckError("%s: cannot read the item %s: %s" % (path, item["name"], item["text"]))
            key = (level, mode, corner, kind.replace("output_", ""))
            slack = 1000.0 * float(found.group(1))
            if key not in figures or slack < figures[key][0]:
                figures[key] = (slack, found.group(2), found.group(3))
    needed = [(level, mode, corner, check) for level in LEVELS for mode in flat_sta.MODES
              for corner in CORNERS for check in CHECKS]
    missing = ["%s %s %s %s" % key for key in needed if key not in figures]
    if missing:
        raise CheckError("no sign-off figure for %s" % ", ".join(missing[:4]))
    return figures


def verdict(reading, figures, tolerance):
    bank, top = figures["l1d_bank"], figures["l1d_cache"]
    if abs(reading - min(bank[0], top[0])) <= tolerance:
        return "agrees"
    # a bank port's budget, which a flat reading replaces with the top's own logic
    at_bank_port = "/" not in bank[1] or "/" not in bank[2]
    if bank[0] < top[0] and at_bank_port and abs(reading - top[0]) <= tolerance:
        return "bank budget"
    return None


def compare(args):
    sessions = [(mode, corner) for mode in flat_sta.MODES for corner in CORNERS]
    readings = flat_sta.read_sessions(args.reports, sessions)
    figures = signoff_figures(args.signoff)
    for (mode, corner), report in readings.items():
        annotation = report["annotation"]
        if annotation["missing"] or annotation["partial"]:
            raise CheckError("the reading in %s %s has %d nets without parasitics and %d in part" % (
                mode, corner, annotation["missing"], annotation["partial"]))

    lines = [
        "Hand-off constraints of %s, each read flat at its own corner in the open sta with the hand-off" % args.revision,
        "netlists and parasitics",
        "",
        "%-6s %-6s %-6s %-26s %9s %9s %9s  %s" % (
            "mode", "corner", "check", "constraints", "hand-off", "l1d_bank", "l1d_cache", "verdict"),
    ]
    faults = []
    verdicts = []
    for mode, corner in sessions:
        for check in CHECKS:
            reading = readings[(mode, corner)][check]["wns"]
            level_figures = {level: figures[(level, mode, corner, check)] for level in LEVELS}
            found = verdict(reading, level_figures, args.tolerance)
            if found is None:
                found = "UNEXPLAINED"
                faults.append("%s %s %s: %.1f ps read, %.1f ps at the bank's sign-off and %.1f ps at the top's" % (
                    mode, corner, check, reading, level_figures["l1d_bank"][0], level_figures["l1d_cache"][0]))
            verdicts.append(found)
            lines.append("%-6s %-6s %-6s %-26s %9.1f %9.1f %9.1f  %s" % (
                mode, corner, check, "l1d_cache_%s_%s.sdc" % (mode, corner), reading,
                level_figures["l1d_bank"][0], level_figures["l1d_cache"][0], found))
    lines += [
        "",
        "Slacks are in ps. Sign-off timed each level alone, and a reading agrees where it is within",
        "%.0f ps of the lower of the two levels' figures." % args.tolerance,
    ]
    if "bank budget" in verdicts:
        lines += [
            "bank budget: the bank's figure is that of a path to or from one of its ports, timed against",
            "the bank's own port budget. Read flat, that path runs through the top's logic instead, and",
            "the reading agrees with the top's figure.",
        ]
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    for fault in faults:
        print("FAIL: %s" % fault)
    print("handoff_timing: %s, %s, %d of %d figures agree with sign-off within %.0f ps, %d at a bank's port budget" % (
        "FAIL" if faults else "PASS", args.revision, verdicts.count("agrees"), len(verdicts), args.tolerance,
        verdicts.count("bank budget")))
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)

    # the flat timing check's own session takes SS and FF alone, and the hand-off has TT as well
    one = commands.add_parser("read", help="read the flat design in one mode at one corner")
    one.add_argument("--mode", required=True, choices=flat_sta.MODES)
    one.add_argument("--corner", required=True, choices=CORNERS)
    one.add_argument("--sdc", required=True, help="the hand-off constraints of the mode and corner")
    one.add_argument("--report", required=True)
    one.add_argument("--top-netlist", required=True)
    one.add_argument("--bank-netlist", required=True)
    one.add_argument("--top-spef", required=True)
    one.add_argument("--bank-spef", required=True)
    one.add_argument("--work", required=True)
    one.add_argument("--tool", default="sta")
    one.add_argument("--timeout", type=int, default=3600)
    one.set_defaults(run=flat_sta.session)

    judge = commands.add_parser("compare", help="the readings beside sign-off's figures")
    judge.add_argument("--reports", nargs="+", required=True, help="the flat reading of every mode and corner")
    judge.add_argument("--signoff", nargs=2, required=True, help="each level's report.json from the sign-off run")
    judge.add_argument("--revision", required=True)
    judge.add_argument("--out", required=True)
    judge.add_argument("--tolerance", type=float, default=TOLERANCE_PS)
    judge.set_defaults(run=compare)

    args = parser.parse_args()
    try:
        return args.run(args)
    except CheckError as error:
        print("handoff_timing: FAIL, %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
