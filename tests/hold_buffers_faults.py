#!/usr/bin/env python3
"""The hold-cell area check must fail on a netlist with hold buffers put in, and on an
unknown cell."""

import os
import re
import sys

import fault_harness

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "hold_buffers.py")


def hold_buffers_added(text):
    """Up to 1,500 wide buffers, named as hold repair names its cells, on the input nets of
    every fifth cell."""
    cells = re.findall(r"^\s*\w+_ASAP7_75t_\w+ \S+ \(\.A\(([^()]+)\)", text, flags=re.M)
    added = ["  BUFx24_ASAP7_75t_R hold%d (.A(%s), .Y());" % (900000 + index, net) for index, net in enumerate(cells[::5][:1500])]
    at = text.index("endmodule")
    return text[:at] + "\n".join(added) + "\n" + text[at:]


def unknown_cell(text):
    return re.sub(r"^(\s*)BUFx2_ASAP7_75t_R ", r"\1BUFx99_ASAP7_75t_R ", text, count=1, flags=re.M)


# each fault with the words of the failure that it must cause
FAULTS = [
    (hold_buffers_added, "of its cell area in hold cells"),
    (unknown_cell, "no LEF size for BUFx99_ASAP7_75t_R"),
]


def main():
    return fault_harness.run_on_levels(FAULTS, CHECK, __doc__)


if __name__ == "__main__":
    sys.exit(main())
