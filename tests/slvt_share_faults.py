#!/usr/bin/env python3
"""The SLVT count must fail on a netlist with SLVT cells put in, and on a netlist it cannot read."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "slvt_share.py")


def run_check(pairs):
    result = subprocess.run([sys.executable, CHECK] + pairs, capture_output=True, text=True)
    return result.returncode, result.stdout


def third_made_slvt(text):
    count = [0]

    def swap(found):
        count[0] += 1
        return found.group(1) + ("SL" if count[0] % 3 == 0 else found.group(2)) + " "
    return re.sub(r"^(\s*\w+_ASAP7_75t_)(R|L) ", swap, text, flags=re.M)


def statement_cut(text):
    return re.sub(r"^(\s*\w+_ASAP7_75t_\w+) \S+ \(", r"\1 (", text, count=1, flags=re.M)


# each fault with the words of the failure that it must cause
FAULTS = [
    (third_made_slvt, "FAIL: l1d_bank has 3"),
    (statement_cut, "cannot read the statement"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs=2, metavar="LEVEL=NETLIST", help="the bank's pair first")
    args = parser.parse_args()

    passed = failed = 0
    code, output = run_check(args.levels)
    if code != 0:
        print("the unchanged netlists fail the check:\n" + output)
        return 1
    level, _, path = args.levels[0].partition("=")
    with open(path) as netlist:
        original = netlist.read()
    with tempfile.TemporaryDirectory() as folder:
        copy = os.path.join(folder, "faulty.v")
        for fault, expected in FAULTS + [(None, "no netlist at")]:
            name = fault.__name__.replace("_", " ") if fault else "netlist missing"
            if fault:
                changed = fault(original)
                if changed == original:
                    print("%s: the fault could not be put in" % name)
                    failed += 1
                    continue
                with open(copy, "w") as out:
                    out.write(changed)
            elif os.path.exists(copy):
                os.remove(copy)
            code, output = run_check(["%s=%s" % (level, copy), args.levels[1]])
            if code == 1 and expected in output:
                print("%s: caught (%s)" % (name, [line for line in output.splitlines() if expected in line][0]))
                passed += 1
            else:
                print("%s: missed, exit %d:\n%s" % (name, code, output))
                failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
