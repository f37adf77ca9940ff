#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets of its level."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

# Utilization is (standard cells + taps + macros) / core. The outline is sized from the
# synthesized netlist with a growth allowance for taps, scan and repair, and repair moves the
# cell area by about 5% from one netlist to the next. Cells are a quarter of the placed area,
# so the figure moves by about 1.5 points.
UTILIZATION_TOLERANCE = 1.5

TARGETS = {
    "l1d_bank": {
        "aspect": 1.4,
        "utilization": 52.0,
        "max_layer": "M6",
        "supply_pin_layer": "M6",
        "min_channel": 15.0,
        "chains": {"scan_in": "scan_out"},
    },
    "l1d_cache": {
        "aspect": 0.5,
        "max_layer": "M7",
        "supply_pin_layer": "M7",
        "max_channel": 12.0,
        "chains": {"scan_in[4]": "scan_out[4]", "scan_in[5]": "scan_out[5]"},
        "bank_chains": 4,
    },
}
# The 1,066 MHz grade keeps the released outlines, and its utilization follows from its cells.
TARGETS["l1d_bank_1066"] = dict(TARGETS["l1d_bank"], design="l1d_bank", outline=(103.788, 145.260))
del TARGETS["l1d_bank_1066"]["utilization"]
TARGETS["l1d_cache_1066"] = dict(TARGETS["l1d_cache"], design="l1d_cache", outline=(534.6, 267.3))

ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def read_def(path):
    text = open(path).read()
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        design["rows"].append((x, y, x + count_x * step_x, y + max(count_y, 1) * max(step_y, 270)))

    def section(name):
        found = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return [s.strip() for s in found.group(1).split(";") if s.strip().startswith("-")] if found else []

    for statement in section("COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        design["components"][words[1].replace("\\", "")] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "origin": (int(place.group(2)), int(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
        }
    for statement in section("PINS"):
        name = statement.split()[1].replace("\\", "")
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        shape = None
        if layer and place:
            x, y = int(place.group(2)), int(place.group(3))
            shape = (x + int(layer.group(2)), y + int(layer.group(3)), x + int(layer.group(4)), y + int(layer.group(5)))
        design["pins"].setdefault(name, []).append({
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(2)), int(place.group(3))) if place else None,
            "shape": shape,
            "use": use.group(1) if use else "SIGNAL",
        })
    for statement in section("NETS"):
        name = statement.split()[1].replace("\\", "")
        design["nets"][name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement)]
    return design


def read_settings(path, project=None):
    """The exported settings of a config.mk and of the files that it includes from the project."""
    project = project or os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    settings = {}
    for line in open(path):
        found = re.match(r"\s*include\s+\$\(PROJECT_DIR\)/(\S+)\s*$", line)
        if found:
            settings.update(read_settings(os.path.join(project, found.group(1)), project))
            continue
        found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


class Check:
    def __init__(self):
        self.faults = []

    def expect(self, condition, text):
        if not condition:
            self.faults.append(text)
        return condition


def box(component, sizes, dbu):
    width, height = sizes[component["master"]]
    if ORIENTATIONS[component["orient"]] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    x, y = component["origin"]
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def edge_of(pin, die):
    left, bottom, right, top = pin["shape"]
    sides = []
    if bottom <= die[1]:
        sides.append("south")
    if top >= die[3]:
        sides.append("north")
    if left <= die[0]:
        sides.append("west")
    if right >= die[2]:
        sides.append("east")
    return sides


def forward(design, start):
    """The pins that a net reaches through buffers and inverters."""
    net_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
    pending, seen, reached = [start], set(), set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for inst, pin in design["nets"][net]:
            reached.add((inst, pin))
            master = design["components"].get(inst, {}).get("master", "")
            if pin == "A" and master.startswith(("BUF", "INV")):
                pending.append(net_of.get((inst, "Y")))
    return reached


def net_with(design, inst, pin):
    return next((n for n, pins in design["nets"].items() if (inst, pin) in pins), None)


