#!/usr/bin/env python3
"""Spare groups of each level's final layout: their reach to every register and port buffer,
their cells and connections, the drive of their gates at the slow corner and their share of the
cell area.

A group is the set of components named spare_g<N>_<cell>. A port buffer is the standard cell on
a top-level pin's net, the first load of an input or the driver of an output. A spare cell is used
when its output drives a net with other pins and an input is off its group's tie nets. Every
other spare has its inputs on those tie nets and its output open.

The list given with --used holds one used cell a line, after its level where more than one level
is checked (l1d_cache spare_g012_nand0), and must name exactly the cells found used.
"""

import argparse
import bisect
import glob
import gzip
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
PLATFORM = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
LEFS = [os.path.join(PLATFORM, "lef", name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram7_256x32.lef")]
LEFS.append(os.path.join(ROOT, "build", "rev3", "l1d_bank", "views", "l1d_bank.lef"))
LEVELS = ["%s=%s" % (level, os.path.join(ROOT, "build", "signoff", level + "_rev3", "layout", "final.def"))
          for level in ("l1d_bank", "l1d_cache")]

SPARE = re.compile(r"spare_g(\d+)_(\w+)$")
REVISION_TWIN = re.compile(r"spare_revision\d+_tie(hi|lo)$")
GROUP = {
    "inv0": "INVx2", "inv1": "INVx2", "nand0": "NAND2x2", "nand1": "NAND2x2", "nor0": "NOR2x2", "nor1": "NOR2x2",
    "xor0": "XOR2x2", "aoi0": "AOI22x1", "oai0": "OAI22x1", "buf0": "BUFx2", "buf1": "BUFx2", "dff0": "SDFHx1",
    "tiehi": "TIEHIx1", "tielo": "TIELOx1",
}
NOT_GATES = ("dff0", "tiehi", "tielo")
TIES = ("tiehi", "tielo")
FLOP_CLOCK = "CLK"
# ASAP7 has AOI22 and OAI22 at drive 1 only, so they are held to loads beside their group
LOCAL_GATES = ("aoi0", "oai0")
LIBERTY_FLAVOURS = {"R": "RVT", "L": "LVT"}
PHYSICAL_CLASSES = ("WELLTAP", "SPACER", "ANTENNACELL")

# the specification's limits
REACH = 25.0
LOCAL_REACH = 5.0
TRANSITION = 75.0
INPUT_SLEW = 75.0
AREA_PERCENT = 2.0
# The new wire is taken as lumped capacitance and its resistance is left out, so the figure is
# the transition at the driver's pin.
WIRE_CAPACITANCE = 0.174
SHOWN = 5


def read_lefs(paths):
    """{master: (class, width, height, output pins, input pins)} of every MACRO in the LEF files."""
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            raise netlist.NetlistError("no LEF at %s" % path)
        name, pin, kind, size, outputs, inputs = None, None, "", None, set(), set()
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name, pin, kind, size, outputs, inputs = words[1], None, "", None, set(), set()
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    kind = " ".join(words[1:])
                elif words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs.add(pin)
                elif words[0] == "DIRECTION" and words[1] == "INPUT":
                    inputs.add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    if size:
                        macros[name] = (kind, size[0], size[1], outputs, inputs)
                    name = None
    return macros


def section(text, name):
    start = text.find("\n%s " % name)
    end = text.find("\nEND %s" % name, start)
    return text[start:end] if 0 <= start < end else None


def read_layout(path, macros):
    """Components as {name: (master, box in um)}, the port buffers' names, and the nets on the pins
    of the spare cells as {cell: {pin: (net, pins on the net)}}."""
    placed = netlist.def_components(path)
    with open(path) as design:
        text = design.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, flags=re.M)
    pins = section(text, "PINS")
    nets = section(text, "NETS")
    if not (units and pins and nets):
        raise netlist.NetlistError("%s lacks its UNITS, PINS or NETS" % path)
    scale = float(units.group(1))

    components = {}
    for name, (master, x, y, orientation) in placed.items():
        if master not in macros:
            raise netlist.NetlistError("no LEF of %s, the master of %s" % (master, name))
        if x is None:
            raise netlist.NetlistError("%s is not placed in %s" % (name, path))
        width, height = macros[master][1:3]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        components[name] = (master, (x / scale, y / scale, x / scale + width, y / scale + height))

    directions = {name.replace("\\", ""): direction for name, direction in
                  re.findall(r"^\s*- (\S+) .*?\+ DIRECTION (\w+)", pins, flags=re.M)}
    buffers = set()
    wiring = {}
    for net, connections in re.findall(r"^\s*- (\S+)([^+;]*)", nets, flags=re.M):
        # only the nets of ports and spare cells are split, which keeps the top quick
        if "( PIN " not in connections and "spare_g" not in connections:
            continue
        net = net.replace("\\", "")
        ends = [(instance.replace("\\", ""), pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", connections)]
        for instance, pin in ends:
            if not SPARE.match(instance):
                continue
            cell = wiring.setdefault(instance, {})
            if pin in cell:
                raise netlist.NetlistError("%s: pin %s of %s lies on the nets %s and %s" % (
                    path, pin, instance, cell[pin][0], net))
            cell[pin] = (net, len(ends))
        ports = [pin for instance, pin in ends if instance == "PIN"]
        if not ports:
            continue
        cells = [(instance, pin) for instance, pin in ends if instance in components
                 and macros[components[instance][0]][0].startswith("CORE")]
        if directions.get(ports[0]) == "OUTPUT":
            cells = [(instance, pin) for instance, pin in cells if pin in macros[components[instance][0]][3]]
        else:
            cells = [(instance, pin) for instance, pin in cells if pin not in macros[components[instance][0]][3]][:1]
        buffers.update(instance for instance, _ in cells)
    return components, buffers, wiring


def distance(point, box):
    dx = max(box[0] - point[0], 0.0, point[0] - box[2])
    dy = max(box[1] - point[1], 0.0, point[1] - box[3])
    return math.hypot(dx, dy)


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def group_boxes(components, groups):
    boxes = {}
    for group, cells in groups.items():
        corners = [components[name][1] for name in cells.values()]
        boxes[group] = (min(c[0] for c in corners), min(c[1] for c in corners),
                        max(c[2] for c in corners), max(c[3] for c in corners))
    return boxes


def registers(components):
    return {name for name, (master, _) in components.items()
            if master.startswith(("SDF", "DFF")) and netlist.flavour(master) and not SPARE.match(name)}


def nearest(components, targets, boxes):
    """(distance to the nearest box, name) of every target, farthest first."""
    reach = []
    for name in targets:
        point = centre(components[name][1])
        reach.append((min(distance(point, box) for box in boxes), name))
    reach.sort(reverse=True)
    return reach


def check_reach(level, components, flops, buffers, groups, faults):
    boxes = list(group_boxes(components, groups).values())
    targets = sorted(flops | buffers)
    if not boxes or not targets:
        faults.append("%s has %d spare groups and %d registers and port buffers" % (level, len(boxes), len(targets)))
        return None

    reach = nearest(components, targets, boxes)
    misses = [(gap, name) for gap, name in reach if gap > REACH]
    kind = "register" if reach[0][1] in flops else "port buffer"
    print("%s: %d spare groups, %d registers and %d port buffers, worst %.1f um (%s %s), %d over %.0f um" % (
        level, len(boxes), len(flops), len(buffers), reach[0][0], kind, reach[0][1], len(misses), REACH))
    if misses:
        faults.append("%s: %d of its registers and port buffers lie over %.0f um from a spare group: %s" % (
            level, len(misses), REACH, ", ".join("%s %.1f um" % (name, gap) for gap, name in misses[:SHOWN])))
    return reach


def check_connections(level, components, macros, groups, wiring, faults):
    """(group, role, cell) of every used spare cell, with every other spare held to its group's tie
    nets and an open output."""
    used = []
    for group, cells in sorted(groups.items()):
        ties = set()
        for role in TIES:
            ties.update(net for net, _ in wiring.get(cells.get(role), {}).values())

        for role, name in sorted(cells.items()):
            if role in TIES:
                continue
            outputs, inputs = macros[components[name][0]][3:]
            pins = wiring.get(name, {})
            loose = sorted(pin for pin in inputs if pin not in pins)
            off = sorted(pin for pin in inputs if pin in pins and pins[pin][0] not in ties)
            driving = sorted(pin for pin in outputs if pin in pins and pins[pin][1] > 1)
            for pin in loose:
                faults.append("%s: %s input %s has no net" % (level, name, pin))

            if driving and (off or loose):
                used.append((group, role, name))
                if role == "dff0" and FLOP_CLOCK in pins and pins[FLOP_CLOCK][0] in ties:
                    faults.append("%s: %s is used with its clock pin %s on the tie net %s" % (
                        level, name, FLOP_CLOCK, pins[FLOP_CLOCK][0]))
            elif driving:
                for pin in driving:
                    faults.append("%s: %s output %s drives the net %s, with %d other pins, while every input is on "
                                  "its group's tie nets" % (level, name, pin, pins[pin][0], pins[pin][1] - 1))
            else:
                for pin in off:
                    faults.append("%s: %s input %s is on the net %s, off its group's tie nets, while its output "
                                  "is open" % (level, name, pin, pins[pin][0]))
    return used


def report_use(level, components, macros, flops, buffers, groups, wiring, used, reach):
    """Prints the used cells and the groups left whole, and gives the distance of every register and
    port buffer to its nearest whole group, farthest first."""
    kinds = {}
    for group, role, name in used:
        master = components[name][0]
        outputs, inputs = macros[master][3:]
        pins = wiring.get(name, {})
        ends = " ".join("%s=%s" % (pin, pins[pin][0] if pin in pins else "-") for pin in sorted(inputs | outputs))
        print("%s: used %s (group %d, %s, %s): %s" % (level, name, group, role, master, ends))
        kinds[GROUP[role]] = kinds.get(GROUP[role], 0) + 1

    touched = {group for group, _, _ in used}
    whole = {group: cells for group, cells in groups.items() if group not in touched}
    if used:
        flops = flops | {name for _, role, name in used if role == "dff0"}
        boxes = list(group_boxes(components, whole).values())
        reach = nearest(components, sorted(flops | buffers), boxes) if boxes else None
    counts = " (%s)" % ", ".join("%s %d" % kind for kind in sorted(kinds.items())) if kinds else ""
    print("%s: spare cells used %d%s, %d of %d groups whole" % (level, len(used), counts, len(whole), len(groups)))
    if reach:
        kind = "register" if reach[0][1] in flops else "port buffer"
        print("%s: worst distance to a whole group %.1f um (%s %s)" % (level, reach[0][0], kind, reach[0][1]))
    else:
        print("%s: no whole spare group" % level)
    return reach


def read_used(path, levels):
    """{(level, cell)} of a list of used cells. A line without a level is read only when one level
    is checked."""
    listed = set()
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) == 1 and len(levels) == 1:
                words = levels + words
            if len(words) != 2 or words[0] not in levels:
                raise netlist.NetlistError("%s:%d is not LEVEL CELL of a checked level: %s" % (path, number, line.strip()))
            listed.add(tuple(words))
    return listed


def check_groups(level, components, faults):
    """{group: {cell: name}} of the level's spares, with every group held to its full set of cells."""
    groups = {}
    for name, (master, _) in components.items():
        found = SPARE.match(name)
        # a tie cell of the other polarity beside a REVISION bit's own, for a later change of its value
        if REVISION_TWIN.match(name) and master.startswith(("TIEHI", "TIELO")):
            continue
        if name.startswith("spare_") and not (found and found.group(2) in GROUP):
            faults.append("%s: %s is no spare group's cell" % (level, name))
            continue
        if not found:
            continue
        cells = groups.setdefault(int(found.group(1)), {})
        cells[found.group(2)] = name
        wanted = GROUP[found.group(2)]
        if not re.fullmatch(r"%s_ASAP7_75t_[RL]" % wanted, master):
            faults.append("%s: %s is %s, not %s" % (level, name, master, wanted))
    for group, cells in sorted(groups.items()):
        missing = sorted(set(GROUP) - set(cells))
        if missing:
            faults.append("%s: spare group %d lacks %s" % (level, group, " ".join(missing)))
    return groups


def check_area(level, components, macros, faults):
    cell_area = 0.0
    spare_area = 0.0
    for name, (master, _) in components.items():
        kind, width, height = macros[master][:3]
        words = kind.split() + [""]
        if words[0] != "CORE" or words[1] in PHYSICAL_CLASSES or master.startswith(netlist.PHYSICAL):
            continue
        cell_area += width * height
        if SPARE.match(name):
            spare_area += width * height
    if cell_area <= 0:
        raise netlist.NetlistError("%s has no standard-cell area" % level)
    share = 100.0 * spare_area / cell_area
    print("%s: spare cells %.1f of %.1f um2 of standard cells, %.2f%%" % (level, spare_area, cell_area, share))
    if share >= AREA_PERCENT:
        faults.append("%s has %.2f%% of its standard-cell area in spare cells" % (level, share))
    return share


class Liberty:
    """Slow-corner models of the cells, from every SS NLDM file of the master's flavour."""

    def __init__(self, folder):
        self.folder = folder
        self.texts = {}
        self.cells = {}

    def library(self, flavour):
        if flavour not in self.texts:
            paths = sorted(glob.glob(os.path.join(self.folder, "*_%s_SS_nldm_*.lib*" % LIBERTY_FLAVOURS[flavour])))
            if not paths:
                raise netlist.NetlistError("no SS %s Liberty in %s" % (LIBERTY_FLAVOURS[flavour], self.folder))
            self.texts[flavour] = []
            for path in paths:
                with (gzip.open if path.endswith(".gz") else open)(path, "rt") as library:
                    self.texts[flavour].append(library.read())
        return self.texts[flavour]

    def cell(self, master):
        """The cell's groups, and the library's table templates."""
        if master not in self.cells:
            self.cells[master] = self.find(master)
        return self.cells[master]

    def find(self, master):
        flavour = master.rsplit("_", 1)[-1]
        if flavour not in LIBERTY_FLAVOURS:
            raise netlist.NetlistError("no Liberty flavour for %s" % master)
        for text in self.library(flavour):
            # no word boundary before the keyword, so the search can skip ahead on its letters
            found = re.search(r"cell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(master), text)
            if not found:
                continue
            depth = 0
            for brace in re.finditer(r"[{}]", text[found.end() - 1:]):
                depth += 1 if brace.group() == "{" else -1
                if depth == 0:
                    block = text[found.start():found.end() - 1 + brace.end()]
                    return parse_groups(block)[0], templates(text)
            break
        raise netlist.NetlistError("no SS Liberty model of %s" % master)


def parse_groups(text):
    """Liberty groups as {'kind', 'name', 'attributes', 'groups'}."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    root = {"kind": None, "name": None, "attributes": {}, "groups": []}
    stack = [root]
    for found in re.finditer(r"(\w+)\s*\(([^)]*)\)\s*([{;])|(\w+)\s*:\s*([^;\n]*);?|(\})", text):
        if found.group(6):
            stack.pop()
            if not stack:
                raise netlist.NetlistError("unbalanced Liberty group")
        elif found.group(4):
            stack[-1]["attributes"][found.group(4)] = found.group(5).strip().strip('"')
        elif found.group(3) == ";":
            stack[-1]["attributes"][found.group(1)] = found.group(2)
        else:
            group = {"kind": found.group(1), "name": found.group(2).strip().strip('"'), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
    return root["groups"]


def templates(text):
    found = {}
    for name, body in re.findall(r"lu_table_template\s*\((\w+)\)\s*\{([^}]*)\}", text):
        found[name] = {key: value.strip() for key, value in re.findall(r"(\w+)\s*[:(]\s*\"?([^\";)]*)", body)}
    return found


def numbers(text):
    return [float(word) for word in re.split(r"[\s,\"\\]+", text) if word]


def position(axis, value):
    index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def lookup(table, template, slew, load):
    """The table at an input slew and a load, linear between and beyond its points."""
    axes = []
    for index in ("1", "2"):
        variable = template.get("variable_" + index)
        values = table["attributes"].get("index_" + index) or template.get("index_" + index)
        if variable:
            axes.append((slew if variable == "input_net_transition" else load, numbers(values)))
    values = numbers(table["attributes"]["values"])
    if len(axes) != 2 or len(values) != len(axes[0][1]) * len(axes[1][1]):
        raise netlist.NetlistError("cannot read the table %s" % table["name"])
    (row, row_axis), (column, column_axis) = axes
    i, s = position(row_axis, row)
    j, t = position(column_axis, column)
    width = len(column_axis)
    return ((1 - s) * (1 - t) * values[i * width + j] + s * (1 - t) * values[(i + 1) * width + j]
            + (1 - s) * t * values[i * width + j + 1] + s * t * values[(i + 1) * width + j + 1])


def output_edges(cell):
    """(related pin, output pin, edge, table) of every output transition table of the cell."""
    edges = []
    for pin in cell["groups"]:
        if pin["kind"] != "pin" or pin["attributes"].get("direction") != "output":
            continue
        for timing in pin["groups"]:
            if timing["kind"] != "timing":
                continue
            for table in timing["groups"]:
                if table["kind"] in ("rise_transition", "fall_transition"):
                    edges.append((timing["attributes"].get("related_pin", "?"), pin["name"], table["kind"][:4], table))
    return edges


def check_drive(masters, liberty, faults):
    """Worst output transition of every spare gate master with its wire and one D pin."""
    worst = None
    arcs = edges_seen = 0
    local_reach = None
    for master, local in sorted(masters):
        cell, library = liberty.cell(master)
        flop, _ = liberty.cell("SDFHx1_ASAP7_75t_" + master.rsplit("_", 1)[-1])
        d_pin = [pin for pin in flop["groups"] if pin["kind"] == "pin" and pin["name"] == "D"]
        if not d_pin:
            raise netlist.NetlistError("SDFHx1 has no D pin in the Liberty")
        d_load = max(float(d_pin[0]["attributes"].get(key, 0))
                     for key in ("capacitance", "rise_capacitance", "fall_capacitance"))
        edges = output_edges(cell)
        if not edges:
            raise netlist.NetlistError("%s has no output transition tables" % master)

        def transition(length):
            load = length * WIRE_CAPACITANCE + d_load
            return max((lookup(table, library.get(table["name"], {}), INPUT_SLEW, load), related, output, edge)
                       for related, output, edge, table in edges)

        low, high = 0.0, 1000.0
        if transition(low)[0] > TRANSITION:
            high = 0.0
        for _ in range(40):
            middle = (low + high) / 2
            low, high = (middle, high) if transition(middle)[0] <= TRANSITION else (low, middle)
        reach = low
        at_reach = transition(REACH)
        arcs += len({(related, output) for related, output, _, _ in edges})
        edges_seen += len(edges)
        print("drive: %s, %d edges, %.1f ps (%s to %s, %s) at %.0f um and one D pin, reaches %.1f um in %.0f ps" % (
            master, len(edges), at_reach[0], at_reach[1], at_reach[2], at_reach[3], REACH, reach, TRANSITION))
        if local:
            local_reach = reach if local_reach is None else min(local_reach, reach)
            if reach < LOCAL_REACH:
                faults.append("%s reaches %.1f um within %.0f ps, under %.0f um" % (master, reach, TRANSITION, LOCAL_REACH))
            continue
        if worst is None or at_reach[0] > worst[0]:
            worst = (at_reach[0], master) + at_reach[1:]
        if at_reach[0] > TRANSITION:
            faults.append("%s reads %.1f ps (%s to %s, %s) with %.0f um and one D pin, over %.0f ps" % (
                master, at_reach[0], at_reach[1], at_reach[2], at_reach[3], REACH, TRANSITION))
    print("drive: %d masters, %d arcs, %d edges at %.0f ps input slew" % (len(masters), arcs, edges_seen, INPUT_SLEW))
    return worst, local_reach


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("levels", nargs="*", default=LEVELS, metavar="LEVEL=DEF",
                        help="default: build/signoff/LEVEL_rev3/layout/final.def of l1d_bank and l1d_cache")
    parser.add_argument("--lef", nargs="+", default=LEFS)
    parser.add_argument("--liberty-dir", default=os.path.join(PLATFORM, "lib", "NLDM"))
    parser.add_argument("--used", metavar="FILE", help="the used spare cells, which must be exactly those found")
    args = parser.parse_args()

    faults = []
    reaches = []
    whole_reaches = []
    shares = []
    masters = set()
    found = set()
    try:
        levels = []
        for pair in args.levels:
            level, _, path = pair.partition("=")
            if not path:
                raise netlist.NetlistError("'%s' is not LEVEL=DEF" % pair)
            levels.append((level, path))
        listed = read_used(args.used, [level for level, _ in levels]) if args.used else None

        macros = read_lefs(args.lef)
        for level, path in levels:
            components, buffers, wiring = read_layout(path, macros)
            groups = check_groups(level, components, faults)
            flops = registers(components)
            reach = check_reach(level, components, flops, buffers, groups, faults)
            if reach:
                reaches.append(reach[0] + (level,))
            used = check_connections(level, components, macros, groups, wiring, faults)
            reach = report_use(level, components, macros, flops, buffers, groups, wiring, used, reach)
            if reach:
                whole_reaches.append(reach[0] + (level,))
            found |= {(level, name) for _, _, name in used}
            shares.append((check_area(level, components, macros, faults), level))
            masters |= {(components[name][0], cell in LOCAL_GATES) for cells in groups.values()
                        for cell, name in cells.items() if cell not in NOT_GATES}
        worst, local_reach = None, None
        if masters:
            worst, local_reach = check_drive(masters, Liberty(args.liberty_dir), faults)
        else:
            faults.append("no spare gates to check the drive of")
    except (netlist.NetlistError, OSError) as error:
        print("spare_groups: FAIL, %s" % error)
        return 1

    if listed is not None:
        for level, name in sorted(found - listed):
            faults.append("%s: %s is used but not listed in %s" % (level, name, args.used))
        for level, name in sorted(listed - found):
            faults.append("%s: %s is listed in %s but is not a used spare cell" % (level, name, args.used))

    figure = []
    if reaches:
        gap, name, level = max(reaches)
        figure.append("worst distance %.1f um (%s, %s)" % (gap, level, name))
    figure.append("spare cells used %d" % len(found))
    if whole_reaches:
        gap, name, level = max(whole_reaches)
        figure.append("worst distance to a whole group %.1f um (%s, %s)" % (gap, level, name))
    if worst:
        figure.append("worst spare transition %.1f ps (%s) at %.0f um" % (worst[0], worst[1], REACH))
    if local_reach is not None:
        figure.append("AOI22 and OAI22 reach %.1f um" % local_reach)
    figure.append("spares at most %.2f%% of cell area (%s)" % max(shares))
    return netlist.verdict("spare_groups", faults, ", ".join(figure))


if __name__ == "__main__":
    sys.exit(main())
