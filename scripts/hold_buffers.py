#!/usr/bin/env python3
"""Area of the cells added for hold in each level's final netlist, against its cell area.

The layout flow's hold repair names every buffer or delay cell that it inserts hold<N>, and
the ECO names its own the same way. The cell area is that of every ASAP7 logic cell at the
level, taps, fillers, decaps, macros and hardened blocks aside, from the LEF sizes.

With --before, the cells whose names the first revision's netlist lacks are the ECO's, and
they count against the limit together with the hold cells, each cell once. The spare cells among
them are shown apart.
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


def common_masters(cells):
    return ", ".join("%s %d" % item for item in cells.most_common(4)) or "none"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("levels", nargs="*", metavar="LEVEL=NETLIST",
                        help="default: build/signoff/LEVEL/layout/final.v of l1d_bank and l1d_cache")
    parser.add_argument("--before", nargs="+", default=[], metavar="LEVEL=NETLIST",
                        help="the first revision's netlists, to find the cells that the ECO added")
    parser.add_argument("--lef", nargs="+", default=CELL_LEFS)
    parser.add_argument("--pattern", default=r"(^|[/.])hold\d+$", help="instance names of the hold cells")
    parser.add_argument("--spares", default=r"(^|[/.])spare_", help="instance names of the spare cells")
    parser.add_argument("--with-spares", action="store_true",
                        help="count the spare cells with the hold cells, as for a level laid out with its spares")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT)
    args = parser.parse_args()

    pattern = re.compile(args.pattern)
    spare = re.compile(args.spares)
    counted = "hold cells and cells added by the ECO" if args.before else "hold and spare cells" if args.with_spares else "hold cells"
    faults = []
    shares = []
    try:
        sizes = netlist.lef_sizes(args.lef)
        before = dict(netlist.level_netlists(args.before, None)) if args.before else {}
        for level, path in netlist.level_netlists(args.levels, os.path.join(ROOT, "build")):
            earlier = None
            if args.before:
                if level not in before:
                    raise netlist.NetlistError("no first-revision netlist of %s" % level)
                earlier = {name for _, name, _ in netlist.logic_cells(before[level], level)}
            cell_area = 0.0
            hold_area = 0.0
            added_area = 0.0
            spare_area = 0.0
            spares = 0
            counted_area = 0.0
            hold_cells = collections.Counter()
            added_cells = collections.Counter()
            for master, name, _ in netlist.logic_cells(path, level):
                if master not in sizes:
                    raise netlist.NetlistError("no LEF size for %s" % master)
                width, height = sizes[master]
                area = width * height
                cell_area += area
                hold = bool(pattern.search(name)) or (args.with_spares and bool(spare.search(name)))
                added = earlier is not None and name not in earlier
                if hold:
                    hold_area += area
                    hold_cells[master] += 1
                if added:
                    added_area += area
                    added_cells[master] += 1
                if added and spare.search(name):
                    spare_area += area
                    spares += 1
                if hold or added:
                    counted_area += area
            if cell_area <= 0:
                raise netlist.NetlistError("the cells of %s in %s have no area in the LEF files" % (level, path))
            share = 100.0 * counted_area / cell_area
            shares.append((share, level))
            print("%s: %d hold cells (%s), %.1f of %.1f um2 of cells" % (
                level, sum(hold_cells.values()), common_masters(hold_cells), hold_area, cell_area))
            if earlier is not None:
                print("%s: %d cells added by the ECO (%s), %.1f um2, together with the hold cells %.1f um2" % (
                    level, sum(added_cells.values()), common_masters(added_cells), added_area, counted_area))
                print("%s: %d of the added cells are spare cells, %.1f um2" % (level, spares, spare_area))
            print("%s: %.2f%% of cell area in %s" % (level, share, counted))
            if share >= args.limit:
                faults.append("%s has %.2f%% of its cell area in %s" % (level, share, counted))
    except netlist.NetlistError as error:
        print("hold_buffers: FAIL, %s" % error)
        return 1

    worst = max(shares)
    figure = "at most %.2f%% of cell area in %s (%s), limit under %.0f%% per level" % (worst[0], counted, worst[1], args.limit)
    return netlist.verdict("hold_buffers", faults, figure)


if __name__ == "__main__":
    sys.exit(main())
