#!/usr/bin/env python3
"""Fan-in cones of the registers whose next state a functional change alters, written as a Tcl
list that the third revision's ECO builds in the routed database."""

import argparse
import fnmatch
import glob
import gzip
import hashlib
import random
import re
import sys

INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")
CONSTANT = re.compile(r"^1'b([01])$")
# a cell's function, without its drive strength and threshold flavour
FUNCTION = re.compile(r"x\d+(p\d+)?(_ASAP7_75t_\w+)?$")


class ConeError(Exception):
    pass


def name_of(text):
    return text.strip().lstrip("\\")


def read_lef_pins(paths):
    """{master: {pin: direction}} and the set of masters with a clock pin or of class BLOCK."""
    pins, stops = {}, set()
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master, pin = words[1], None
                    pins[master] = {}
                elif master and words[0] == "CLASS" and words[1] in ("BLOCK", "RING", "PAD"):
                    stops.add(master)
                elif master and words[0] == "PIN":
                    pin = words[1]
                elif master and pin and words[0] == "DIRECTION":
                    pins[master][pin] = words[1]
                elif master and pin and words[0] == "USE" and words[1] == "CLOCK":
                    stops.add(master)
    return pins, stops


def read_functions(folder):
    """{master: {output pin: Python expression}} of every cell in the slow corner's Liberty."""
    functions = {}
    for path in sorted(glob.glob(folder + "/asap7sc7p5t_*VT_SS_*.lib*")):
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                found = re.match(r"\s*(cell|pin)\s*\(\s*\"?([^\s\")]+)", line)
                if found:
                    if found.group(1) == "cell":
                        cell, pin = found.group(2), None
                        functions.setdefault(cell, {})
                    else:
                        pin = found.group(2)
                    continue
                found = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if found and cell and pin:
                    text = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = compile(text, cell, "eval")
    if not functions:
        raise ConeError("no Liberty under %s" % folder)
    return functions


class Netlist:
    """Cells, drivers and aliases of the top module of a flat gate-level netlist."""

    def __init__(self, path, pins):
        with open(path) as netlist:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", netlist.read(), flags=re.S)
        bodies = re.findall(r"\bmodule\s+\S+?\s*\((.*?)\bendmodule\b", text, flags=re.S)
        if len(bodies) != 1:
            raise ConeError("%s: expected one flat module, found %d" % (path, len(bodies)))
        self.cells = {}
        self.driver = {}
        self.inputs = set()
        aliases = {}
        for statement in bodies[0].split(";")[1:]:
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split()
            if words[0] in ("output", "wire", "inout"):
                continue
            if words[0] == "input":
                self.inputs.update(self.declared(statement))
                continue
            if words[0] == "assign":
                left, _, right = statement[len("assign"):].partition("=")
                aliases[name_of(left)] = name_of(right)
                continue
            found = INSTANCE.match(statement)
            if not found:
                raise ConeError("%s: cannot read '%s'" % (path, statement[:80]))
            master, cell = found.group(1), name_of(found.group(2))
            if master not in pins:
                raise ConeError("%s: no LEF for %s (%s)" % (path, master, cell))
            connections = {}
            for pin, net in CONNECTION.findall(found.group(3)):
                if net.startswith("{"):
                    bits = [name_of(bit) for bit in net.strip("{}").split(",")]
                    connections.update(("%s[%d]" % (pin, len(bits) - 1 - index), bit) for index, bit in enumerate(bits))
                elif net:
                    connections[pin] = name_of(net)
            self.cells[cell] = (master, connections)
            for pin, net in connections.items():
                direction = pins[master].get(pin)
                if direction is None:
                    raise ConeError("%s: %s has no pin %s" % (path, master, pin))
                if direction == "OUTPUT":
                    self.driver[net] = (cell, pin)
        # an alias drives its left side from its right
        self.aliases = aliases

    @staticmethod
    def declared(statement):
        found = re.match(r"input\s+(\[(\d+):(\d+)\]\s+)?(\S+)", statement)
        if found.group(1):
            high, low = int(found.group(2)), int(found.group(3))
            return {"%s[%d]" % (found.group(4), bit) for bit in range(min(high, low), max(high, low) + 1)}
        return {name_of(found.group(4))}

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in self.driver:
            if net in seen:
                raise ConeError("alias loop at %s" % net)
            seen.add(net)
            net = self.aliases[net]
        return net


class Cones:
    """The logic in front of each register, up to registers, ports, macros and constants."""

    def __init__(self, netlist, pins, stops):
        self.netlist = netlist
        self.pins = pins
        self.stops = stops

    def is_stop(self, master):
        return master in self.stops

    def registers(self):
        return {cell: entry for cell, entry in self.netlist.cells.items() if self.is_stop(entry[0])}

    def leaf(self, net):
        """('const', v), ('port', name), ('pin', cell, pin) for a net that ends a cone, else None."""
        net = self.netlist.resolve(net)
        constant = CONSTANT.match(net)
        if constant:
            return ("const", constant.group(1))
        if net in self.netlist.inputs:
            return ("port", net)
        if net not in self.netlist.driver:
            raise ConeError("net %s has no driver" % net)
        cell, pin = self.netlist.driver[net]
        if self.is_stop(self.netlist.cells[cell][0]):
            return ("pin", cell, pin)
        return None

    def cone(self, nets):
        """Combinational cells behind the nets, and the leaves where the cone ends."""
        cells, leaves, stack = set(), {}, [self.netlist.resolve(net) for net in nets]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            leaf = self.leaf(net)
            if leaf:
                leaves[net] = leaf
                continue
            cell, _ = self.netlist.driver[net]
            cells.add(cell)
            master, connections = self.netlist.cells[cell]
            stack.extend(self.netlist.resolve(net) for pin, net in connections.items() if self.pins[master][pin] == "INPUT")
        return cells, leaves


