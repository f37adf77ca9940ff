#!/usr/bin/env python3
"""The SLVT count must fail on a netlist with SLVT cells put in, and on a netlist it cannot read."""

import os
import re
import sys

import fault_harness

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "slvt_share.py")


def third_made_slvt(text):
    count = [0]

    def swap(found):
        count[0] += 1
        return found.group(1) + ("SL" if count[0] % 3 == 0 else found.group(2)) + " "
    return re.sub(r"^(\s*\w+_ASAP7_75t_)(R|L) ", swap, text, flags=re.M)


def statement_cut(text):
    return re.sub(r"^(\s*\w+_ASAP7_75t_\w+) \S+ \(", r"\1 (", text, count=1, flags=re.M)


def netlist_missing(text):
    return None


# each fault with the words of the failure that it must cause
FAULTS = [
    (third_made_slvt, "FAIL: l1d_bank has 3"),
    (statement_cut, "cannot read the statement"),
    (netlist_missing, "no netlist at"),
]


def main():
    return fault_harness.run_on_levels(FAULTS, CHECK, __doc__)


if __name__ == "__main__":
    sys.exit(main())