def chain_length(design, start, end, check):
    """Instances on the chain from port start to port end, following SI pins and QN nets
    through the buffers and inverters that placement and repair put on them."""
    net_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net

    def reached(net):
        scan_inputs, ports, pending, seen = [], [], [net], set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in design["nets"][net]:
                master = design["components"].get(inst, {}).get("master", "")
                if pin == "SI":
                    scan_inputs.append(inst)
                elif inst == "PIN":
                    ports.append(pin)
                elif pin == "A" and master.startswith(("BUF", "INV")):
                    pending.append(net_of.get((inst, "Y")))
        return scan_inputs, ports

    net = next((n for n, pins in design["nets"].items() if ("PIN", start) in pins), None)
    seen = []
    while check.expect(net is not None, "chain from %s breaks after %d flip-flops" % (start, len(seen))):
        scan_inputs, ports = reached(net)
        if end in ports and not scan_inputs:
            return seen
        if not check.expect(len(scan_inputs) == 1, "chain from %s reaches %d scan inputs after %d flip-flops" % (start, len(scan_inputs), len(seen))):
            return seen
        seen.append(scan_inputs[0])
        if not check.expect(len(seen) <= len(design["components"]), "chain from %s loops" % start):
            return seen
        net = net_of.get((scan_inputs[0], "QN"))
    return seen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="the level's config.mk")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    args = parser.parse_args()

    target = TARGETS[args.level]
    check = Check()
    design = read_def(args.def_file)
    settings = read_settings(args.config)
    try:
        sizes = netlist.lef_sizes(args.lef)
    except netlist.NetlistError as error:
        print("FAIL: %s" % error)
        print("%s: FAIL" % args.level)
        return 1
    dbu = design["dbu"]
    die = design["die"]
    width, height = (die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu

    # outline and utilization
    aspect = height / width
    check.expect(abs(aspect - target["aspect"]) <= 0.01 * target["aspect"],
                 "outline %.2f x %.2f um has aspect %.3f, not %.2f" % (width, height, aspect, target["aspect"]))
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu ** 2
    missing = sorted({c["master"] for c in design["components"].values() if c["master"] not in sizes})
    check.expect(not missing, "no LEF size for %s" % " ".join(missing[:5]))
    placed_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in design["components"].values()
                      if c["master"] in sizes and not c["master"].startswith(("FILLER", "DECAP")))
    utilization = 100.0 * placed_area / core_area
    print("%s: outline %.3f x %.3f um, utilization %.1f%%" % (args.level, width, height, utilization))
    if "outline" in target:
        check.expect(abs(width - target["outline"][0]) < 0.001 and abs(height - target["outline"][1]) < 0.001,
                     "outline %.3f x %.3f um is not the released %.3f x %.3f um" % ((width, height) + target["outline"]))
    if "utilization" in target:
        check.expect(abs(utilization - target["utilization"]) <= UTILIZATION_TOLERANCE,
                     "utilization %.1f%% is not within %.1f points of %.0f%%" % (utilization, UTILIZATION_TOLERANCE, target["utilization"]))

    # routing layers
    max_layer = settings.get("MAX_ROUTING_LAYER")
    check.expect(max_layer == target["max_layer"], "MAX_ROUTING_LAYER is %s, not %s" % (max_layer, target["max_layer"]))
    limit = LAYER_ORDER.index(target["max_layer"])
    for name, shapes in design["pins"].items():
        for shape in shapes:
            if shape["layer"] is None:
                continue
            check.expect(LAYER_ORDER.index(shape["layer"]) <= limit, "pin %s is on %s, above %s" % (name, shape["layer"], target["max_layer"]))
            if shape["use"] in ("POWER", "GROUND"):
                check.expect(shape["layer"] == target["supply_pin_layer"], "supply pin %s is on %s, not %s" % (name, shape["layer"], target["supply_pin_layer"]))

    # macros and keep-outs
    macros = {name: c for name, c in design["components"].items() if c["master"].startswith(("fakeram", "l1d_bank"))}
    for name, macro in macros.items():
        check.expect(macro["status"] == "FIXED", "macro %s is %s, not FIXED" % (name, macro["status"]))
    halo = float(settings.get("MACRO_ROWS_HALO_X", "0")) * dbu
    for name, macro in macros.items():
        left, bottom, right, top = box(macro, sizes, dbu)
        for row in rows:
            inside = row[0] < right + halo and left - halo < row[2] and row[1] < top + halo - 1 and bottom - halo + 1 < row[3]
            if not check.expect(not inside, "a row runs into the keep-out of %s" % name):
                break

    signal_pins = {name: shapes[0] for name, shapes in design["pins"].items() if shapes[0]["use"] not in ("POWER", "GROUND")}
    for name, pin in signal_pins.items():
        check.expect(pin["shape"] is not None, "pin %s is not placed" % name)
    # macros stand on the routing grid, so an edge may fall short of the core edge by under a row
    slack = 270

    if target.get("design", args.level) == "l1d_bank":
        ways = sorted(macros, key=lambda n: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", n)])
        check.expect(len(ways) == 4, "%d data macros, not 4" % len(ways))
        boxes = [box(macros[n], sizes, dbu) for n in ways]
        check.expect([ORIENTATIONS[macros[n]["orient"]] for n in ways] == ["MY", "R0", "MY", "R0"],
                     "ways are %s, not mirrored pairs MY R0 MY R0" % " ".join(ORIENTATIONS[macros[n]["orient"]] for n in ways))
        check.expect(all(core[3] - b[3] < slack for b in boxes) and boxes == sorted(boxes),
                     "the data macros are not in one row, west to east, along the north edge")
        if len(boxes) == 4:
            channels = [(boxes[1][0] - boxes[0][2]) / dbu, (boxes[3][0] - boxes[2][2]) / dbu]
            check.expect(min(channels) >= target["min_channel"], "channels of %s um, under %.0f um" % (channels, target["min_channel"]))
            check.expect(boxes[0][0] - core[0] < slack and core[2] - boxes[3][2] < slack, "the outer macros are not flush with the core edges")
        for name, pin in signal_pins.items():
            if pin["shape"]:
                check.expect(edge_of(pin, die) == ["south"], "pin %s is not on the south edge" % name)
        clock = signal_pins.get("clk", {}).get("at")
        check.expect(clock and abs(clock[0] - (die[0] + die[2]) / 2) <= 2 * dbu, "clk is not at the middle of the south edge")
    else:
        banks = sorted((n for n in macros if macros[n]["master"] == "l1d_bank"), key=lambda n: macros[n]["origin"][0])
        check.expect(len(banks) == 4, "%d banks, not 4" % len(banks))
        check.expect(banks == sorted(banks), "banks are not in order west to east: %s" % " ".join(banks))
        boxes = [box(macros[n], sizes, dbu) for n in banks]
        check.expect(all(core[3] - b[3] < slack for b in boxes), "the banks are not along the north edge")
        for first, second in zip(boxes, boxes[1:]):
            gap = (second[0] - first[2]) / dbu
            check.expect(0 <= gap <= target["max_channel"], "a channel between banks is %.2f um" % gap)
        rams = [n for n in macros if macros[n]["master"] != "l1d_bank"]
        for name in rams:
            orient = ORIENTATIONS[macros[name]["orient"]]
            # the RAMs' pins are on M4, which runs east-west, so only an upright RAM keeps them reachable
            check.expect(orient in ("R0", "MY", "MX", "R180"), "%s stands %s, not upright" % (name, orient))
            check.expect(box(macros[name], sizes, dbu)[1] - core[1] < slack, "%s is not on the south edge of the core" % name)
        corner = 0.25
        for name, pin in signal_pins.items():
            if not pin["shape"]:
                continue
            sides = edge_of(pin, die)
            if name.startswith(("ld0_", "ld1_", "st_")):
                check.expect("west" in sides, "pin %s is not on the west edge" % name)
            elif name.startswith(("fill_", "evict_")):
                check.expect("east" in sides, "pin %s is not on the east edge" % name)
            else:
                near = (pin["at"][0] - die[0] <= corner * (die[2] - die[0]) and "south" in sides) or \
                       (pin["at"][1] - die[1] <= corner * (die[3] - die[1]) and "west" in sides)
                check.expect(near, "pin %s is not at the southwest corner" % name)
        for index in range(target["bank_chains"]):
            bank = "u_bank%d" % index
            start = net_with(design, "PIN", "scan_in[%d]" % index)
            check.expect(start and (bank, "scan_in") in forward(design, start), "scan_in[%d] does not reach %s" % (index, bank))
            start = net_with(design, bank, "scan_out")
            check.expect(start and ("PIN", "scan_out[%d]" % index) in forward(design, start), "scan_out[%d] does not come from %s" % (index, bank))

    # scan flip-flops and chains
    # spare flip-flops have their clocks tied and stay off the chains
    flops = [n for n, c in design["components"].items() if re.match(r"(SDF|DFF|ASYNC)", c["master"]) and not n.startswith("spare_")]
    plain = [n for n in flops if not design["components"][n]["master"].startswith("SDFH")]
    check.expect(flops and not plain, "%d flip-flops, %d without scan: %s" % (len(flops), len(plain), " ".join(plain[:5])))
    chained = []
    for start, end in target["chains"].items():
        chained += chain_length(design, start, end, check)
    check.expect(sorted(chained) == sorted(flops) and len(set(chained)) == len(chained),
                 "%d scan flip-flops, %d on the chains" % (len(flops), len(set(chained))))
    print("%s: %d scan flip-flops on %d chains" % (args.level, len(set(chained)), len(target["chains"])))

    for fault in check.faults:
        print("FAIL: %s" % fault)
    print("%s: %s" % (args.level, "FAIL" if check.faults else "PASS"))
    return 1 if check.faults else 0


if __name__ == "__main__":
    sys.exit(main())
