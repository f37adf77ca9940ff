#!/usr/bin/env python3
"""The clock-pin slew check, with every corner held to the limit, must fail on flat reports in
which one clock pin at the fast corner is over it."""

import argparse
import os
import re
import sys

import fault_harness

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "flat_sta.py")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs=4, help="the flat reports, func FF first")
    parser.add_argument("--limit", type=float, default=75.0)
    args = parser.parse_args()

    with open(args.reports[0]) as text:
        original = text.read()

    def fast_pin_over(text):
        """The slowest clock pin of the fast report 10 ps over the limit."""
        pins = list(re.finditer(r"^tree \S+ \S+ (\S+)$", text, flags=re.M))
        slowest = max(pins, key=lambda pin: float(pin.group(1)))
        return text[:slowest.start(1)] + "%.2f" % (args.limit + 10) + text[slowest.end(1):]

    def check(copy, work):
        reports = args.reports if copy is None else [copy] + args.reports[1:]
        return fault_harness.run_command([sys.executable, CHECK, "clock-slew"] + reports +
                                         ["--limit", str(args.limit), "--corners", "SS", "FF"])
    return fault_harness.run([(fast_pin_over, "FF, worst")], check, fault_harness.text_copy(original, "func_FF.rpt"),
                             prefix="FAIL:")


if __name__ == "__main__":
    sys.exit(main())
