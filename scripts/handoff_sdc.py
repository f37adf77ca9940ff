#!/usr/bin/env python3
"""Write the top's constraints in one mode at one corner as a self-contained SDC for the hand-off.

The constraints take their port budgets from the mean clock arrival at the registers, through
the procedures of the sign-off command's support file. Here they are read once on the final
database and parasitics at the corner, and each port delay that counts from a reference pin is
given instead from the clock edge at the port, with the reference pin's clock arrival at that
corner added to an input delay and taken off an output delay (late arrival for -max, early for
-min). The tree is faster at the fast corner, so each corner gets a file of its own.
"""

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat_sta  # noqa: E402
from flat_sta import CheckError, need_file  # noqa: E402

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
DERATE = re.compile(r"^set_timing_derate (.*?) \[get_cells \{([^}]+)\}\]$")
CORNERS = ["SS", "TT", "FF"]
PORT_DELAY = re.compile(r"^(set_(input|output)_delay) (-?[\d.]+) (.*?) -reference_pin \[get_pins \{([^}]+)\}\] (.*)$")


def project_path(path):
    path = os.path.abspath(path)
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path


def read_session(path):
    """The clock arrivals at the reference pins, and the master of each named cell."""
    if not os.path.isfile(path):
        raise CheckError("no reference arrivals at %s" % path)
    with open(path) as text:
        lines = text.read().splitlines()
    if not lines or lines[-1] != "end":
        raise CheckError("%s ends early" % path)
    references = {}
    cells = {}
    for line in lines[:-1]:
        words = line.split()
        if words[0] == "unit" and len(words) == 2:
            # the kit's libraries give times in ps, and so do the constraints
            if abs(float(words[1]) - 1e-12) > 1e-15:
                raise CheckError("the session's time unit is %s s, not 1 ps" % words[1])
        elif words[0] == "reference" and len(words) == 6 and words[2] == "late" and words[4] == "early":
            references[words[1]] = {"max": float(words[3]), "min": float(words[5])}
        elif words[0] == "cell" and len(words) == 6 and words[2] == "master" and words[4] == "instances":
            cells[words[1]] = (words[3], int(words[5]))
        else:
            raise CheckError("%s: cannot read '%s'" % (path, line[:120]))
    return references, cells


def joined_lines(text):
    """write_sdc breaks long commands over lines ending in a backslash."""
    return re.sub(r"\\\n\s*", " ", text).splitlines()


def derates_on_masters(lines, cells):
    """A derate that stands on every instance of a master is given on the master, so that it
    reaches the banks' instances too when the netlists are read flat."""
    groups = {}
    for number, line in enumerate(lines):
        found = DERATE.match(line)
        if found and found.group(2) in cells:
            master, _ = cells[found.group(2)]
            groups.setdefault((found.group(1), master), []).append((number, found.group(2)))
    replaced = {}
    for (options, master), members in groups.items():
        names = {name for _, name in members}
        if len(names) == cells[members[0][1]][1]:
            replaced[members[0][0]] = "set_timing_derate %s [get_lib_cells {*/%s}]" % (options, master)
            replaced.update((number, None) for number, _ in members[1:])
    return [replaced.get(number, line) for number, line in enumerate(lines) if replaced.get(number, line) is not None]


