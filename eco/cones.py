#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# cones.py  Changed register cones between two synthesized netlists
# -----------------------------------------------------------------------------

import argparse
import json
import random
import re
import sys
from collections import Counter

sys.setrecursionlimit(200000)

AUTO_NAME = re.compile(r"^_\d+_$")
TIES = {"0": ("sg13g2_tielo", "L_LO"), "1": ("sg13g2_tiehi", "L_HI")}
WIDTH = 8192
MASK = (1 << WIDTH) - 1

# =============================================================================
# Liberty functions
# =============================================================================


def liberty_functions(path):
    """Output functions of the combinational cells, as Python expressions."""
    functions = {}
    cell = pin = None
    for line in open(path):
        found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if found:
            cell = found.group(1)
            functions[cell] = {}
            continue
        found = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if found:
            pin = found.group(1)
            continue
        found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if found and cell:
            text = found.group(1)
            if re.search(r"IQ|int_|CLK", text):
                functions[cell] = None
            elif functions[cell] is not None:
                expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                functions[cell][pin] = compile(expression, cell + "/" + pin, "eval")
    return {cell: pins for cell, pins in functions.items() if pins}


# =============================================================================
# Netlist
# =============================================================================


class Netlist:
    def __init__(self, path, top, functions):
        design = json.load(open(path))
        module = design["modules"][top]
        self.functions = functions
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.ports = {}
        self.names = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label = name if len(net["bits"]) == 1 else "%s[%d]" % (name, index)
                    self.names.setdefault(bit, []).append(label)
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else "%s[%d]" % (name, index)
                self.ports[label] = (port["direction"], bit)
                if port["direction"] == "input":
                    self.driver[bit] = ("port", label)
        for name, cell in module["cells"].items():
            directions = cell.get("port_directions")
            if not directions:
                sys.exit("cones: cell %s (%s) has no pin directions; read the Liberty first" % (name, cell["type"]))
            pins = {}
            for bus, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    pin = bus if len(bits) == 1 else "%s[%d]" % (bus, index)
                    pins[pin] = (directions[bus], bit)
                    if directions[bus] == "output" and isinstance(bit, int):
                        self.driver[bit] = ("cell", name, pin)
                    elif directions[bus] == "input":
                        self.loads.setdefault(bit, []).append((name, pin))
            self.cells[name] = (cell["type"], pins)

        # registers go by instance name, or by output net where synthesis
        # numbered the instance
        self.key = {}
        for name, (kind, pins) in self.cells.items():
            if self.sequential(name):
                self.key[name] = name
                if AUTO_NAME.match(name):
                    for pin, (direction, bit) in sorted(pins.items()):
                        public = [n for n in self.names.get(bit, []) if not AUTO_NAME.match(n)]
                        if direction == "output" and public:
                            self.key[name] = "Q=" + sorted(public)[0]
                            break
        self.by_key = {key: name for name, key in self.key.items()}
        self.signature = {}
        self.value = {}

    def sequential(self, name):
        return self.cells[name][0] not in self.functions

    # Structural signature: constants, ports and register outputs are
    # leaves, and a gate is its type over its inputs' signatures.
    def sign(self, bit):
        if not isinstance(bit, int):
            return intern(("const", bit))
        if bit in self.signature:
            return self.signature[bit]
        source = self.driver.get(bit)
        if source is None:
            key = ("undriven", bit)
        elif source[0] == "port":
            key = ("port", source[1])
        elif self.sequential(source[1]):
            key = ("reg", self.key[source[1]], source[2])
        else:
            kind, pins = self.cells[source[1]]
            inputs = tuple(sorted((pin, self.sign(b)) for pin, (d, b) in pins.items() if d == "input"))
            key = ("gate", kind, source[2], inputs)
        self.signature[bit] = intern(key)
        return self.signature[bit]

    # Random simulation: leaves of equal name get equal random words in
    # both netlists.
    def simulate(self, bit):
        if not isinstance(bit, int):
            return MASK if bit == "1" else 0
        if bit in self.value:
            return self.value[bit]
        source = self.driver.get(bit)
        if source is None:
            value = 0
        elif source[0] == "port":
            value = leaf_word(("port", source[1]))
        elif self.sequential(source[1]):
            value = leaf_word(("reg", self.key[source[1]], source[2]))
        else:
            kind, pins = self.cells[source[1]]
            scope = {pin: self.simulate(b) for pin, (d, b) in pins.items() if d == "input"}
            value = eval(self.functions[kind][source[2]], {}, scope) & MASK
        self.value[bit] = value
        return value

    # registers whose outputs a bit's combinational cone reads
    def cone_registers(self, bit, seen, found):
        if not isinstance(bit, int) or bit in seen:
            return
        seen.add(bit)
        source = self.driver.get(bit)
        if source is None or source[0] == "port":
            return
        if self.sequential(source[1]):
            found.add(self.key[source[1]])
            return
        for pin, (direction, pin_bit) in self.cells[source[1]][1].items():
            if direction == "input":
                self.cone_registers(pin_bit, seen, found)

    def endpoints(self):
        points = {}
        for name, (kind, pins) in self.cells.items():
            if self.sequential(name):
                for pin, (direction, bit) in pins.items():
                    if direction == "input":
                        points[(self.key[name], pin)] = bit
        for label, (direction, bit) in self.ports.items():
            if direction == "output":
                points[("port", label)] = bit
        return points


