#!/usr/bin/env python3
"""The hold-cell area check must fail on a netlist with hold buffers put in, and on an
unknown cell."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "hold_buffers.py")


def run_check(pairs):
    result = subprocess.run([sys.executable, CHECK] + pairs, capture_output=True, text=True)
    return result.returncode, result.stdout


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
        for fault, expected in FAULTS:
            name = fault.__name__.replace("_", " ")
            changed = fault(original)
            if changed == original:
                print("%s: the fault could not be put in" % name)
                failed += 1
                continue
            with open(copy, "w") as out:
                out.write(changed)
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
