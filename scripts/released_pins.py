#!/usr/bin/env python3
"""The signal pins of a released level: written from its routed DEF as the layout flow's pin
commands, so that a later layout of the level places every pin where the release has it, and
checked against a later layout's DEF."""

import argparse
import re
import sys

PIN = re.compile(r"^\s*- (\S+) \+ NET .*?\+ USE (\S+).*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                 r"\s*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.S | re.M)
COMMAND = re.compile(r"^place_pin -pin_name (\S+) -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}", re.M)


def read_def(path):
    """{pin: (layer, centre x, centre y, width, height)} of the signal pins, in um."""
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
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
        pins[name.replace("\\", "")] = (layer, (x + (x1 + x2) / 2) / dbu, (y + (y1 + y2) / 2) / dbu,
                                        (x2 - x1) / dbu, (y2 - y1) / dbu)
    if not pins:
        sys.exit("released_pins: %s has no signal pins" % path)
    return pins


def write(args):
    pins = read_def(args.def_file)
    with open(args.out, "w") as out:
        out.write("# the released signal pins of %s, written by scripts/released_pins.py from its routed DEF\n" % args.level)
        for name in sorted(pins):
            layer, x, y, width, height = pins[name]
            out.write("place_pin -pin_name %s -layer %s -location {%.4f %.4f} -pin_size {%.4f %.4f}\n" % (
                name, layer, x, y, width, height))
    print("released_pins: %d pins of %s written to %s" % (len(pins), args.level, args.out))
    return 0


def check(args):
    released = {}
    for name, layer, x, y, width, height in COMMAND.findall(open(args.pins).read()):
        released[name] = (layer, float(x), float(y), float(width), float(height))
    if not released:
        print("released_pins: FAIL, no pin commands in %s" % args.pins)
        return 1
    placed = read_def(args.def_file)
    faults = []
    for name in sorted(set(released) | set(placed)):
        if name not in placed:
            faults.append("%s is released but not in the layout" % name)
        elif name not in released:
            faults.append("%s is in the layout but not released" % name)
        elif placed[name][0] != released[name][0] or any(abs(a - b) > 0.0005 for a, b in zip(placed[name][1:], released[name][1:])):
            faults.append("%s is at %s, released at %s" % (name, placed[name], released[name]))
    for fault in faults[:10]:
        print("FAIL: %s" % fault)
    print("released_pins: %s, %d of %d pins where the release has them" % (
        "FAIL" if faults else "PASS", len(released) - len(faults), len(released)))
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("write", help="the pin commands of a released layout")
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
