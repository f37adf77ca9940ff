#!/usr/bin/env python3
"""Area of the cells added for hold in each level's final netlist, against its cell area.

The layout flow's hold repair names every buffer or delay cell that it inserts hold<N>, and
the ECO names its own the same way. The cell area is that of every ASAP7 logic cell at the
level, taps, fillers, decaps, macros and hardened blocks aside, from the LEF sizes.
"""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
PLATFORM = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
CELL_LEFS = [os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour) for flavour in ("R", "L", "SL")]
# the specification's limit, per level
LIMIT_PERCENT = 10.0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("levels", nargs="*", metavar="LEVEL=NETLIST",
                        help="default: build/signoff/LEVEL/layout/final.v of l1d_bank and l1d_cache")
    parser.add_argument("--lef", nargs="+", default=CELL_LEFS)
    parser.add_argument("--pattern", default=r"(^|[/.])hold\d+$", help="instance names of the hold cells")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT)
    args = parser.parse_args()

    pattern = re.compile(args.pattern)
    faults = []
    shares = []
    try:
        sizes = netlist.lef_sizes(args.lef)
        for level, path in netlist.level_netlists(args.levels, os.path.join(ROOT, "build")):
            cell_area = 0.0
            hold_area = 0.0
            hold_cells = collections.Counter()
            for master, name, _ in netlist.logic_cells(path, level):
                if master not in sizes:
                    raise netlist.NetlistError("no LEF size for %s" % master)
                cell_area += sizes[master]
                if pattern.search(name):
                    hold_area += sizes[master]
                    hold_cells[master] += 1
            share = 100.0 * hold_area / cell_area
            shares.append((share, level))
            print("%s: %d hold cells (%s), %.1f of %.1f um2 of cells, %.2f%%" % (
                level, sum(hold_cells.values()), ", ".join("%s %d" % item for item in hold_cells.most_common(4)) or "none",
                hold_area, cell_area, share))
            if share >= args.limit:
                faults.append("%s has %.2f%% of its cell area in hold cells" % (level, share))
    except netlist.NetlistError as error:
        print("hold_buffers: FAIL, %s" % error)
        return 1

    for fault in faults:
        print("FAIL: %s" % fault)
    worst = max(shares)
    print("hold_buffers: %s, at most %.2f%% of cell area in hold cells (%s), limit under %.0f%% per level" % (
        "FAIL" if faults else "PASS", worst[0], worst[1], args.limit))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
