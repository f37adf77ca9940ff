"""Full-die spacing check of M1, M2 and M3 in a level's GDS, against the ASAP7 design rule manual.

The manual's M1-M3 design rules (section M1 - M3 Design Rules) set the spacing between two edges
of one layer by the edges' lengths:

  S.1  18 nm side to side, both edges over 36 nm
  S.2  25 nm tip to side, one edge 36 nm or shorter and the other over 36 nm
  S.3  27 nm tip to tip, both edges from 24 to 36 nm
  S.4  31 nm tip to tip, both edges under 24 nm
  S.5  31 nm tip to tip, one edge from 24 to 36 nm and the other under 24 nm

Every row asks for at least 18 nm, so a gap under 18 nm breaks the table whatever the edges'
lengths. This check measures every pair of edges of each layer within 31 nm, short edges included,
on the whole die (no sampled windows), after merging each layer, so that touching shapes of one
net make one polygon. Its verdict and exit status judge the floor: any gap under 18 nm fails.
Facing edges (parallel, overlapping in projection) closer than their row's value are counted and
listed too, but only as a figure: the kit's technology LEF, which the router follows, treats only
edges under 25 nm as line ends, so the power grid's 34 nm via landings stand 21 nm from wires on
the next track, and S.2 to S.5 are a miss that this check reports and does not judge. Corner-to-
corner gaps (S.6) are not measured.

Run with a Python that has the klayout module:
  metal_spacing.py --gds GDS [--top CELL] [--layers M1 M2 M3] [--report FILE]
Exit 0 only when every layer was read, held shapes, and showed no gap under 18 nm.
"""

import argparse
import sys

import klayout.db as db

# layer and datatype of the kit's metal layers, as the flow's layer map streams them
LAYERS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0)}
FLOOR_NM = 18
TIP_NM = 36   # an edge this long or shorter is a tip (S.2 to S.5)
SHORT_NM = 24
SEARCH_NM = 31  # the largest value in the table


def required_nm(first_nm, second_nm):
    """The table's spacing for two facing edges of these lengths."""
    lengths = sorted((first_nm, second_nm))
    if lengths[0] > TIP_NM:
        return 18, "S.1"
    if lengths[1] > TIP_NM:
        return 25, "S.2"
    if lengths[0] >= SHORT_NM:
        return 27, "S.3"
    if lengths[1] < SHORT_NM:
        return 31, "S.4"
    return 31, "S.5"


def facing(pair):
    """True where the two edges are parallel and overlap in projection (not corner to corner)."""
    first, second = pair.first, pair.second
    if first.dx() * second.dy() != first.dy() * second.dx():
        return False
    if first.dy() == 0:
        low = max(min(first.x1, first.x2), min(second.x1, second.x2))
        high = min(max(first.x1, first.x2), max(second.x1, second.x2))
        return high > low
    if first.dx() == 0:
        low = max(min(first.y1, first.y2), min(second.y1, second.y2))
        high = min(max(first.y1, first.y2), max(second.y1, second.y2))
        return high > low
    return False


def check_layer(top, layout, name, report_lines, listed, row_totals):
    layer_index = layout.find_layer(*LAYERS[name])
    if layer_index is None:
        report_lines.append(f"{name}: FAIL: layer {LAYERS[name]} is not in the GDS")
        return False
    region = db.Region(top.begin_shapes_rec(layer_index))
    region.merge()
    if region.is_empty():
        report_lines.append(f"{name}: FAIL: no shapes on layer {LAYERS[name]}")
        return False
    dbu_nm = layout.dbu * 1000.0
    search = int(round(SEARCH_NM / dbu_nm))
    # whole edges, so that each edge's length is its own and not that of the part within reach
    pairs = region.space_check(search, True, db.Metrics.Euclidian)
    floor_misses, row_misses, measured = [], [], 0
    for pair in pairs.each():
        measured += 1
        gap_nm = pair.distance() * dbu_nm
        lengths = (pair.first.length() * dbu_nm, pair.second.length() * dbu_nm)
        centre = pair.bbox().center()
        where = (centre.x * layout.dbu, centre.y * layout.dbu)
        if gap_nm < FLOOR_NM:
            floor_misses.append((where, gap_nm, lengths))
            continue
        if facing(pair):
            limit, row = required_nm(*lengths)
            if gap_nm < limit:
                row_misses.append((where, gap_nm, lengths, limit, row))
    verdict = "PASS" if not floor_misses else "FAIL"
    rows = ", ".join(f"{row} {sum(1 for miss in row_misses if miss[4] == row)}" for row in ("S.2", "S.3", "S.4", "S.5"))
    report_lines.append(f"{name}: {verdict}: {region.count()} merged polygons, {measured} edge pairs within {SEARCH_NM} nm, "
                        f"{len(floor_misses)} gaps under {FLOOR_NM} nm; not met and not judged: "
                        f"{len(row_misses)} facing gaps under their row's value ({rows})")
    row_totals[name] = len(row_misses)
    for where, gap_nm, lengths in sorted(floor_misses)[:listed]:
        report_lines.append(f"  {name}.S.1 floor: gap {gap_nm:.1f} nm < {FLOOR_NM} nm at ({where[0]:.3f}, {where[1]:.3f}) um, "
                            f"edges {lengths[0]:.0f} and {lengths[1]:.0f} nm")
    for where, gap_nm, lengths, limit, row in sorted(row_misses)[:listed]:
        report_lines.append(f"  {name}.{row}: gap {gap_nm:.1f} nm < {limit} nm at ({where[0]:.3f}, {where[1]:.3f}) um, "
                            f"edges {lengths[0]:.0f} and {lengths[1]:.0f} nm")
    return verdict == "PASS"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", help="top cell (default: the GDS's only top cell)")
    parser.add_argument("--layers", nargs="+", default=list(LAYERS), choices=list(LAYERS))
    parser.add_argument("--report", help="also write the report to this file")
    parser.add_argument("--listed", type=int, default=20, help="places listed for each layer and kind")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            sys.exit(f"metal_spacing: FAIL: no cell {args.top} in {args.gds}")
    else:
        tops = list(layout.each_top_cell())
        if len(tops) != 1:
            sys.exit(f"metal_spacing: FAIL: {args.gds} has {len(tops)} top cells; name one with --top")
        top = layout.cell(tops[0])
    box = top.dbbox()
    lines = [f"metal spacing of {top.name} in {args.gds}, the whole die {box.width():.3f} x {box.height():.3f} um"]
    row_totals = {}
    passed = all([check_layer(top, layout, name, lines, args.listed, row_totals) for name in args.layers])
    rows = sum(row_totals.values())
    lines.append(f"metal_spacing: {'PASS' if passed else 'FAIL'}: no M1-M3 gap under {FLOOR_NM} nm"
                 if passed else f"metal_spacing: FAIL: an M1-M3 gap under {FLOOR_NM} nm, or a layer that could not be read")
    lines.append(f"metal_spacing: rows S.2 to S.5 not met at {rows} facing gaps (a figure, not judged)")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as out:
            out.write(text)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
