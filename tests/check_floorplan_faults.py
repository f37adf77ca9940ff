#!/usr/bin/env python3
"""Each fault put into a placed bank's DEF or settings must fail the floorplan check."""

import argparse
import os
import re
import sys

import fault_harness

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "check_floorplan.py")


def mirrored_way_turned_back(design, settings):
    return re.sub(r"(fakeram_256x128 \+ FIXED \( -?\d+ -?\d+ \)) FN", r"\1 N", design, count=1), settings


def clock_pin_on_north_edge(design, settings):
    top = re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( -?\d+ (-?\d+) \)", design).group(1)
    pattern = r"(- clk \+ NET clk .*?\+ LAYER \S+ \( -?\d+ -?\d+ \) \( -?\d+ (\d+) \)\s*\+ (?:PLACED|FIXED) \( -?\d+ )(-?\d+)"
    return re.sub(pattern, lambda m: m.group(1) + str(int(top) - int(m.group(2))), design, count=1, flags=re.S), settings


def chain_broken(design, settings):
    return re.sub(r" \( \S+ SI \)", "", design, count=1), settings


def flip_flop_without_scan(design, settings):
    return re.sub(r"(\n\s*- \S+ )SDFHx1_ASAP7_75t_([LR]) ", r"\1DFFHQNx1_ASAP7_75t_\2 ", design, count=1), settings


def seventh_routing_layer(design, settings):
    return design, re.sub(r"MAX_ROUTING_LAYER = M6", "MAX_ROUTING_LAYER = M7", settings)


def fifth_way_macro(design, settings):
    return re.sub(r"(\n(\s*)- u_way0\.u_ram (fakeram_256x128 \+ FIXED \( -?\d+ -?\d+ \) \S+ ;))",
                  r"\1\n\2- u_way4.u_ram \3", design, count=1), settings


def outline_stretched(design, settings):
    return re.sub(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                  lambda m: "DIEAREA ( %s %s ) ( %s %d )" % (m.group(1), m.group(2), m.group(3), int(m.group(4)) * 12 // 10),
                  design, count=1), settings


def outline_not_released(design, settings):
    return re.sub(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                  lambda m: "DIEAREA ( %s %s ) ( %d %s )" % (m.group(1), m.group(2), int(m.group(3)) - 54, m.group(4)),
                  design, count=1), settings


# each fault with the words of the failure that it must cause
FAULTS = [
    (mirrored_way_turned_back, "not mirrored pairs"),
    (clock_pin_on_north_edge, "pin clk is not on the south edge"),
    (chain_broken, "chain from scan_in"),
    (flip_flop_without_scan, "without scan"),
    (seventh_routing_layer, "MAX_ROUTING_LAYER is M7"),
    (fifth_way_macro, "utilization"),
    (outline_stretched, "has aspect"),
]
# A grade's bank keeps the released outline, whose utilization follows from its cells, and takes
# its routing layers from the first grade's settings.
GRADE_FAULTS = [fault for fault in FAULTS if fault[0] not in (seventh_routing_layer, fifth_way_macro)] + [
    (fifth_way_macro, "data macros, not 4"),
    (outline_not_released, "is not the released"),
]


def write_inputs(folder, design, settings):
    def_file = os.path.join(folder, "bank.def")
    config = os.path.join(folder, "config.mk")
    with open(def_file, "w") as out:
        out.write(design)
    with open(config, "w") as out:
        out.write(settings)
    return def_file, config


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level", default="l1d_bank", choices=["l1d_bank", "l1d_bank_1066"])
    args = parser.parse_args()

    design = open(args.def_file).read()
    settings = open(args.config).read()

    def put_in(fault, folder):
        changed = fault(design, settings)
        if changed == (design, settings):
            return None
        return write_inputs(folder, *changed)

    def check(inputs, work):
        if inputs is None:
            os.makedirs(work)
            inputs = write_inputs(work, design, settings)
        def_file, config = inputs
        return fault_harness.run_command([sys.executable, CHECK, "--level", args.level, "--def", def_file,
                                          "--config", config, "--lef"] + args.lef)
    return fault_harness.run(FAULTS if args.level == "l1d_bank" else GRADE_FAULTS, check, put_in, prefix="FAIL:")


if __name__ == "__main__":
    sys.exit(main())
