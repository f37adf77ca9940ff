#!/usr/bin/env python3
"""Share of each level's instances that the ECO moved, from the first and second revisions' DEFs.

An instance of the first revision is moved when its location or orientation differs in the
second, or when the second has no instance of its name. Instances that only the second has are
added and counted apart. Fillers, decaps and taps are left out, because filling is redone
around every change.
"""

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

# the specification's limit, per level
LIMIT_PERCENT = 3.0


def instances(path):
    return {name: place for name, place in netlist.def_components(path).items() if not place[0].startswith(netlist.PHYSICAL)}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--before", nargs="+", required=True, metavar="LEVEL=DEF", help="the first revision's DEFs")
    parser.add_argument("--after", nargs="+", required=True, metavar="LEVEL=DEF", help="the second revision's DEFs")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT)
    args = parser.parse_args()

    faults = []
    shares = []
    try:
        before = dict(netlist.level_netlists(args.before, None))
        for level, path in netlist.level_netlists(args.after, None):
            if level not in before:
                raise netlist.NetlistError("no first-revision DEF of %s" % level)
            old = instances(before[level])
            new = instances(path)
            if not old:
                raise netlist.NetlistError("%s has no instances" % before[level])
            changes = collections.Counter()
            for name, (master, x, y, orientation) in old.items():
                if name not in new:
                    changes["removed"] += 1
                    continue
                master_after, x_after, y_after, orientation_after = new[name]
                if (x, y) != (x_after, y_after):
                    changes["placed elsewhere"] += 1
                elif orientation != orientation_after:
                    changes["turned"] += 1
                if master != master_after:
                    changes["resized"] += 1
            moved = changes["removed"] + changes["placed elsewhere"] + changes["turned"]
            added = len(set(new) - set(old))
            share = 100.0 * moved / len(old)
            shares.append((share, level))
            print("%s: %d of %d instances moved, %.2f%% (%d placed elsewhere, %d turned, %d removed), %d resized, %d added" % (
                level, moved, len(old), share, changes["placed elsewhere"], changes["turned"], changes["removed"],
                changes["resized"], added))
            if share > args.limit:
                faults.append("%s has %.2f%% of its instances moved, %d of %d" % (level, share, moved, len(old)))
    except netlist.NetlistError as error:
        print("eco_moves: FAIL, %s" % error)
        return 1

    worst = max(shares)
    figure = "at most %.2f%% of instances moved (%s), limit %.0f%% per level" % (worst[0], worst[1], args.limit)
    return netlist.verdict("eco_moves", faults, figure)


if __name__ == "__main__":
    sys.exit(main())
