"""Instances of a gate-level Verilog netlist or of a DEF, and the sizes of their LEF masters."""

import os
import re

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri"}
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
# cells without logic, which taps, filling and decoupling leave in some netlists
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


class NetlistError(Exception):
    pass


def read_instances(path, top):
    """(master, name) of every instance in module top."""
    if not os.path.isfile(path):
        raise NetlistError("no netlist at %s" % path)
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for name, body in re.findall(r"\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule\b", text, flags=re.S):
        modules[name] = body
    if top not in modules:
        raise NetlistError("%s has no module %s" % (path, top))
    instances = []
    # the header's port list ends at the first semicolon
    for statement in modules[top].split(";")[1:]:
        statement = statement.strip()
        if not statement or statement.split()[0] in KEYWORDS:
            continue
        found = INSTANCE.match(statement)
        if not found:
            raise NetlistError("%s: cannot read the statement '%s'" % (path, statement[:80]))
        instances.append((found.group(1), found.group(2).lstrip("\\")))
    if not instances:
        raise NetlistError("%s: module %s has no instances" % (path, top))
    return instances


def flavour(master):
    """The threshold flavour of a logic standard cell (R, L, SL or SRAM), or None."""
    found = STANDARD_CELL.search(master)
    if not found or master.startswith(PHYSICAL):
        return None
    return found.group(1)


def logic_cells(path, top):
    """(master, name, flavour) of every logic standard cell in module top."""
    cells = []
    for master, name in read_instances(path, top):
        kind = flavour(master)
        if kind:
            cells.append((master, name, kind))
    if not cells:
        raise NetlistError("%s has no standard cells" % path)
    return cells


def lef_sizes(paths):
    """(width, height) in um of every MACRO in the LEF files."""
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError("no LEF at %s" % path)
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def def_components(path):
    """{name: (master, x, y, orientation)} of every component in a DEF, with None for the place
    of an unplaced one."""
    if not os.path.isfile(path):
        raise NetlistError("no DEF at %s" % path)
    with open(path) as design:
        text = design.read()
    found = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, flags=re.M | re.S)
    if not found:
        raise NetlistError("%s has no COMPONENTS section" % path)
    components = {}
    for statement in found.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise NetlistError("%s: cannot read the component '%s'" % (path, " ".join(words)[:80]))
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        name = words[1].replace("\\", "")
        components[name] = (words[2],) + ((int(place.group(1)), int(place.group(2)), place.group(3)) if place else (None, None, None))
    if len(components) != int(found.group(1)):
        raise NetlistError("%s declares %s components and lists %d" % (path, found.group(1), len(components)))
    return components


def verdict(check, faults, figure):
    """Prints the faults and the check's last line, and gives its exit code."""
    for fault in faults:
        print("FAIL: %s" % fault)
    print("%s: %s, %s" % (check, "FAIL" if faults else "PASS", figure))
    return 1 if faults else 0


def level_netlists(pairs, build):
    """LEVEL=NETLIST pairs, or each level's final netlist from the sign-off run."""
    if not pairs:
        pairs = ["%s=%s" % (level, os.path.join(build, "signoff", level, "layout", "final.v")) for level in ("l1d_bank", "l1d_cache")]
    levels = []
    for pair in pairs:
        level, _, path = pair.partition("=")
        if not path:
            raise NetlistError("'%s' is not LEVEL=NETLIST" % pair)
        levels.append((level, path))
    return levels
