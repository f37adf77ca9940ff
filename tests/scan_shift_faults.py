#!/usr/bin/env python3
"""The scan shift simulation must fail on a bank netlist whose chain is cut or shortened."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "scan_shift.py")


def run_check(netlist, work, jobs):
    command = [sys.executable, CHECK, "--level", "l1d_bank", "--bank-netlist", netlist, "--work", work, "--jobs", str(jobs)]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout


def scan_inputs(text):
    return list(re.finditer(r"\.SI\(([^()]+)\)", text))


def chain_tied_low(text):
    """The middle flip-flop of the chain takes its scan input from a constant."""
    inputs = scan_inputs(text)
    middle = inputs[len(inputs) // 2]
    return text[:middle.start()] + ".SI(1'b0)" + text[middle.end():]


def flip_flop_skipped(text):
    """A flip-flop whose scan input comes from another's output, through buffers and inverters
    only, takes that other's scan input instead, so that the chain still shifts, one flip-flop
    short."""
    buffered = dict((output, source) for source, output in
                    re.findall(r"(?:BUF|HB|INV)\w*\s+\S+\s+\(\.A\(([^()]*)\),\s*\.Y\(([^()]*)\)\);", text))
    flops = [dict(re.findall(r"\.(\w+)\(([^()]*)\)", body)) for body in re.findall(r"SDFH\w*\s+\S+\s+\(([^;]*)\);", text)]
    by_output = {flop.get("QN"): flop for flop in flops}
    for flop in flops:
        net = flop.get("SI")
        while net in buffered and net not in by_output:
            net = buffered[net]
        before = by_output.get(net)
        if before and before is not flop:
            return text.replace(".SI(%s))" % flop["SI"], ".SI(%s))" % before["SI"], 1)
    return text


# each fault with the words of the failure that it must cause
FAULTS = [
    (chain_tied_low, "does not come out of scan_out[0]"),
    (flip_flop_skipped, "the chains hold 2"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bank-netlist", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    passed = failed = 0
    with open(args.bank_netlist) as netlist:
        original = netlist.read()
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_check(os.path.abspath(args.bank_netlist), os.path.join(folder, "unchanged"), args.jobs)
        if code != 0:
            print("the unchanged bank fails the check:\n" + output)
            return 1
        for fault, expected in FAULTS:
            name = fault.__name__.replace("_", " ")
            changed = fault(original)
            if changed == original:
                print("%s: the fault could not be put in" % name)
                failed += 1
                continue
            copy = os.path.join(folder, "faulty.v")
            with open(copy, "w") as out:
                out.write(changed)
            code, output = run_check(copy, os.path.join(folder, name.replace(" ", "_")), args.jobs)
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
