#!/usr/bin/env python3
"""Labelled picture of a routed level, drawn with KLayout from its DEF and LEF views."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# macros by instance name: colour group and label lines, formatted with the name's number,
# the master and the master's LEF properties
MACRO_ROLES = [
    (r"u_bank(\d+)$", "bank", ["bank {0}", "{master}"]),
    (r"u_tag(\d+)\.", "tag", ["tag copy {0}", "{depth}x{width}"]),
    (r"u_way(\d+)\.", "way", ["way {0}", "{depth}x{width}"]),
    (r"u_meta\.", "meta", ["{depth}x{width}", "replacement, dirty"]),
]

# Logic areas of each level: the band south of the macro row along the north edge, a gap in
# that row that reaches a core edge, and a gap between two of its macros. An area without
# lines is neither outlined nor labelled.
AREA_ROLES = {
    "l1d_cache": {
        "band": ["top logic band", "tag compare, line-buffer match,", "arbitration, return crossbar"],
        "edge gap": ["east column", "fill and evict"],
        "gap": [],
    },
    "l1d_bank": {
        "band": ["line-buffer slice,", "store merge, port registers"],
        "edge gap": [],
        "gap": ["way select"],
    },
}

BACKGROUND = "#0a0d12"
CELLS = 0x161b22
ROUTING = {"M1": 0x232b36, "M2": 0x1f3d5c, "M3": 0x522828, "M4": 0x214d2b, "M5": 0x4d461c, "M6": 0x3f2a5a, "M7": 0x1c4d4e}
MACRO_COLOURS = {"bank": 0xffb000, "tag": 0x30d0ff, "way": 0x30d0ff, "meta": 0xff60d0, "other": 0xd0d0d0}
AREA_COLOUR = 0x90ff70
PIN_COLOUR = 0xe8e8e8
CLOCK_COLOUR = 0xff4040
MARK_COLOUR = 0x40ff60
# logic cells by threshold voltage, with --vt
VT_COLOURS = {"L": 0x3070c0, "SL": 0xff5030}
VT_CELL = re.compile(r"(?!FILLER|DECAP|TAPCELL)\w+_ASAP7_75t_(SL|L)$")
TEXT_COLOUR = 0xffffff
LABEL_BACK = 0x000000

HOLLOW = 1
SPARSE_HATCH = 7
ORIENT_SWAPS = ("E", "W", "FE", "FW")
SIDES = ("west", "east", "south", "north")


def read_lefs(paths):
    macros, sites = {}, {}
    for path in paths:
        name, kind = None, None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) > 1:
                name, kind = words[1], words[0]
                if kind == "MACRO":
                    macros[name] = {"class": None, "size": None, "properties": {}}
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif name and words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
                if kind == "MACRO":
                    macros[name]["size"] = size
                else:
                    sites[name] = size
            elif name and kind == "MACRO" and words[0] == "CLASS" and macros[name]["class"] is None:
                macros[name]["class"] = words[1].rstrip(";")
            elif name and kind == "MACRO" and words[0] == "PROPERTY" and len(words) >= 3:
                macros[name]["properties"][words[1]] = words[2].rstrip(";")
    return macros, sites


def read_def(path, macros, sites, mark=None, vt=False):
    """Die, rows, placed block macros, signal pins, the pins on clock nets, the places of the
    components whose names match mark, and with vt the LVT and SLVT logic cells."""
    design = {"rows": [], "blocks": [], "pins": {}, "clock_pins": set(), "marks": [], "vt": {kind: [] for kind in VT_COLOURS}}
    blocks = {name for name, macro in macros.items() if macro["class"] == "BLOCK"}
    section, statement = None, None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section is None:
            if words[0] == "DESIGN":
                design["name"] = words[1]
            elif words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                x, y, count_x, count_y, step_x = (int(words[index]) for index in (3, 4, 7, 9, 11))
                height = round(sites[words[2]][1] * design["dbu"])
                design["rows"].append((x, y, x + count_x * step_x, y + count_y * height))
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            continue

        if words[0] == "-":
            statement = ""
            if section == "COMPONENTS" and words[2] not in blocks:
                statement = None
                if mark and re.fullmatch(mark, words[1].replace("\\", "")):
                    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                    if place:
                        design["marks"].append((int(place.group(1)), int(place.group(2))))
                kind = VT_CELL.fullmatch(words[2]) if vt else None
                if kind:
                    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                    if place:
                        design["vt"][kind.group(1)].append((int(place.group(1)), int(place.group(2)), words[2]))
        if statement is None:
            continue

        # a net statement is read up to its routing, which is of no use here
        if section == "NETS" and words[0] == "+" and words[1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            statement = None
            continue
        statement += line
        if ";" not in line and not (section == "NETS" and "+ USE CLOCK" in line):
            continue

        if section == "COMPONENTS":
            words = statement.split()
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            design["blocks"].append({"name": words[1].replace("\\", ""), "master": words[2],
                                     "origin": (int(place.group(1)), int(place.group(2))), "orient": place.group(3)})
        elif section == "PINS":
            use = re.search(r"\+ USE (\S+)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            if place and not (use and use.group(1) in ("POWER", "GROUND")):
                design["pins"][statement.split()[1].replace("\\", "")] = (int(place.group(1)), int(place.group(2)))
        elif "+ USE CLOCK" in statement:
            design["clock_pins"].update(re.findall(r"\( PIN (\S+) \)", statement))
        statement = None
    return design


def micrometres(box, dbu):
    return db.DBox(box[0] / dbu, box[1] / dbu, box[2] / dbu, box[3] / dbu)


def side_of(die, x, y):
    distances = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
    return min(distances, key=distances.get)


def dim(colour, share):
    return sum(round(((colour >> shift) & 0xff) * share) << shift for shift in (0, 8, 16))


def macro_role(block, macro):
    values = {"master": block["master"], **macro["properties"]}
    for pattern, kind, lines in MACRO_ROLES:
        found = re.search(pattern, block["name"])
        if found:
            text = []
            for line in lines:
                try:
                    text.append(line.format(*found.groups(), **values))
                except (KeyError, IndexError):
                    pass
            return kind, text
    return "other", [block["master"]]


class Canvas:
    """Shapes and texts in micrometres, drawn over the layout on layers of their own."""

    def __init__(self, layout, cell, resolution):
        self.layout = layout
        self.cell = cell
        self.resolution = resolution
        self.layers = []
        self.taken = []
        self.generator = db.TextGenerator.default_generator()

    def layer(self, name, colour, dither, width=1):
        index = self.layout.layer(db.LayerInfo(1000 + len(self.layers), 0, name))
        self.layers.append((index, colour, dither, width))
        return index

    def box(self, layer, box):
        self.cell.shapes(layer).insert(box)

    def text(self, lines, height, vertical):
        """The lines as polygons, centred on the origin, each line centred on the one above."""
        magnification = height * self.resolution / self.generator.dheight()
        pitch = round(1.35 * height * self.resolution / self.layout.dbu)
        region = db.Region()
        for number, line in enumerate(lines):
            glyphs = self.generator.text(line, self.layout.dbu, magnification, False, 0, 0.15, 0)
            region += glyphs.moved(-glyphs.bbox().center().x, -number * pitch)
        region.move(-region.bbox().center().x, -region.bbox().center().y)
        return region.transformed(db.Trans.R90) if vertical else region

    def place(self, lines, height, vertical, centres, fits, text_layer, back_layer):
        """Put the text at the first centre where it fits and covers no other label. The size
        is reduced, and then lines are dropped from the end, until one does."""
        pad = 2 * self.resolution
        for count in range(len(lines), 0, -1):
            for size in (height, 0.85 * height, 0.7 * height):
                region = self.text(lines[:count], size, vertical)
                bounds = region.bbox().to_dtype(self.layout.dbu).enlarged(pad, pad)
                for centre in centres(bounds):
                    placed = bounds.moved(centre.x, centre.y)
                    if fits(placed) and not any(placed.overlaps(other) for other in self.taken):
                        shift = db.DVector(centre.x, centre.y).to_itype(self.layout.dbu)
                        self.cell.shapes(text_layer).insert(region.moved(shift))
                        self.box(back_layer, placed)
                        self.taken.append(placed)
                        return placed
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--text", type=float, default=18, help="label height in pixels")
    parser.add_argument("--small", help="a second picture, of outlines without labels")
    parser.add_argument("--small-width", type=int, default=300)
    parser.add_argument("--mark", help="components to mark with a square, as a regular expression of their names")
    parser.add_argument("--vt", action="store_true", help="fill the LVT logic cells blue and the SLVT ones red")
    args = parser.parse_args()

    macros, sites = read_lefs(args.lef)
    design = read_def(args.def_path, macros, sites, args.mark, args.vt)
    if design["name"] not in AREA_ROLES:
        sys.exit("picture: no roles for the design %s" % design["name"])
    if not design["rows"]:
        sys.exit("picture: %s has no rows" % args.def_path)
    if not design["clock_pins"] & set(design["pins"]):
        sys.exit("picture: no pin of %s is on a clock net" % args.def_path)
    dbu = design["dbu"]
    die = micrometres(design["die"], dbu)
    roles = AREA_ROLES[design["name"]]

    # core from the rows, and the macro row along its north edge
    core = db.DBox()
    for row in design["rows"]:
        core += micrometres(row, dbu)
    row_height = min(row[3] - row[1] for row in design["rows"]) / dbu
    blocks = []
    for block in design["blocks"]:
        width, height = macros[block["master"]]["size"]
        if block["orient"] in ORIENT_SWAPS:
            width, height = height, width
        x, y = block["origin"][0] / dbu, block["origin"][1] / dbu
        kind, lines = macro_role(block, macros[block["master"]])
        blocks.append({"name": block["name"], "box": db.DBox(x, y, x + width, y + height), "kind": kind, "lines": lines})
    blocks.sort(key=lambda block: (block["box"].left, block["box"].bottom))
    north = [block["box"] for block in blocks if block["box"].top >= core.top - row_height]
    if not north:
        sys.exit("picture: no macro row along the north edge of the core")

    # band and gaps
    band = db.DBox(core.left, core.bottom, core.right, min(box.bottom for box in north))
    gaps = []
    edges = [core.left] + [value for box in north for value in (box.left, box.right)] + [core.right]
    for left, right in zip(edges[0::2], edges[1::2]):
        if right - left > row_height:
            kind = "edge gap" if left <= core.left or right >= core.right else "gap"
            gaps.append((kind, db.DBox(left, band.top, right, core.top)))

    # Scale, with margins for the pins, the clock label and two lines of port labels on the
    # edges that have pins, and a border on the others.
    pin_sides = {side_of(die, x / dbu, y / dbu) for x, y in design["pins"].values()}
    tick_px = 8
    margins = {side: tick_px + 3 * 1.35 * 0.8 * args.text + 12 if side in pin_sides else 12 for side in SIDES}
    resolution = die.width() / (args.width - margins["west"] - margins["east"])
    frame = db.DBox(die.left - margins["west"] * resolution, die.bottom - margins["south"] * resolution,
                    die.right + margins["east"] * resolution, die.top + margins["north"] * resolution)
    image_height = round(args.width * frame.height() / frame.width())

    # layout as the reader draws it, with the power routing apart
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.special_routing_suffix = ".SPECIAL"
    config.special_routing_datatype = 10
    options.lefdef_config = config
    view = lay.LayoutView()
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    index = view.load_layout(args.def_path, options, True)
    layout = view.cellview(index).layout()
    cell = view.cellview(index).cell

    canvas = Canvas(layout, cell, resolution)
    macro_fills = {kind: canvas.layer("fill " + kind, dim(colour, 0.45), SPARSE_HATCH)
                   for kind, colour in MACRO_COLOURS.items()}
    area_layer = canvas.layer("area", AREA_COLOUR, HOLLOW, 2)
    macro_frames = {kind: canvas.layer("frame " + kind, colour, HOLLOW, 3) for kind, colour in MACRO_COLOURS.items()}
    pin_layer = canvas.layer("pins", PIN_COLOUR, 0)
    clock_layer = canvas.layer("clock", CLOCK_COLOUR, 0)
    for kind, colour in VT_COLOURS.items():
        vt_layer = canvas.layer("vt " + kind, colour, 0)
        for x, y, master in design["vt"][kind]:
            width, height = macros[master]["size"]
            canvas.box(vt_layer, db.DBox(x / dbu, y / dbu, x / dbu + width, y / dbu + height))
    mark_layer = canvas.layer("marks", MARK_COLOUR, 0)
    for x, y in design["marks"]:
        canvas.box(mark_layer, db.DBox(x / dbu - 2, y / dbu - 2, x / dbu + 2, y / dbu + 2))
    back_layer = canvas.layer("label back", LABEL_BACK, 0)
    text_layer = canvas.layer("labels", TEXT_COLOUR, 0)

    inset = 3 * resolution
    for block in blocks:
        canvas.box(macro_fills[block["kind"]], block["box"])
        canvas.box(macro_frames[block["kind"]], block["box"])
    if roles["band"]:
        canvas.box(area_layer, band.enlarged(-inset, -inset))
    for kind, gap in gaps:
        if roles[kind]:
            canvas.box(area_layer, gap.enlarged(-inset, -inset))

    # pins as ticks outside the die
    tick = tick_px * resolution
    square = 0.6 * args.text * resolution
    half = 0.6 * resolution
    outer = {"west": die.left - tick, "east": die.right + tick, "south": die.bottom - tick, "north": die.top + tick}
    sides = {}
    for name, (x, y) in design["pins"].items():
        x, y = x / dbu, y / dbu
        side = side_of(die, x, y)
        sides.setdefault(side, []).append((name, y if side in ("west", "east") else x))
        if side in ("west", "east"):
            canvas.box(pin_layer, db.DBox(min(outer[side], x), y - half, max(outer[side], x), y + half))
        else:
            canvas.box(pin_layer, db.DBox(x - half, min(outer[side], y), x + half, max(outer[side], y)))

    def margin_centres(side, start, end):
        """Centres in the margin, from the middle of [start, end] outwards, each next to the
        ticks and then one or two rows further out."""
        def centres(bounds):
            middle = (start + end) / 2
            step = 4 * resolution
            row = (1.35 * 0.8 * args.text + 8) * resolution
            for count in range(int(max(die.width(), die.height()) / step)):
                for position in ((middle + count * step, middle - count * step) if count else (middle,)):
                    for depth in (0, row, 2 * row):
                        if side == "west":
                            yield db.DPoint(outer[side] - depth - bounds.width() / 2, position)
                        elif side == "east":
                            yield db.DPoint(outer[side] + depth + bounds.width() / 2, position)
                        elif side == "south":
                            yield db.DPoint(position, outer[side] - depth - bounds.height() / 2)
                        else:
                            yield db.DPoint(position, outer[side] + depth + bounds.height() / 2)
        return centres

    def in_margin(side):
        def fits(box):
            if not (frame.contains(box.p1) and frame.contains(box.p2)):
                return False
            slack = 0.5 * resolution
            return {"west": box.right <= outer["west"] + slack, "east": box.left >= outer["east"] - slack,
                    "south": box.top <= outer["south"] + slack, "north": box.bottom >= outer["north"] - slack}[side]
        return fits

    def inside(area, clearance):
        """Within the area and clearance pixels from its edge."""
        clear = area.enlarged(-clearance * resolution, -clearance * resolution)
        return lambda box: clear.contains(box.p1) and clear.contains(box.p2)

    def at(*points):
        return lambda bounds: iter(points)

    # The clock entry is a square beyond the ticks at every pin on a clock net. Port labels
    # are centred on their pins where they can be, and the clock's names go beside its square.
    missing = []
    clocks = {}
    for name in sorted(design["clock_pins"]):
        if name in design["pins"]:
            x, y = design["pins"][name]
            clocks.setdefault(side_of(die, x / dbu, y / dbu), []).append(name)
    for side, names in clocks.items():
        for name in names:
            x, y = (value / dbu for value in design["pins"][name])
            if side in ("west", "east"):
                x = outer[side] + (square / 2 if side == "east" else -square / 2)
            else:
                y = outer[side] + (square / 2 if side == "north" else -square / 2)
            mark = db.DBox(x - square / 2, y - square / 2, x + square / 2, y + square / 2)
            canvas.box(clock_layer, mark)
            canvas.taken.append(mark)

    for side in SIDES:
        if side not in sides:
            continue
        pins = sorted(sides[side], key=lambda pin: pin[1])
        groups = {}
        for name, _ in pins:
            if name not in design["clock_pins"]:
                found = re.match(r"([^_\[]+)([_\[])", name)
                groups.setdefault(found.group(1) + found.group(2).replace("[", "") if found else name, []).append(name)
        names = [members[0] if len(members) == 1 else group for group, members in groups.items()]
        lines = ["%s edge, %d pins" % (side, len(pins)), " ".join(names)]
        if canvas.place(lines, 0.8 * args.text, side in ("west", "east"), margin_centres(side, pins[0][1], pins[-1][1]),
                        in_margin(side), text_layer, back_layer) is None:
            missing.append("the %s edge" % side)

    for side, names in clocks.items():
        positions = [design["pins"][name][1 if side in ("west", "east") else 0] / dbu for name in names]
        centres = margin_centres(side, min(positions), max(positions))
        if canvas.place([", ".join(names)], 0.8 * args.text, side in ("west", "east"), centres, in_margin(side),
                        text_layer, back_layer) is None:
            missing.append("the clock on the %s edge" % side)

    # macros and areas, each labelled inside itself
    for block in blocks:
        box = block["box"]
        wide = canvas.text(block["lines"][:1], args.text, False).bbox().to_dtype(layout.dbu).width() + 6 * resolution
        vertical = box.height() > box.width() and wide > box.width()
        if canvas.place(block["lines"], args.text, vertical, at(box.center()), inside(box, 2),
                        text_layer, back_layer) is None:
            missing.append(block["name"])
    for kind, gap in gaps:
        if not roles[kind]:
            continue
        wide = canvas.text(roles[kind][:1], args.text, False).bbox().to_dtype(layout.dbu).width() + 6 * resolution
        if canvas.place(roles[kind], args.text, wide > gap.width(), at(gap.center()), inside(gap, 6),
                        text_layer, back_layer) is None:
            missing.append("the %s at %.1f um" % (kind, gap.left))

    # the band's label goes in its widest stretch without a macro
    spans, start = [], band.left
    for box in sorted((block["box"] for block in blocks if block["box"].overlaps(band)), key=lambda box: box.left):
        if box.left > start:
            spans.append((start, box.left))
        start = max(start, box.right)
    spans.append((start, band.right))
    left, right = max(spans, key=lambda span: span[1] - span[0])
    if roles["band"]:
        centre = db.DPoint((left + right) / 2, band.center().y)
        if canvas.place(roles["band"], args.text, False, at(centre), inside(band, 6), text_layer, back_layer) is None:
            missing.append("the band")

    if missing:
        sys.exit("picture: no room for the labels of %s" % ", ".join(missing))

    # cells and signal routing underneath, then the drawing, each later layer on top
    view.clear_layers()
    sources = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        sources[info.name] = "%d/%d@1" % (info.layer, info.datatype)

    def show(source, colour, dither, width=1):
        node = lay.LayerPropertiesNode()
        node.source = source
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = dither
        node.width = width
        view.insert_layer(view.end_layers(), node)

    show(sources["OUTLINE"], CELLS, 0, 0)
    for name, colour in ROUTING.items():
        if name in sources:
            show(sources[name], colour, 0)
    for overlay, colour, dither, width in canvas.layers:
        show(sources[layout.get_info(overlay).name], colour, dither, width)
    view.max_hier()
    view.save_image_with_options(args.out, args.width, image_height, 0, 1, 0, frame, False)
    print("picture: %s, %d x %d px" % (args.out, args.width, image_height))

    # the small picture keeps the outlines, with thinner lines
    if args.small:
        for layer_index in (pin_layer, clock_layer, back_layer, text_layer):
            cell.shapes(layer_index).clear()
        layers = view.begin_layers()
        while not layers.at_end():
            if layers.current().width > 1:
                layers.current().width -= 1
            layers.next()
        small_height = round(args.small_width * die.height() / die.width())
        view.save_image_with_options(args.small, args.small_width, small_height, 0, 1, 0, die, False)
        print("picture: %s, %d x %d px" % (args.small, args.small_width, small_height))


if __name__ == "__main__":
    main()
