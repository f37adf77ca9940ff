#!/usr/bin/env python3
"""The signal pins of a released level: written from its routed DEF as a list of shapes, from which
a later layout of the level places every pin as the release has it, and checked against a later
layout's DEF."""

import argparse
import re
import sys

PIN = re.compile(r"^\s*- (\S+) \+ NET .*?\+ USE (\S+).*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                 r"\s*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.S | re.M)


def read_def(path):
    """{pin: (layer, x1, y1, x2, y2)} of the signal pins' shapes on the die, in database units."""
    text = open(path).read()
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit("released_pins: %s has no PINS section" % path)
    pins = {}
    for statement in section.group(1).split(";"):
        found = PIN.search(statement + ";")
        if not found or found.group(2) != "SIGNAL":
            continue
        name, _, layer, x1, y1, x2, y2, x, y, orient = found.groups()
        if orient != "N":
            sys.exit("released_pins: pin %s stands %s, and only N is read" % (name, orient))
        x1, y1, x2, y2, x, y = (int(value) for value in (x1, y1, x2, y2, x, y))
        pins[name.replace("\\", "")] = (layer, x + x1, y + y1, x + x2, y + y2)
    if not pins:
        sys.exit("released_pins: %s has no signal pins" % path)
    return pins


def write(args):
    pins = read_def(args.def_file)
    with open(args.out, "w") as out:
        out.write("# the released signal pins of %s as name, layer and shape in database units, written by\n"
                  "# scripts/released_pins.py from its routed DEF\n" % args.level)
        for name in sorted(pins):
            out.write("%s %s %d %d %d %d\n" % ((name,) + pins[name]))
    print("released_pins: %d pins of %s written to %s" % (len(pins), args.level, args.out))
    return 0


def check(args):
    released = {}
    for line in open(args.pins):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 6:
            print("released_pins: FAIL, %s has a line that cannot be read: %s" % (args.pins, line.strip()))
            return 1
        released[words[0]] = (words[1],) + tuple(int(value) for value in words[2:])
    if not released:
        print("released_pins: FAIL, no pins in %s" % args.pins)
        return 1
    placed = read_def(args.def_file)
    faults = []
    for name in sorted(set(released) | set(placed)):
        if name not in placed:
            faults.append("%s is released but not in the layout" % name)
        elif name not in released:
            faults.append("%s is in the layout but not released" % name)
        elif placed[name] != released[name]:
            faults.append("%s is %s, released as %s" % (name, placed[name], released[name]))
    for fault in faults[:10]:
        print("FAIL: %s" % fault)
    print("released_pins: %s, %d of %d pins as the release has them" % (
        "FAIL" if faults else "PASS", len(released) - len(faults), len(released)))
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("write", help="the pin shapes of a released layout")
    one.add_argument("--level", required=True)
    one.add_argument("--def", dest="def_file", required=True)
    one.add_argument("--out", required=True)
    one.set_defaults(run=write)
    one = commands.add_parser("check", help="a layout's signal pins against the released ones")
    one.add_argument("--def", dest="def_file", required=True)
    one.add_argument("--pins", required=True)
    one.set_defaults(run=check)
    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
