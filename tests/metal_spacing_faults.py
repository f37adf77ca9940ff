#!/usr/bin/env python3
"""The metal spacing check must pass on drawn M3 wires that keep the design rule manual's M1-M3
spacing table, fail on each drawn gap under 18 nm, short edges included, and on a GDS it cannot
judge, and list (without failing) each facing gap under its tip row's value. Each case is a small
GDS drawn here; none is a layout of the design."""

import os
import subprocess
import sys
import tempfile

import klayout.db as db

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "metal_spacing.py")
M3 = (30, 0)
M2 = (20, 0)
M1 = (19, 0)


def wires(*boxes, layer=M3):
    """Boxes in nm on one layer; every case also holds an M1 and an M2 wire far away, so that the
    check has shapes on each layer."""
    return [(layer, box) for box in boxes] + [(M1, (0, 5000, 18, 6000)), (M2, (1000, 5000, 2000, 5018))]


# (name, shapes, exit code, words that the output must hold); the tip rows are listed, exit 0
CASES = [
    ("side to side at 18 nm, both edges long", wires((0, 0, 18, 1000), (36, 0, 54, 1000)), 0, "M3: PASS"),
    ("tip to tip at 31 nm, both tips 18 nm", wires((0, 0, 18, 500), (0, 531, 18, 1000)), 0, "M3: PASS"),
    ("tip to side at 25 nm", wires((0, 0, 500, 18), (525, -300, 543, 300)), 0, "M3: PASS"),
    ("side to side at 17 nm, both edges long", wires((0, 0, 18, 1000), (35, 0, 53, 1000)), 1, "M3.S.1 floor: gap 17.0 nm"),
    ("a short stub 16 nm from a long wire", wires((0, 0, 18, 1000), (34, 400, 70, 430)), 1, "M3.S.1 floor: gap 16.0 nm"),
    ("two short edges 12 nm apart", wires((0, 0, 30, 30), (42, 0, 72, 30)), 1, "M3.S.1 floor: gap 12.0 nm"),
    ("tip to side at 22 nm", wires((0, 0, 500, 18), (522, -300, 540, 300)), 0, "M3.S.2: gap 22.0 nm < 25 nm"),
    ("tip to tip at 29 nm, both tips 18 nm", wires((0, 0, 18, 500), (0, 529, 18, 1000)), 0, "M3.S.4: gap 29.0 nm < 31 nm"),
    ("tip to tip at 26 nm, both tips 30 nm", wires((0, 0, 30, 500), (0, 526, 30, 1000)), 0, "M3.S.3: gap 26.0 nm < 27 nm"),
    ("an M1 gap of 10 nm", wires((0, 0, 18, 1000), layer=M1) + [(M1, (28, 0, 46, 1000))], 1, "M1.S.1 floor: gap 10.0 nm"),
    ("no M3 at all", [(M1, (0, 0, 18, 1000)), (M2, (1000, 0, 2000, 18))], 1, "M3: FAIL: layer (30, 0) is not in the GDS"),
]


def draw(shapes, path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    for layer, (x1, y1, x2, y2) in shapes:
        top.shapes(layout.layer(*layer)).insert(db.Box(x1, y1, x2, y2))
    layout.write(path)


def main():
    missed = []
    with tempfile.TemporaryDirectory() as folder:
        for index, (name, shapes, code, words) in enumerate(CASES):
            path = os.path.join(folder, f"case{index}.gds")
            draw(shapes, path)
            result = subprocess.run([sys.executable, CHECK, "--gds", path], capture_output=True, text=True)
            output = result.stdout + result.stderr
            if result.returncode == code and words in output:
                outcome = "caught" if code else ("listed, not judged" if " < " in words else "passed")
                print(f"{name}: {outcome} ({words})")
            else:
                print(f"{name}: missed, exit {result.returncode}, expected {code} with '{words}':\n{output}")
                missed.append(name)
        # a file that is not there
        result = subprocess.run([sys.executable, CHECK, "--gds", os.path.join(folder, "none.gds")], capture_output=True,
                                text=True)
        if result.returncode == 0:
            print("a missing GDS: missed, exit 0")
            missed.append("a missing GDS")
        else:
            print(f"a missing GDS: caught (exit {result.returncode})")
    print(f"{len(CASES) + 1 - len(missed)} passed, {len(missed)} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
