#!/usr/bin/env python3
"""The four-state reset check must fail on a copy of the RTL in which a control output is
reset to an unknown value, and on a missing source."""

import os
import re
import shutil
import sys

import fault_harness

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
CHECK = os.path.join(ROOT, "tools", "reset_x.py")


def evict_valid_reset_unknown(folder):
    path = os.path.join(folder, "rtl", "l1d_fill_ctrl.sv")
    with open(path) as source:
        text = source.read()
    changed = re.sub(r"(\bevict_valid\s*<=\s*)1'b0;", r"\g<1>1'bx;", text, count=1)
    with open(path, "w") as out:
        out.write(changed)
    return changed != text


def source_missing(folder):
    os.remove(os.path.join(folder, "rtl", "l1d_return.sv"))
    return True


# each fault with the words of the failure that it must cause
FAULTS = [
    (evict_valid_reset_unknown, "unknown evict_valid"),
    (source_missing, "no file"),
]


def rtl_copy(fault, folder):
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(folder, "rtl"))
    return folder if fault(folder) else None


def check(rtl, work):
    return fault_harness.run_command([sys.executable, CHECK, "--rtl", rtl or ROOT, "--work", work])


def main():
    return fault_harness.run(FAULTS, check, rtl_copy)


if __name__ == "__main__":
    sys.exit(main())
