#!/usr/bin/env python3
"""The four-state reset check must fail on a copy of the RTL in which a control output is
reset to an unknown value, and on a missing source."""

import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
CHECK = os.path.join(ROOT, "tools", "reset_x.py")


def run_check(rtl, work):
    result = subprocess.run([sys.executable, CHECK, "--rtl", rtl, "--work", work], capture_output=True, text=True)
    return result.returncode, result.stdout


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


def main():
    passed = failed = 0
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_check(ROOT, os.path.join(folder, "unchanged"))
        if code != 0:
            print("the unchanged RTL fails the check:\n" + output)
            return 1
        for fault, expected in FAULTS:
            name = fault.__name__.replace("_", " ")
            copy = os.path.join(folder, name.replace(" ", "_"))
            shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(copy, "rtl"))
            if not fault(copy):
                print("%s: the fault could not be put in" % name)
                failed += 1
                continue
            code, output = run_check(copy, os.path.join(copy, "work"))
            caught = [line for line in output.splitlines() if expected in line]
            if code == 1 and caught:
                print("%s: caught (%s)" % (name, caught[0]))
                passed += 1
            else:
                print("%s: missed, exit %d:\n%s" % (name, code, output))
                failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
