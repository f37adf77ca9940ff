#!/usr/bin/env python3
"""The moved-instance count must fail on a second-revision bank DEF in which a twentieth of the
cells are placed elsewhere, turned or removed, and on a DEF it cannot read."""

import os
import re
import sys

import fault_harness

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "eco_moves.py")
PLACE = re.compile(r"^(\s*- \S+ (?!FILLER|DECAP|TAPCELL)\S+ .*?\+ PLACED \( )(-?\d+) (-?\d+)( \) )(\S+)", flags=re.M)
TURNED = {"N": "FS", "FS": "N", "S": "FN", "FN": "S"}


def every_twentieth(text, change):
    count = [0]

    def edit(found):
        count[0] += 1
        return change(found) if count[0] % 20 == 0 else found.group(0)
    return PLACE.sub(edit, text)


def cells_placed_elsewhere(text):
    """Each ten sites to the east."""
    return every_twentieth(text, lambda m: "%s%d %s%s%s" % (m.group(1), int(m.group(2)) + 540, *m.group(3, 4, 5)))


def cells_turned(text):
    return every_twentieth(text, lambda m: "%s%s %s%s%s" % (*m.group(1, 2, 3, 4), TURNED.get(m.group(5), m.group(5))))


def cells_removed(text):
    components = re.search(r"^COMPONENTS (\d+) ;", text, flags=re.M)
    cut = every_twentieth(text, lambda m: m.group(0).split("+")[0].rstrip() + " REMOVED")
    removed = len(re.findall(r" REMOVED ;", cut))
    cut = re.sub(r"^\s*- \S+ \S+ REMOVED ;\n", "", cut, flags=re.M)
    return cut.replace(components.group(0), "COMPONENTS %d ;" % (int(components.group(1)) - removed), 1)


def component_garbled(text):
    return re.sub(r"^(\s*)- (\S+ \S+ \+ PLACED)", r"\1\2", text, count=1, flags=re.M)


def def_missing(text):
    return None


# each fault with the words of the failure that it must cause
FAULTS = [
    (cells_placed_elsewhere, "FAIL: l1d_bank has 5."),
    (cells_turned, "FAIL: l1d_bank has 5."),
    (cells_removed, "FAIL: l1d_bank has 5."),
    (component_garbled, "cannot read the component"),
    (def_missing, "no DEF at"),
]


def main():
    return fault_harness.run_on_levels(FAULTS, CHECK, __doc__, "after.def", option="--after", reference="--before")


if __name__ == "__main__":
    sys.exit(main())
