#!/usr/bin/env python3
"""The spare-group check must fail on a bank DEF that has lost a group, a spare inverter of drive 1,
a group without its XOR2, spare cells with a floating input, a connected output or an input off
the ties, a used flip-flop with its clock still tied, a list of used cells that differs from the
layout, and on a DEF it cannot read. A spare that is used and listed must pass."""

import argparse
import os
import re
import sys
import tempfile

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
    components, buffers, _ = spare_groups.read_layout(path, spare_groups.read_lefs(spare_groups.LEFS))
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


def signal_nets(text, count):
    """Names of the first signal nets of the DEF that join two or more cells and no spare or port."""
    nets = []
    body = text[text.index("\nNETS "):]
    for found in re.finditer(r"^\s*- (\S+)([^+;]*)\+ USE SIGNAL", body, flags=re.M):
        if "spare_g" in found.group(2) or "( PIN " in found.group(2) or found.group(2).count("(") < 2:
            continue
        nets.append(found.group(1))
        if len(nets) == count:
            break
    return nets


def unhooked(text, cell, pin):
    return text.replace(" ( %s %s )" % (cell, pin), "", 1)


def hooked(text, net, cell, pin):
    """The DEF with the cell's pin added to the net, which is looked up in the NETS section alone
    because a cell and a net can share a name."""
    start = text.index("\nNETS ")
    found = re.compile(r"^\s*- %s(?= )" % re.escape(net), flags=re.M).search(text, start)
    return text[:found.end()] + " ( %s %s )" % (cell, pin) + text[found.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs=2, metavar="LEVEL=DEF", help="the bank's pair first")
    args = parser.parse_args()

    level, _, path = args.levels[0].partition("=")
    with open(path) as text:
        original = text.read()
    lonely, gap = loneliest_group(path)
    xor = re.search(r"^\s*- (spare_g\d+_xor0) ", original, flags=re.M)
    group = re.search(r"^\s*- (spare_g\d+)_tiehi ", original, flags=re.M).group(1)
    first, second = signal_nets(original, 2)

    def cell(role):
        return "%s_%s" % (group, role)

    def rewired(text, role, input_pin, output_pin=None):
        text = hooked(unhooked(text, cell(role), input_pin), first, cell(role), input_pin)
        return hooked(text, second, cell(role), output_pin) if output_pin else text

    def group_removed(text):
        return without(text, lonely) if gap > spare_groups.REACH else text

    def inverter_weakened(text):
        return re.sub(r"^(\s*- spare_g\d+_inv\d+ )INVx2_", r"\1INVx1_", text, count=1, flags=re.M)

    def xor_missing(text):
        return without(text, [xor.group(1)]) if xor else text

    def def_missing(text):
        return None

    def input_floating(text):
        return unhooked(text, cell("nand0"), "B")

    def output_connected(text):
        return hooked(text, first, cell("inv0"), "Y")

    def input_off_ties(text):
        return rewired(text, "nor0", "A")

    def use_unlisted(text):
        return rewired(text, "inv1", "A", "Y")

    def unused_listed(text):
        return text

    def flop_unclocked(text):
        return rewired(text, "dff0", "D", "QN")

    def use_listed(text):
        return rewired(text, "nand1", "A", "Y")

    # each fault with the words of the failure that it must cause
    faults = [
        (group_removed, "over %.0f um from a spare group" % spare_groups.REACH),
        (inverter_weakened, "is INVx1_ASAP7_75t_"),
        (xor_missing, "lacks xor0"),
        (def_missing, "no DEF at"),
        (input_floating, "%s: %s input B has no net" % (level, cell("nand0"))),
        (output_connected, "%s: %s output Y drives the net %s, with" % (level, cell("inv0"), first)),
        (input_off_ties, "%s: %s input A is on the net %s, off its group's tie nets" % (level, cell("nor0"), first)),
        (use_unlisted, "%s: %s is used but not listed" % (level, cell("inv1"))),
        (unused_listed, "%s: %s is listed in" % (level, cell("buf0"))),
        (flop_unclocked, "%s: %s is used with its clock pin CLK on the tie net" % (level, cell("dff0"))),
    ]
    listed = {unused_listed: [cell("buf0")], flop_unclocked: [cell("dff0")], use_listed: [cell("nand1")]}

    def put_in(fault, folder):
        changed = fault(original)
        copy = os.path.join(folder, "faulty.def")
        # a fault in the list alone runs on the unchanged DEF
        if changed == original:
            if fault not in listed:
                return None
            copy = path
        elif changed is not None:
            with open(copy, "w") as out:
                out.write(changed)
        return copy, used_list(folder, listed.get(fault, []))

    def used_list(folder, names):
        used = os.path.join(folder, "used.txt")
        with open(used, "w") as out:
            out.write("# used spare cells\n" + "".join("%s %s\n" % (level, name) for name in names))
        return used

    def check(inputs, work):
        if inputs is None:
            os.makedirs(work)
            inputs = path, used_list(work, [])
        copy, used = inputs
        command = [sys.executable, CHECK, "--used", used, "%s=%s" % (level, copy), args.levels[1]]
        return fault_harness.run_command(command)

    # a used and listed spare must pass and be reported
    with tempfile.TemporaryDirectory() as folder:
        code, output = check(put_in(use_listed, folder), None)
    reported = "%s: used %s (group" % (level, cell("nand1"))
    if code != 0 or reported not in output:
        print("use listed: not passed, exit %d:\n%s" % (code, output))
        return 1
    print("use listed: passed (%s)" % next(line for line in output.splitlines() if reported in line))

    return fault_harness.run(faults, check, put_in)


if __name__ == "__main__":
    sys.exit(main())
