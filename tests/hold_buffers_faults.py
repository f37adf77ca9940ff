#!/usr/bin/env python3
"""The hold-cell area check must fail on a netlist with hold buffers put in, on an unknown cell
and on cell sizes of zero, and with --before on a netlist with cells added by the ECO."""

import argparse
import os
import re
import sys

import fault_harness

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import hold_buffers  # noqa: E402

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "hold_buffers.py")


def wide_buffers(text, name):
    """Up to 1,500 wide buffers on the input nets of every fifth cell."""
    cells = re.findall(r"^\s*\w+_ASAP7_75t_\w+ \S+ \(\.A\(([^()]+)\)", text, flags=re.M)
    added = ["  BUFx24_ASAP7_75t_R %s%d (.A(%s), .Y());" % (name, 900000 + index, net) for index, net in enumerate(cells[::5][:1500])]
    at = text.index("endmodule")
    return text[:at] + "\n".join(added) + "\n" + text[at:]


def hold_buffers_added(netlist, lefs):
    """Wide buffers named as hold repair names its cells."""
    return wide_buffers(netlist, "hold"), lefs


def eco_buffers_added(netlist, lefs):
    """Wide buffers under names that the first revision lacks."""
    return wide_buffers(netlist, "eco_buffer_"), lefs


def unknown_cell(netlist, lefs):
    return re.sub(r"^(\s*)BUFx2_ASAP7_75t_R ", r"\1BUFx99_ASAP7_75t_R ", netlist, count=1, flags=re.M), lefs


def sizes_zero(netlist, lefs):
    return netlist, [re.sub(r"^(\s*)SIZE \S+ BY \S+ ;", r"\1SIZE 0 BY 0 ;", text, flags=re.M) for text in lefs]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs=2, metavar="LEVEL=NETLIST", help="the bank's pair first")
    parser.add_argument("--before", nargs=2, metavar="LEVEL=NETLIST", help="the first revision's netlists")
    args = parser.parse_args()

    # each fault with the words of the failure that it must cause
    faults = [
        (hold_buffers_added, "of its cell area in hold cells"),
        (unknown_cell, "no LEF size for BUFx99_ASAP7_75t_R"),
        (sizes_zero, "have no area in the LEF files"),
    ]
    if args.before:
        faults.append((eco_buffers_added, "of its cell area in hold cells and cells added by the ECO"))

    level, _, path = args.levels[0].partition("=")
    with open(path) as text:
        netlist = text.read()
    lefs = []
    for lef in hold_buffers.CELL_LEFS:
        with open(lef) as text:
            lefs.append(text.read())

    def put_in(fault, folder):
        changed_netlist, changed_lefs = fault(netlist, lefs)
        if (changed_netlist, changed_lefs) == (netlist, lefs):
            return None
        copy = os.path.join(folder, "faulty.v")
        with open(copy, "w") as out:
            out.write(changed_netlist)
        lef_copies = []
        for index, text in enumerate(changed_lefs):
            lef_copies.append(os.path.join(folder, "cells_%d.lef" % index))
            with open(lef_copies[-1], "w") as out:
                out.write(text)
        return copy, lef_copies

    def check(inputs, work):
        command = [sys.executable, CHECK]
        if inputs is None:
            command += args.levels
        else:
            command += ["%s=%s" % (level, inputs[0]), args.levels[1], "--lef"] + inputs[1]
        if args.before:
            command += ["--before"] + args.before
        return fault_harness.run_command(command)
    return fault_harness.run(faults, check, put_in)


if __name__ == "__main__":
    sys.exit(main())
