#!/usr/bin/env python3
"""The comparison of the hand-off readings with sign-off must fail where a reading moves by more
than its tolerance, where a bank's port budget no longer explains a difference, where a corner's
reading is missing, and on a reading that ends early."""

import argparse
import os
import re
import sys

import fault_harness

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "handoff_timing.py")
NAMES = ["func_SS", "func_TT", "func_FF", "shift_SS", "shift_TT", "shift_FF"]


def slack_lowered(text, check, amount):
    return re.sub(r"^(%s wns_ps )(-?[\d.]+)" % check, lambda m: "%s%.2f" % (m.group(1), float(m.group(2)) - amount),
                  text, count=1, flags=re.M)


def slow_setup_lowered(reports):
    """The slow corner's setup slack in func mode 10 ps lower."""
    return dict(reports, func_SS=slack_lowered(reports["func_SS"], "setup", 10))


def fast_hold_lowered(reports):
    """The fast corner's hold slack in shift mode 10 ps lower."""
    return dict(reports, shift_FF=slack_lowered(reports["shift_FF"], "hold", 10))


def fast_setup_lowered(reports):
    """The fast corner's setup slack in func mode 10 ps lower, away from both levels' figures
    where the bank's is that of a port path."""
    return dict(reports, func_FF=slack_lowered(reports["func_FF"], "setup", 10))


def typical_reading_left_out(reports):
    return dict(reports, shift_TT=None)


def reading_cut(reports):
    return dict(reports, shift_SS="\n".join(reports["shift_SS"].splitlines()[:-1]) + "\n")


# each fault with the words of the failure that it must cause
FAULTS = [
    (slow_setup_lowered, "FAIL: func SS setup"),
    (fast_hold_lowered, "FAIL: shift FF hold"),
    (fast_setup_lowered, "FAIL: func FF setup"),
    (typical_reading_left_out, "no report for shift TT"),
    (reading_cut, "ends early"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", nargs=len(NAMES), required=True, help=" ".join(NAMES))
    parser.add_argument("--signoff", nargs=2, required=True)
    args = parser.parse_args()

    reports = {}
    for name, path in zip(NAMES, args.reports):
        with open(path) as text:
            reports[name] = text.read()

    def put_in(fault, folder):
        changed = fault(reports)
        if changed == reports:
            return None
        paths = []
        for name in NAMES:
            if changed[name] is None:
                continue
            paths.append(os.path.join(folder, name + ".rpt"))
            with open(paths[-1], "w") as out:
                out.write(changed[name])
        return paths

    def check(paths, work):
        os.makedirs(work, exist_ok=True)
        command = [sys.executable, CHECK, "compare", "--revision", "test", "--out", os.path.join(work, "timing.txt")]
        command += ["--reports"] + (paths or args.reports) + ["--signoff"] + args.signoff
        return fault_harness.run_command(command)
    return fault_harness.run(FAULTS, check, put_in)


if __name__ == "__main__":
    sys.exit(main())
