#!/usr/bin/env python3
"""The spare-group check must fail on a bank DEF that has lost a group, a spare inverter of drive 1,
a group without its XOR2, and on a DEF it cannot read."""

import argparse
import os
import re
import sys

import fault_harness

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import spare_groups  # noqa: E402

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "spare_groups.py")


def without(text, names):
    """The DEF without the named components, with its component count mended."""
    pattern = r"^[ \t]*- (%s) \S+ [^;]*;\n" % "|".join(re.escape(name) for name in names)
    kept, removed = re.subn(pattern, "", text, flags=re.M)
    count = re.search(r"^COMPONENTS (\d+) ;", text, flags=re.M)
    return kept.replace(count.group(0), "COMPONENTS %d ;" % (int(count.group(1)) - removed), 1)


def loneliest_group(path):
    """The cells of the group whose loss leaves a register or port buffer farthest from the other
    groups, and that distance."""
    components, buffers = spare_groups.read_layout(path, spare_groups.read_lefs(spare_groups.LEFS))
    groups = spare_groups.check_groups("", components, [])
    boxes = spare_groups.group_boxes(components, groups)
    if len(boxes) < 2:
        return [], 0.0
    left = {}
    for name in spare_groups.registers(components) | buffers:
        point = spare_groups.centre(components[name][1])
        (_, nearest), (second, _) = sorted((spare_groups.distance(point, box), group) for group, box in boxes.items())[:2]
        left[nearest] = max(left.get(nearest, 0.0), second)
    group = max(left, key=left.get)
    return list(groups[group].values()), left[group]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs=2, metavar="LEVEL=DEF", help="the bank's pair first")
    args = parser.parse_args()

    level, _, path = args.levels[0].partition("=")
    with open(path) as text:
        original = text.read()
    lonely, gap = loneliest_group(path)
    xor = re.search(r"^\s*- (spare_g\d+_xor0) ", original, flags=re.M)

    def group_removed(text):
        return without(text, lonely) if gap > spare_groups.REACH else text

    def inverter_weakened(text):
        return re.sub(r"^(\s*- spare_g\d+_inv\d+ )INVx2_", r"\1INVx1_", text, count=1, flags=re.M)

    def xor_missing(text):
        return without(text, [xor.group(1)]) if xor else text

    def def_missing(text):
        return None

    # each fault with the words of the failure that it must cause
    faults = [
        (group_removed, "over %.0f um from a spare group" % spare_groups.REACH),
        (inverter_weakened, "is INVx1_ASAP7_75t_"),
        (xor_missing, "lacks xor0"),
        (def_missing, "no DEF at"),
    ]

    def check(copy, work):
        pairs = args.levels if copy is None else ["%s=%s" % (level, copy), args.levels[1]]
        return fault_harness.run_command([sys.executable, CHECK] + pairs)
    return fault_harness.run(faults, check, fault_harness.text_copy(original, "faulty.def"))


if __name__ == "__main__":
    sys.exit(main())
