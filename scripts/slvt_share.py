#!/usr/bin/env python3
"""Share of SLVT cells in each level's final netlist.

Every instance of an ASAP7 logic cell is counted (names ending _ASAP7_75t_R, _L, _SL or _SRAM),
clock-tree, repair and scan cells included. Taps, fillers and decaps, macros and hardened
blocks are not counted. SLVT cells are those of flavour _SL.
"""

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
# the specification's limit, per level
LIMIT_PERCENT = 25.0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("levels", nargs="*", metavar="LEVEL=NETLIST",
                        help="default: build/signoff/LEVEL/layout/final.v of l1d_bank and l1d_cache")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT)
    args = parser.parse_args()

    faults = []
    shares = []
    try:
        for level, path in netlist.level_netlists(args.levels, os.path.join(ROOT, "build")):
            flavours = collections.Counter(kind for _, _, kind in netlist.logic_cells(path, level))
            total = sum(flavours.values())
            share = 100.0 * flavours["SL"] / total
            shares.append((share, level))
            print("%s: %d standard cells, %s, SLVT %.1f%%" % (
                level, total, ", ".join("%s %d" % (kind, count) for kind, count in sorted(flavours.items())), share))
            if share > args.limit:
                faults.append("%s has %.1f%% SLVT cells (%d of %d)" % (level, share, flavours["SL"], total))
    except netlist.NetlistError as error:
        print("slvt_share: FAIL, %s" % error)
        return 1

    worst = max(shares)
    figure = "at most %.1f%% SLVT cells (%s), limit %.0f%% per level" % (worst[0], worst[1], args.limit)
    return netlist.verdict("slvt_share", faults, figure)


if __name__ == "__main__":
    sys.exit(main())