class Simulation:
    """Values of a netlist's nets for random values of its registers' outputs, its ports and
    its free tie cells, which are named alike in both netlists."""

    WIDTH = 256

    def __init__(self, cones, functions, free_ties):
        self.cones = cones
        self.functions = functions
        self.free_ties = free_ties
        self.mask = (1 << self.WIDTH) - 1
        self.memo = {}

    def random(self, key):
        return random.Random(hashlib.sha1(key.encode()).hexdigest()).getrandbits(self.WIDTH)

    def source(self, net):
        """The value of a net that ends a cone, or None."""
        netlist = self.cones.netlist
        constant = CONSTANT.match(net)
        if constant:
            return self.mask if constant.group(1) == "1" else 0
        if net in netlist.inputs:
            return self.random("port " + net)
        if net not in netlist.driver:
            raise ConeError("net %s has no driver" % net)
        cell, pin = netlist.driver[net]
        master = netlist.cells[cell][0]
        if self.cones.is_stop(master) or (master.startswith("TIE") and fnmatch.fnmatchcase(cell, self.free_ties)):
            return self.random("pin %s %s" % (cell, pin))
        return None

    def value(self, net):
        netlist = self.cones.netlist
        stack = [netlist.resolve(net)]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            known = self.source(current)
            if known is not None:
                self.memo[current] = known
                stack.pop()
                continue
            cell, out_pin = netlist.driver[current]
            master, connections = netlist.cells[cell]
            inputs = {pin: netlist.resolve(net) for pin, net in connections.items() if self.cones.pins[master][pin] == "INPUT"}
            pending = [net for net in inputs.values() if net not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            function = self.functions.get(master, {}).get(out_pin)
            if function is None:
                raise ConeError("no function for %s/%s" % (master, out_pin))
            self.memo[current] = eval(function, {}, {pin: self.memo[net] for pin, net in inputs.items()}) & self.mask
            stack.pop()
        return self.memo[netlist.resolve(net)]


def new_name(prefix, name):
    """A name for a new cell or net. Brackets are left out: the timer attached no extracted wire
    to the net of a tie cell named u_registers.g_revision[0].u_tie.g_cell.u_cell."""
    return prefix + name.replace("[", "_").replace("]", "_")


def tcl_word(text):
    return "{%s}" % text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="netlist synthesized from the unchanged RTL")
    parser.add_argument("--after", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", required=True, help="folder of the cells' Liberty")
    parser.add_argument("--free-ties", default="*.u_tie.*", help="tie cells whose value the change sets")
    parser.add_argument("--prefix", default="rev3_", help="prefix of the names of new cells and nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        pins, stops = read_lef_pins(args.lef)
        functions = read_functions(args.liberty)
        before = Cones(Netlist(args.before, pins), pins, stops)
        after = Cones(Netlist(args.after, pins), pins, stops)
        old_registers, new_registers = before.registers(), after.registers()
        if set(old_registers) != set(new_registers):
            gone = sorted(set(old_registers) - set(new_registers))
            added = sorted(set(new_registers) - set(old_registers))
            raise ConeError("registers differ: removed %s, added %s" % (gone[:5], added[:5]))

        # registers and macros whose inputs take other values, for random values of every
        # register, port and free tie cell
        old_values = Simulation(before, functions, args.free_ties)
        new_values = Simulation(after, functions, args.free_ties)
        changed = []
        for cell in sorted(new_registers):
            master, connections = new_registers[cell]
            old_connections = old_registers[cell][1]
            for pin in sorted(connections):
                if pins[master].get(pin) != "INPUT" or pin == "CLK" or pin not in old_connections:
                    continue
                if new_values.value(connections[pin]) != old_values.value(old_connections[pin]):
                    if not master.startswith(("DFF", "SDF")):
                        raise ConeError("the inputs of %s change, and only a flip-flop's may" % cell)
                    changed.append((cell, pin, after.netlist.resolve(connections[pin])))
        if not changed:
            raise ConeError("no register's inputs differ")
        cells, leaves = after.cone([net for _, _, net in changed])
    except (OSError, ConeError) as error:
        print("rev3_cone: FAIL, %s" % error)
        return 1

    def reference(net):
        net = after.netlist.resolve(net)
        if net in leaves:
            return tcl_word(" ".join(leaves[net]))
        return tcl_word("net " + new_name(args.prefix, net))

    with open(args.out, "w") as out:
        out.write("# generated by eco/rev3_cone.py from %s against %s\n" % (args.after, args.before))
        out.write("set cone_registers {\n")
        for cell, pin, net in changed:
            out.write("  {%s %s %s}\n" % (tcl_word(cell), pin, reference(net)))
        out.write("}\nset cone_cells {\n")
        for cell in sorted(cells):
            master, connections = after.netlist.cells[cell]
            terms = " ".join("{%s %s}" % (pin, reference(net)) for pin, net in sorted(connections.items()))
            out.write("  {%s %s {%s}}\n" % (tcl_word(new_name(args.prefix, cell)), master, terms))
        out.write("}\n")
    kinds = {}
    for leaf in leaves.values():
        kinds[leaf[0]] = kinds.get(leaf[0], 0) + 1
    print("rev3_cone: %d registers changed (%s), %d cells in their cones, leaves %s" % (
        len(changed), ", ".join(cell for cell, _, _ in changed[:8]), len(cells),
        ", ".join("%s %d" % item for item in sorted(kinds.items()))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
