#!/usr/bin/env python3
"""The scan shift simulation must fail on a bank netlist whose chain is cut or shortened."""

import argparse
import os
import re
import sys

import fault_harness

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "scan_shift.py")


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

    with open(args.bank_netlist) as netlist:
        original = netlist.read()

    def check(copy, work):
        netlist = os.path.abspath(args.bank_netlist) if copy is None else copy
        return fault_harness.run_command([sys.executable, CHECK, "--level", "l1d_bank", "--bank-netlist", netlist,
                                          "--work", work, "--jobs", str(args.jobs)])
    return fault_harness.run(FAULTS, check, fault_harness.text_copy(original, "faulty.v"))


if __name__ == "__main__":
    sys.exit(main())