def resolve(effective, references, cells):
    lines = []
    resolved = 0
    for line in joined_lines(effective):
        if not line.strip() or line.startswith("#"):
            continue
        found = PORT_DELAY.match(line)
        if found:
            command, direction, value, options, pin, ports = found.groups()
            side = re.search(r"(?:^| )-(min|max)(?: |$)", options)
            if not side:
                raise CheckError("a port delay with a reference pin names neither -min nor -max: %s" % line[:160])
            if pin not in references:
                raise CheckError("no arrival for the reference pin %s" % pin)
            arrival = references[pin][side.group(1)]
            delay = float(value) + arrival if direction == "input" else float(value) - arrival
            line = "%s %.3f %s %s" % (command, delay, options, ports)
            resolved += 1
        elif "-reference_pin" in line:
            raise CheckError("a command with a reference pin cannot be read: %s" % line[:160])
        lines.append(line)
    if not resolved:
        raise CheckError("no port delay with a reference pin in the constraints")
    lines = derates_on_masters(lines, cells)
    for line in lines:
        if re.match(r"\s*(source|at_mean_arrival|mean_clock_arrival)\b", line):
            raise CheckError("the written constraints still call %s" % line.split()[0])
    return lines, resolved


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--mode", required=True, choices=flat_sta.MODES)
    parser.add_argument("--odb", required=True, help="the top's final database, as sign-off exported it")
    parser.add_argument("--spef", required=True, help="the top's parasitics at the corner")
    parser.add_argument("--corner", required=True, choices=CORNERS, help="the corner whose clock arrivals are written")
    parser.add_argument("--sdc", required=True, help="the top's constraints")
    parser.add_argument("--bank-lib", required=True, help="the bank's timing view at the corner")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tool", default="openroad")
    parser.add_argument("--work", default=None, help="default: build/checks/handoff_sdc")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    try:
        work = os.path.abspath(args.work or os.path.join(ROOT, "build", "checks", "handoff_sdc"))
        os.makedirs(work, exist_ok=True)
        stem = os.path.join(work, os.path.splitext(os.path.basename(args.out))[0])
        for old in (stem + ".effective.sdc", stem + ".references"):
            if os.path.exists(old):
                os.remove(old)
        libraries = flat_sta.libraries(args.corner, os.path.join(work, "liberty"))
        libraries.append(os.path.abspath(need_file(args.bank_lib, "bank view")))
        environment = dict(os.environ)
        environment.update({
            "HANDOFF_LIBS": " ".join(libraries),
            "HANDOFF_ODB": os.path.abspath(need_file(args.odb, "final database")),
            "HANDOFF_SPEF": os.path.abspath(need_file(args.spef, "parasitics")),
            "HANDOFF_SDC": os.path.abspath(need_file(args.sdc, "constraints")),
            "HANDOFF_MODE": args.mode,
            "HANDOFF_EFFECTIVE": stem + ".effective.sdc",
            "HANDOFF_REFERENCES": stem + ".references",
        })
        command = [args.tool, "-no_splash", "-no_init", "-threads", "1", "-exit",
                   os.path.join(ROOT, "scripts", "handoff_sdc.tcl")]
        started = time.time()
        code = flat_sta.run_tool(command, environment, stem + ".log", args.timeout, work)
        if code != 0:
            raise CheckError("%s ended with code %d (log %s.log)" % (args.tool, code, stem))
        references, cells = read_session(stem + ".references")
        with open(need_file(stem + ".effective.sdc", "written constraints")) as text:
            lines, resolved = resolve(text.read(), references, cells)
    except CheckError as error:
        print("handoff_sdc: FAIL, %s" % error)
        return 1

    header = [
        "# Generated by scripts/handoff_sdc.py from %s in %s mode; do not edit." % (project_path(args.sdc), args.mode),
        "# Read on %s with %s at %s." % (project_path(args.odb), project_path(args.spef), args.corner),
        "# Times are in ps and capacitances in fF, the units of the kit's libraries. Every port delay",
        "# counts from the clock edge at the clock port and holds the clock's arrival at %s at a" % args.corner,
        "# register near the mean of the built tree, so the file serves timing at %s alone:" % args.corner,
    ]
    for pin, arrival in sorted(references.items()):
        header.append("#   %s, %.3f ps late and %.3f ps early" % (pin, arrival["max"], arrival["min"]))
    header.append("# A derate on every instance of a RAM is given on its library cell, so that the banks'")
    header.append("# RAMs take it too where the netlists are read flat.")
    partial = args.out + ".partial"
    with open(partial, "w") as out:
        out.write("\n".join(header + lines) + "\n")
    os.replace(partial, args.out)
    print("handoff_sdc: %s, %s mode at %s, %d port delays resolved from %d reference pins in %.0f s" % (
        args.out, args.mode, args.corner, resolved, len(references), time.time() - started))
    return 0


if __name__ == "__main__":
    sys.exit(main())