SIGNATURES = {}
LEAVES = {}
RANDOM = random.Random(20261225)


def intern(key):
    return SIGNATURES.setdefault(key, len(SIGNATURES))


# Leaf words are a third even, a third mostly 0 and a third mostly 1, so
# that wide decodes are also seen true.
def leaf_word(key):
    if key not in LEAVES:
        third = WIDTH // 3
        even = RANDOM.getrandbits(third)
        low = RANDOM.getrandbits(third) & RANDOM.getrandbits(third) & RANDOM.getrandbits(third)
        high = RANDOM.getrandbits(WIDTH - 2 * third) | RANDOM.getrandbits(WIDTH - 2 * third) | RANDOM.getrandbits(WIDTH - 2 * third)
        LEAVES[key] = even | low << third | high << (2 * third)
    return LEAVES[key]


def tcl_word(text):
    return "{%s}" % text


# The database escapes the brackets of every name but a port's
def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# =============================================================================
# Plan
# =============================================================================


def main():
    parser = argparse.ArgumentParser(description="Find the changed register cones and write the ECO plan.")
    parser.add_argument("--old", required=True, help="release netlist, yosys JSON")
    parser.add_argument("--new", required=True, help="patched netlist, yosys JSON")
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty for the cell functions")
    parser.add_argument("--db", required=True, help="net and instance dump of the signed database")
    parser.add_argument("--top", default="ros")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--plan", required=True, help="Tcl plan for the ECO stage")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    functions = liberty_functions(args.liberty)
    old = Netlist(args.old, args.top, functions)
    new = Netlist(args.new, args.top, functions)

    db_nets = {}
    db_insts = {}
    for line in open(args.db):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "net":
            db_nets[fields[1]] = fields[2]
        elif fields[0] == "inst":
            db_insts[fields[1]] = fields[2]

    # Registers of the patched netlist that the release one lacks
    new_keys = sorted(key for key in new.by_key if key not in old.by_key)
    gone_keys = sorted(key for key in old.by_key if key not in new.by_key)

    # An endpoint has changed when it is new, when its cone reads a new
    # register, or when random simulation tells the two cones apart.
    old_points = old.endpoints()
    new_points = new.endpoints()
    changed = []
    for point, bit in sorted(new_points.items()):
        if point not in old_points:
            changed.append((point, "new"))
            continue
        registers = set()
        new.cone_registers(bit, set(), registers)
        if registers & set(new_keys):
            changed.append((point, "reads new register"))
        elif new.simulate(bit) != old.simulate(old_points[point]):
            changed.append((point, "differs in simulation"))
    removed = sorted(point for point in old_points if point not in new_points)

    # Release nets that the cones can reuse: same driving cell in the
    # database, matched by structure, else by a simulation word that is
    # neither constant nor near it.
    by_structure = {}
    by_value = {}
    for bit, names in old.names.items():
        source = old.driver.get(bit)
        if source is None or source[0] != "cell" or old.sequential(source[1]):
            continue
        for name in names:
            if db_nets.get(db_name(name)) == "%s/%s" % (db_name(source[1]), source[2]):
                by_structure.setdefault(old.sign(bit), db_name(name))
                value = old.simulate(bit)
                if WIDTH // 64 < bin(value).count("1") < WIDTH - WIDTH // 64:
                    by_value.setdefault(value, db_name(name))
                break

    # DB names of registers: the release instance where it exists
    def register_name(key):
        if key in old.by_key:
            return db_name(old.by_key[key])
        name = new.by_key[key]
        return args.prefix + "r" + name.strip("_") if AUTO_NAME.match(name) else db_name(name)

    plan = []
    copied = {}
    counter = Counter()
    reuse = Counter()
    ties = {}

    # A net whose cone reads a new register is never taken from the release
    # netlist, since a rare input can hide the difference from simulation.
    new_register_set = set(new_keys)

    def reads_new(bit):
        registers = set()
        new.cone_registers(bit, set(), registers)
        return bool(registers & new_register_set)

    # Synthesis buffers are left out, as the release flow removes them too.
    buffers = {cell for cell, pins in functions.items() if list(pins) == ["X"] and pins["X"].co_names == ("A",)}

    def reference(bit):
        if not isinstance(bit, int):
            if bit not in ties:
                master, pin = TIES[bit]
                ties[bit] = "%stie%s" % (args.prefix, bit)
                plan.append("ros_gain_cell %s %s {%s {new %s_net}}" % (ties[bit], master, pin, ties[bit]))
                counter[master] += 1
            return "{new %s_net}" % ties[bit]
        if bit in copied:
            return copied[bit]
        source = new.driver.get(bit)
        if source is None:
            sys.exit("cones: a bit of the patched netlist has no driver")
        if source[0] == "port":
            value = "{port %s}" % tcl_word(source[1])
        elif new.sequential(source[1]):
            value = "{pin %s %s}" % (tcl_word(register_name(new.key[source[1]])), source[2])
        elif new.cells[source[1]][0] in buffers:
            value = reference(new.cells[source[1]][1]["A"][1])
        elif reads_new(bit):
            value = None
        elif new.sign(bit) in by_structure:
            value = "{net %s}" % tcl_word(by_structure[new.sign(bit)])
            reuse["structure"] += 1
        elif new.simulate(bit) in by_value:
            value = "{net %s}" % tcl_word(by_value[new.simulate(bit)])
            reuse["simulation"] += 1
        else:
            value = None
        if value is None:
            kind, pins = new.cells[source[1]]
            cell = "%sg%d" % (args.prefix, len(copied))
            net = "%sn%d" % (args.prefix, len(copied))
            value = "{new %s}" % net
            copied[bit] = value
            connections = []
            for pin, (direction, pin_bit) in sorted(pins.items()):
                if direction == "output":
                    if pin == source[2]:
                        connections.append("%s {new %s}" % (pin, net))
                else:
                    connections.append("%s %s" % (pin, reference(pin_bit)))
            plan.append("ros_gain_cell %s %s {%s}" % (cell, kind, " ".join(connections)))
            counter[kind] += 1
            return value
        copied[bit] = value
        return value

    # new registers first, so that cones can name their pins
    for key in new_keys:
        kind, pins = new.cells[new.by_key[key]]
        plan.append("ros_gain_register %s %s" % (tcl_word(register_name(key)), kind))
        for pin, (direction, bit) in sorted(pins.items()):
            if direction == "output" and isinstance(bit, int):
                public = sorted(n for n in new.names.get(bit, []) if not AUTO_NAME.match(n))
                net = db_name(public[0]) if public else args.prefix + "q" + register_name(key).strip("_")
                plan.append("ros_gain_output %s %s %s" % (tcl_word(register_name(key)), pin, tcl_word(net)))

    # clock and reset from the nearest release register on the same ones
    problems = []
    peers = {}
    for name, (kind, pins) in old.cells.items():
        if old.sequential(name) and "CLK" in pins and db_name(name) in db_insts:
            group = (old.sign(pins["CLK"][1]), old.sign(pins["RESET_B"][1]) if "RESET_B" in pins else None)
            peers.setdefault(group, []).append(name)
    for key in new_keys:
        kind, pins = new.cells[new.by_key[key]]
        group = (new.sign(pins["CLK"][1]) if "CLK" in pins else None,
                 new.sign(pins["RESET_B"][1]) if "RESET_B" in pins else None)
        if group not in peers:
            problems.append("no release register shares the clock and reset of %s" % key)
            continue
        plan.append("ros_gain_peers %s {%s}" % (tcl_word(register_name(key)),
                                                 " ".join(tcl_word(db_name(p)) for p in sorted(peers[group]))))

    for (key, pin), why in changed:
        bit = new_points[(key, pin)]
        if key == "port":
            plan.append("ros_gain_port %s %s" % (tcl_word(pin), reference(bit)))
        elif pin in ("CLK", "RESET_B") and key in new_keys:
            continue
        else:
            plan.append("ros_gain_endpoint %s %s %s" % (tcl_word(register_name(key)), pin, reference(bit)))

    if gone_keys:
        problems.append("registers of the release netlist are gone from the patched one: %s" % ", ".join(gone_keys))

    with open(args.plan, "w") as out:
        out.write("# generated by eco/cones.py from the release and patched netlists; do not edit\n")
        out.write("\n".join(plan) + "\n")
    with open(args.report, "w") as out:
        out.write("endpoints changed %d, new registers %d, registers gone %d, cells copied %d, "
                  "nets reused by structure %d, by simulation %d\n"
                  % (len(changed), len(new_keys), len(gone_keys), sum(counter.values()),
                     reuse["structure"], reuse["simulation"]))
        for (key, pin), why in changed:
            out.write("endpoint %s/%s: %s\n" % (key, pin, why))
        for key in new_keys:
            out.write("register %s: new, as %s\n" % (key, register_name(key)))
        for point in removed:
            out.write("removed  %s/%s\n" % point)
        for kind, count in sorted(counter.items()):
            out.write("cell     %-24s %d\n" % (kind, count))
    print(open(args.report).readline().strip())
    if problems:
        sys.exit("cones: " + "\ncones: ".join(problems))


if __name__ == "__main__":
    main()
